R02: first placement of both levels
===================================

The partition and the top were taken from synthesis to a placed database
(floorplan, SRAMs and keep-outs, pins, taps, power grid, scan swap, global
placement, scan stitch, repair and detailed placement) at the SS corner with
ideal clocks (commit ``ef407d6``). The top was placed against an abstract and
an early timing view of the placed partition.

The partition met setup with 34.7 ps to spare at 60% utilization. Its six
chains hold 996 flops each, just under the limit of about 1,000.

The top missed setup by 54.2 ps, and every failing endpoint was a scan
port in functional mode::

   [INFO LPN-0116] The worst path runs from u_partition4/clk to scan_out[29],
   with slack -54.241.

The partitions' chains end at their south or north pins in the spine, and
the top's scan outputs are on the east edge, so a chain of a west partition
crosses about 500 um of the die inside the 500 ps that half the period
leaves. Once the outputs were fixed, the scan inputs failed the same way
(``scan_in[44]`` to ``u_partition7/scan_in[2]``, -71.0 ps).

No functional path failed. The fix is in `R03 <r03-scan-port-gates.rst>`_.

R05: top routed to GDS
======================

The top was taken from placement through its clock tree, global and
detailed routing, the routed ECO, fill and a GDS with the kit cells and the
partition's layout merged in, against the partition's final views of R04
(commit ``db884c4``).

Three causes changed the top's flow on the way:

* The repair's buffering against crosstalk added about 17,000 buffers at
  global route, although no limit asks for it, and it is now off. Hold
  repair of ends that already met added about 3,000 delay cells, and it now
  pads only the ends that miss.
* Global routing overflowed by up to 40% in the spine, where M2, M4 and M6
  are the only horizontal layers. The spine was widened from 25 to 35 um,
  and the die grew to 530.9 x 209.5 um.
* The grid builder placed V6 cuts 34 nm apart against the deck's 45 nm, so
  the lower via stacks get the cut pitch that the M6 and M7 vias already had.

The tree builder reads the partition's stated latency from its views and
balanced the top's registers to the partition pins plus that latency. The
figures across both levels below come from the views' minimum and maximum
latency, not from flat timing:

=========================== =============== ===============
Clock                       SS              FF
=========================== =============== ===============
partition ``clk`` pins      196 to 209 ps   140 to 146 ps
top registers               381 to 422 ps   252 to 281 ps
insertion, both levels      446 ps          295 ps
skew, both levels           65 ps           43 ps
=========================== =============== ===============

============== ======== ======== ======== ======== ========= ===============
Stage          WNS ps   TNS ps   Hold ps  Overflow Markers   Cells
============== ======== ======== ======== ======== ========= ===============
placed         +57.2    0        n/a      n/a      n/a       29,076
clock tree     -58.1    -58.1    0        n/a      n/a       28,041
global route   -80.0    -80.0    +0.4     0        n/a       28,563
ECO, final     -5.1     -5.1     +5.1     0        0         29,148
============== ======== ======== ======== ======== ========= ===============

Every negative slack in the table is the path from ``rst_n`` into its
synchronizer, whose bound is fixed in the constraints after this run.
Sign-off's timing run on this layout gave::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.017606 ns, rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 18357 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=-0.017606 hold_slack_ns=0.000635

and its layout run passed placement, grid, macros and routing, with no
router marker, 29,149 cells and a utilization of 77% with the partitions.

.. image:: r05-resolver-final.png
   :width: 450

Not run on this layout: power and IR drop with the partitions' power, DRC
and LVS of the merged GDS, and flat timing across both levels.

R03: scan ports gated by the scan mode
======================================

The scan stitch of the top now places an AND with ``scan_mode`` behind every
scan input and ahead of every scan output (116 gates), each beside its port
(commit ``f2c74df``). In functional mode ``scan_mode`` is 0 by case analysis,
so no timing path runs from a scan input into a partition or from a chain
end to the east edge, and no exception is needed. In shift mode the gates
pass the chains unchanged, and the floorplan check follows the chains
through them.

================== ============== =============
Figure (top)       R02            R03
================== ============== =============
setup WNS at SS    -54.2 ps       +53.9 ps
setup TNS          -436.2 ps      0
hold WNS (ideal)   -8.8 ps        -8.8 ps
utilization        81%            81%
cells              21,085         28,657
================== ============== =============

The top's cells rose by 7,572. The last repair step of R03 inserted 9,069
buffers and removed 1,426 (RSZ-0040, RSZ-0059), a step that R02 did not
reach after it gave up on the scan paths (RSZ-0062). Which nets took these
buffers was not traced in this run. The count stays under the top's locked ceiling, which applies to the
synthesized netlist.

The floorplan check passes on both levels: the partition at 53.0% starting
utilization, its SRAMs as two back-to-back pairs flush with the north core
edge, all 618 signal pins on the south edge on M5, six chains of 996 flops,
and the top with its partitions in two rows (north R0, south MX), channels
of 10.15 um and the 528 pass-through bits lined up on M7.

.. image:: r03-partition-placed.png
   :width: 320

.. image:: r03-resolver-placed.png
   :width: 450

Not checked in this run: clock trees, routing, and the shift mode's timing.

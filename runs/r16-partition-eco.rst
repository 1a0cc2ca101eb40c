R16: partition ECO for the bank minimum, signed off
===================================================

Release 1.2's bank minimum was patched into R14's routed partition by the
scripted ECO stage (``make eco-partition``), on the layout that make rebuilds
from release 1.1's sources. The whole run of ``signoff/partition_eco.toml``
with ``--record`` ends in SIGNOFF PASS with its five goals passing, and its
frozen check finds no change of ports, pins, pin order, outline, placement or
clock tree against R14's routed partition. The run with ``--release`` ends
in SIGNOFF PASS too, with the 19 recorded figures within 2% of the record.
The verdict lines are in ``r16-partition-eco-signoff.txt`` and
``r16-partition-eco-release.txt``.

What the stage did
------------------

``scripts/bank_compare.py`` found 5, 4, 1 and 2 compare outputs in banks 0 to
3 of R14's netlist, and checked on 4,096 samples each that the cut carries
the new rule to all 64 result bits. The four patches mapped to 171, 171, 172
and 174 cells, 688 in all, so the goal on added cells was set at 860 before
the stage ran. The stage then added 704 cells: the 688 of the patch, 14 that
its repair added for drive, and 2 delay cells. Three cells were swapped to
SLVT, none moved and none removed. The stage routed the 704 new nets and
rerouted the 790 old nets whose pins changed, and the router changed the
wires of 931 other nets while it cleared conflicts, 48 of the 377 clock
nets among them (a comparison of the two DEFs). The frozen check counts
2,423 nets rerouted. No clock cell or sink changed, and the mean
clock latency that the views state moved by +0.4 ps at SS (198.2 to
198.6 ps) and +0.2 ps at FF (120.5 to 120.7 ps), within the 1 ps of
``make eco-latency``.

The frozen check of the sign-off report (``-v`` items and figures)::

    PASS  frozen       6 of 6 items passed
          ports 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, placement 0 changes, clock_tree 0 changes
          cells_added 704, cells_removed 0, cells_resized 3,
          cells_moved 0, nets_rerouted 2423

Each bank's loop slack, worst over the 64 forward register inputs, from the
sign-off command's timing before and after:

==== ================ ================ ================ ================
Bank Setup SS         Setup FF         Hold SS          Hold FF
==== ================ ================ ================ ================
0    +100.0 / +45.2   +380.8 / +349.7  +68.4 / +80.0    +22.9 / +27.7
1    +111.0 / +48.0   +391.4 / +362.2  +95.4 / +106.7   +35.9 / +40.7
2    +91.8 / +26.3    +367.2 / +355.3  +83.9 / +96.2    +33.1 / +38.3
3    +104.1 / +55.6   +388.3 / +361.3  +80.5 / +95.8    +31.3 / +38.6
==== ================ ================ ================ ================

Each cell gives R14 / R16 in ps.

The flow's own timing reads the loops at SS as +96.1, +98.8, +90.4 and
+101.1 ps before and +39.5, +28.3, +13.7 and +51.8 ps after (FF setup +347 to
+360 ps, FF hold +28.3 to +40.8 ps). The patch costs the loops 36 to 65 ps at
SS, more than one joining gate, because the stored ``prim`` select and the
``prim`` compare run beside the old compare from the same registers and
SRAM outputs, and their wires lengthen those nets. No loop binds: the worst
setup path is a FIFO input from ``rec_plane[41]`` to
``u_fifo.input_word[137]``, as in R14, and the worst hold path at FF is the
input from ``rec_plane[69]`` to ``u_fifo.input_word[165]``.

Figures
-------

============================ ================ ================ ==========
Figure                       R14              R16              Goal
============================ ================ ================ ==========
setup slack, worst mode      +5.5 ps          +6.5 ps          +4.25 ps
hold slack, worst mode       +5.1 ps          +6.4 ps          +5 ps
cells added by the ECO       n/a              704              860
cells resized, moved,        n/a              3, 0, 0
removed
nets rerouted                n/a              2,423
cells, synthesized           26,126           26,450 (patched
                                              RTL)
cells, placed (no taps,      29,535           30,239
fill)
cell area                    4,882.6 um2      4,968.3 um2
utilization                  61.5%            62.4%
power on the virus run       20.94 mW         21.26 mW         21.35 mW
  internal / switching /     8.95 / 5.97 /    9.04 / 6.21 /
  clock                      2.91 mW          2.93 mW
wire length                  223,814 um       229,090 um
own static drop, VDD / VSS   0.33% (worst)    0.33% / 0.35%
clock latency (SS), skew     219.0 ps,        219.3 ps,
                             19.6 ps          19.9 ps
verdict                      PASS             PASS, five goals
                                              passed
============================ ================ ================ ==========

63 cells are SLVT, 0.2% of the partition (``make eco-vt-share``): 60 of the
patch's own, which its repair took in SLVT, and the three swaps (two input
port buffers and one hold buffer of the FIFO's input paths). Power rose by
1.5%, within the 2% that the goal allows. Setup and hold both
improved because the stage's own hold pads and its three swaps sit on the
FIFO input paths that bound R14, on the flow's margins of 5 ps setup and
6.5 ps hold.

The layout picture is ``r16-partition-eco-final.png``.

Attempts that failed
--------------------

The stage ran eight times on the same patch. Each run changed one thing
from the evidence of the one before, and the last two differ only in the
loop report that the last one writes.

======================================= ==================================
Placement and repair of the patch       Result
======================================= ==================================
centre of every cell on each net,       SS setup -148.7 ps after routing;
repaired on placement estimates         SLVT swaps reached +2.4 ps, then
                                        the script stopped on a path from
                                        a port (first run: on an old cell
                                        still kept from repair)
pulled halfway to the old compare,      3,369 routing markers around the
repaired on global routes               compare
centre of every cell on each net,       -484 ps after routing: the
repaired on global routes               repair's own wire estimate read
                                        the paths short and sized little;
                                        696 markers after a routed repair
centre of every cell on each net, with  -113.2 ps after routing, -69.7 ps
SLVT allowed in repair                  once every cell on the latest path
                                        was SLVT; hold -0.6 ps
at the drivers of the routed nets,      -214.7 ps after routing, -173.6 ps
then legalized                          after the swaps
timing-driven global placement of the   +2.6 ps in the flow after routing;
new cells only                          swaps of the delay cells on one
                                        input took its hold to 2.5 ps
the same, with delay cells and cells    kept: +3.3 ps setup and +6.9 ps
near the hold margin left out of swaps  hold in the flow
======================================= ==================================

Not checked
-----------

The rtl check rests on 20,000 random cycles for 749 of 19,651 compare
points, the forward registers' inputs among them. The equiv check against
synthesis of the patched RTL proves them, and ``make eco-equiv-partition``
proves the ECO netlist against the patched RTL. As in R14, DRC runs on the
share of windows that the sign-off command draws, LVS traces metal to the
pins without device extraction, and the SRAM's views are typical only. The
router's changes to the wires of nets whose pins did not change, clock nets
among them, are not limited by any setting of the stage.

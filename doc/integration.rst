Integration notes
=================

The resolver is delivered as one hard macro for each shader cluster. Its
eight partitions are placed and routed inside it, so you place one block,
feed its bumps, connect its edge pins and time it by its own views. This
page gives what you need for that, and which figures rest on estimates.

Each figure names the run that made it, and the table at the end of this
page gives the report and the field that it was read from, so that a later
run can replace it. The run records are in ``runs/``.

Outline and pins
----------------

The block's die is 530.928 x 209.520 um (R15), with its core inset by
0.54 um on every side. Inside it, each partition is a 122.472 x 82.080 um
macro (R14), in two rows of four around the spine. The block's signals use
M2 to M7 and its supplies M1 to M9. The abstract blocks M1 to M9 over the
whole die, so no wire of the chip crosses the block, and the chip reaches
the block's supplies only at its bumps.

.. include:: integration_pins.rst

``make pin-table`` writes these tables from the top's final layout. The west
and east pins are held where release 1.0 put them, by a pin map written from
its layout (R12), so that release 1.1's pins lie within 1 nm of release
1.0's; the north and south pins sit on their fixed M7 tracks.

Clocks and resets
-----------------

======== ========= ===========================================================
Port     Frequency What the cluster must provide
======== ========= ===========================================================
``clk``  1.0 GHz   the cluster clock, at the west edge
``pclk`` 200 MHz   the APB clock, asynchronous to ``clk``, at the west edge
======== ========= ===========================================================

The block's clock tree adds its insertion delay between the ``clk`` pin and
every register and SRAM of both levels. The table gives the mean arrival at
the top's own registers, as the sign-off measures it with a
``BUFx4_ASAP7_75t_R`` driving the pin, the latency that the block's timing
view gives at the pin for the smallest input slew, and the latency of a
partition's own tree from its ``clk`` pin.

====== =============================== ============================= ===================
Corner Mean arrival at top registers   Timing view, min to max       Partition's tree
====== =============================== ============================= ===================
SS     471 ps (R15)                    421 to 478 ps (R15 views)     219 ps (R14)
TT     358 ps (R15)                    320 to 363 ps (R15 views)     160 ps (R14)
FF     294 ps (R15)                    262 to 301 ps (R15 views)     129 ps (R14)
====== =============================== ============================= ===================

Timed flat across both levels, the insertion delay reaches 526 ps at SS and
330 ps at FF, with a skew of 46.1 ps and 31.2 ps (R15). Balance the cluster
clock to the block's mean arrival, because every port budget below counts
from it. ``pclk`` reaches the APB registers after 133 ps at SS, 96 ps at TT
and 76 ps at FF (R15).

``rst_n`` and ``presetn`` are active low. Assert and release each
synchronously to its own clock while the clock runs. Each passes through a
three-stage synchronizer, so hold a reset for at least three cycles of its
clock. The block stops accepting transfers on a domain's ports one cycle
before the logic behind them enters reset, and starts again one cycle after
it leaves. Either reset can be applied alone:

* After ``rst_n`` the core drops ``tri_ready`` and ``vis_valid``, loses the
  open tile, asks the APB side for its configuration and clears its banks in
  128 cycles before it raises ``tri_ready`` again. The APB registers keep
  their values.
* After ``presetn`` the APB registers return to their reset values and are
  sent to the core as one update. The core's tiles continue.

The interface document (Visibility resolver interface, section Resets) gives
every case, including an APB read of a core register in the first cycles
after ``rst_n``.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and is the same at every corner. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` or weaker and every output is
loaded by 5 fF, except the pass-through outputs, which drive 10 fF toward
their distant neighbour.

==================================== =========== ===================================
Interface                            Edge        Budget outside the block
==================================== =========== ===================================
``tri_*`` from the binner            west        400 ps, also on ``tri_ready``
``vis_*`` to the buffer writer       east        450 ps, also on ``vis_ready``
``l2_north_*`` in                    north       550 ps, on M7
``l2_south_*`` out                   south       550 ps, on M7, into 10 fF
``apb_*``                            west        2.5 ns each way
``rst_n``, ``presetn``               west        asynchronous, into a synchronizer
``scan_*``                           west, east  5 ns in the shift mode
==================================== =========== ===================================

The block meets every budget at each corner. Its worst port paths in the
functional mode are:

====== ============================== ============================== ==============================
Corner Setup, input to register       Setup, register to output      Hold, register to output
====== ============================== ============================== ==============================
SS     +67.1 ps, ``vis_ready``        +97.0 ps, ``l2_south_data``    +104.0 ps, ``vis_data``
TT     +191.4 ps, ``vis_ready``       +204.7 ps, ``l2_south_data``   +67.0 ps, ``vis_data``
FF     +257.8 ps, ``l2_north_data``   +265.1 ps, ``l2_south_data``   +44.7 ps, ``vis_data``
====== ============================== ============================== ==============================

All come from the top's sign-off (R15). Its worst hold on any path is
+5.2 ps at FF. Timed flat across both levels, the worst hold is +2.7 ps at FF,
on a path from a top input, and +10.2 ps at SS (R15). The inputs on ``clk``
meet their hold budget whether the mean arrival is taken over the top's own
registers or over every register of both levels, which differ by 1.2 ps at
FF and 7.1 ps at SS (R15).

The pass-through bus (``l2_north_*`` to ``l2_south_*``) has exactly two flop
stages in the block, with no reset. Each bit leaves on M7 at the south edge
at the same x as it enters at the north edge, so the bus runs straight
through the block.

Test
----

The block has 58 scan chains, from ``scan_in[57:0]`` to ``scan_out[57:0]``.

========== ======================== ======== ============================
Chains     Registers                Clock    Flops in a chain
========== ======================== ======== ============================
0 to 47    six for each partition   ``clk``  1,044 or 1,045 (R14)
48 to 56   the top's                ``clk``  832 or 840 (R15)
57         the top's                ``pclk`` 246 (R15)
========== ======================== ======== ============================

Partition N holds chains 6N to 6N+5. To shift, hold ``scan_en`` and
``scan_mode`` at 1 and run both clocks at 100 MHz. ``scan_mode`` holds both
synchronized resets inactive and opens every clock gate. A full load takes
1,045 shift cycles. Each chain inverts once a flop, because the ASAP7 scan
flop has only an inverted output. Every scan port passes an AND with
``scan_mode`` at the edge of the block, so in functional use, with both
ports at 0, the chains carry no functional timing. Only the shift mode is
timed. Capture, with ``scan_en`` at 0 and ``scan_mode`` at 1, is no mode of
the sign-off, so run it at the shift clock.

Power and drop
--------------

VDD and VSS reach the block through one array of bumps at a 50 um pitch
over the whole die, centred on it, with VDD and VSS in turn along every row
and every column. Relative to the die's south-west corner the bumps stand at
x = 15.464 + 50 i um and y = 29.760 + 50 j um, VDD where i + j is even and
VSS where it is odd.
The sign-off feeds the block at the M9 straps under each bump.

.. include:: integration_bumps.rst

At the virus run, the testbench's ``workload`` test with seed 9 counted from
282.5 to 3,281.5 ns at TT, the 1.0 GHz block of release 1.2.3 draws:

================================= =========== ======
Part                              Power       Run
================================= =========== ======
whole block                       190.3 mW    R45
eight partitions                  170.1 mW    R16
top's own cells                   20.3 mW     R45
one partition                     21.3 mW     R16
four SRAMs of one partition       6.2 mW      R16
================================= =========== ======

The limit is 3% static drop per rail at 1.25 times that power, and 2% at
every clock buffer. The levels share it, and the block uses:

============================================== ========== =========== ========
Drop, worse rail                               Share      Measured    Run
============================================== ========== =========== ========
top, bump to any top cell                      1.0%       0.992% VSS  R45
partition, pin to any cell                     1.4%       0.347% VSS  R16
partition, pin to a clock buffer               0.6%       0.347% VSS  R16
both levels at a partition cell, at 1.25x      3.0%       1.480% VSS  R16, R45
both levels at a clock buffer, at 1.25x        2.0%       1.480% VSS  R16, R45
============================================== ========== =========== ========

VSS is the worse rail at the top's own cells, in the spine's south row above
the second column's partitions, where the partitions' current through the
top's upper metals adds to the row's own.
The first three rows are at the virus power. ``make eco-ir-check`` sums the
last two, adding the top's drop at each partition's supply pins to the
partition's own drop at every cell, and ``make eco-ir-maps`` draws each
level's drop and the sums. The figures take the bumps as ideal supplies, so
the drop in the package and in the chip above the bumps comes on top.

Views
-----

``make handoff`` builds both levels from the RTL, as ``make signoff`` does,
and writes every view of both levels into ``build/handoff``, with a manifest
that names each file, the stage and run that made it, its corner or mode and
its checksum. Give the runs as ``HANDOFF_RUN_PARTITION`` and
``HANDOFF_RUN_RESOLVER``. The manifest stops on a missing or empty view, and
``make handoff-bad`` shows it doing so.

============================== ========================================= ==========================
View                           Files, for each level                     Written by
============================== ========================================= ==========================
layout, merged                 ``LEVEL.gds``                             ``partition-gds``,
                                                                         ``resolver-gds``
abstract                       ``LEVEL.lef``                             ``partition-views``,
                                                                         ``resolver-abstract``
timing view of each corner     ``LEVEL_ss.lib``, ``_tt``, ``_ff``        ``partition-views``,
                                                                         ``resolver-abstract``
netlist, logic only            ``LEVEL.v``                               ``handoff-views``
netlist with taps and fill     ``LEVEL_physical.v``                      ``handoff-views``
parasitics of each corner      ``LEVEL_ss.spef``, ``_tt``, ``_ff``       ``handoff-views``
constraints of each mode       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   ``handoff-views``
virus activity                 ``LEVEL_virus.saif``                      ``activity``
drop maps                      ``build/checks/power/ir_*.png``           ``ir-maps``
pin and bump tables            this page                                 ``pin-table``
============================== ========================================= ==========================

The top's GDS holds the partitions' GDS. The SRAM cell
``fakeregfile_128x64`` is empty in both GDS files, because the kit ships no
layout for it and the merge allows it by name. The SRAM's own layout must
replace it.

Each timing view is written in a session that loads its corner alone, from
the functional constraints without port drivers, on the parasitics of the
hand-off. The top's view holds the setup and hold of every input and the
clock-to-output of every output against ``clk`` or ``pclk``, and the
latency of both clock pins. It reads each partition as that partition's own
view of the same corner. Every port of the block is registered in the top,
so no port arc passes through a partition. The view's clock latency is that
of the top's registers, because a partition is a macro to the model and no
sink of the tree, and the partitions' registers lie within the flat skew
given above. The scan ports, held constant in the functional mode, have no
arcs, and neither have the 31 reserved bits of ``tri_data``. The resets have
a setup arc only. The model leaves out the exceptions between ``clk`` and
``pclk``, which bind no port path. ``make handoff`` checks the clock latency
and a few port arcs of every view at each corner, and that each is fastest
at FF.

The kit has one set of extraction rules, so the SS, TT and FF parasitics of
a level are the same extraction, and the hand-off gives the same file under
each corner's name. The sign-off extracts each level again with the same
rules, and its three corners are the same file too. In release 1.1's
hand-off (``make handoff``) the SPEF is the layout flow's extraction, on
which its timing views were written, not the one that the sign-off timed
with; releases 1.2.2 and 1.3.1 hand off the sign-off extraction (their
sections below).

Each mode's constraints are written whole from the final layout, with every
port budget referred to the register at the block's mean clock arrival, and
need no other file. Their sources, with the reason for each exception, are
in ``constraints/``.

Both levels' virus activity comes from one simulation of both final
netlists, counted over the window that the sign-off's power check uses.
The top's file covers its own cells and the partitions' pins, and the
partition's is that of ``u_partition0``, the copy that the partition's own
power is measured on. ``make activity`` reads each file on its final layout
and fails unless 95% of the pins take their activity from it.

Release 1.2
-----------

Release 1.2 changes only what a bank keeps when records reach one sample at
the same depth. Each bank now keeps the smallest pair of depth and primitive
ID, as the interface document gives it. The change was made as an ECO on
release 1.1's layouts, so you place and connect the block exactly as
before.

The partition's pins and outline are unchanged. The sign-off of the ECO
partition (R16) compares it with release 1.1's routed partition (R14) and
finds 0 changes of ports, pins, pin order, outline, placement and clock
tree. The top's layout is release 1.1's, and its DEF in release 1.2 equals
release 1.1's byte for byte. That is also why the frozen check of the top's
sign-off stopped in R17; release 1.2.1's run (R18) compares release 1.1's
top database with the final layout and finds 0 changes of logic, placement,
pins, pin order and outline. The outline, pins, bumps, scan chains
and port budgets above therefore hold for release 1.2 as they stand.

What is new is the partition's layout and the timing views. The partition's
GDS, netlists and parasitics come from the patched layout, and the top's GDS
merges that partition. The timing views of both levels are written again,
the top's against the new partition views, and the virus activity comes from
release 1.2's testbench. The partition's abstract keeps its pins and
blockages and now also blocks the SLVT implant layers over the whole
partition, because the ECO swapped three cells to SLVT (R16).

=============================================== =========== =========== ========
Figure                                          Release 1.1 Release 1.2 Runs
=============================================== =========== =========== ========
mean clock latency of the partition's view, SS  198.2 ps    198.6 ps    R14, R16
mean clock latency of the partition's view, FF  120.5 ps    120.7 ps    R14, R16
virus power of one partition                    20.94 mW    21.26 mW    R14, R16
virus power of the whole block                  187.5 mW    190.2 mW    R15, R17
top's worst setup at SS                         +67.1 ps    +67.1 ps    R15, R17
top's worst hold at FF                          +5.2 ps     +5.2 ps     R15, R17
top's own drop, worse rail                      0.92% VDD   0.92% VDD   R15, R17
=============================================== =========== =========== ========

The latency moved by +0.4 ps at SS and +0.2 ps at FF, within the 1 ps that
``make eco-latency`` allows (R16), and the mean arrival at the top's
registers stays 471 ps at SS and 294 ps at FF (R17), so balance the cluster
clock as above.

Release 1.2's views were written from the flow's extraction under a
manifest that named R17; release 1.2.2 (below) replaces them, and ``make
handoff-eco`` now writes release 1.2.2's. ``make handoff`` still writes
release 1.1's views into ``build/handoff``.

Release 1.2.2: views from the sign-off extraction
-------------------------------------------------

Release 1.2.2 is the 1.0 GHz release to integrate. Its layouts are release
1.2's, so the outline, pins, bumps, scan chains, clocks and port budgets
above hold unchanged, and so does the GDS. What changes is where the
timing views and parasitics come from:

- The partition's Liberty view of each corner is made from its sign-off
  run's extraction (R16), one corner a session, and the top was signed
  off against those views (R30). Release 1.2.1's views came from the
  layout flow's own extraction, which reads the partition's clock-to-output
  slower at both corners.
- ``make handoff-eco`` hands off each level's sign-off extraction as its
  SPEF, the DEF and GDS that its sign-off report names, netlists written
  from that DEF, and the top's Liberty, SDC and activity timed on the
  sign-off extraction. Give ``HANDOFF_RUN_PARTITION=R16
  HANDOFF_RUN_RESOLVER=R30``. Both levels must be signed off first; the
  manifest stops on a file that the runs did not judge, and ``make
  handoff-eco-bad`` shows it doing so. Each level's DEF is now part of
  the hand-off.

============================================== ============= ============= ========
Figure                                         Release 1.2.1 Release 1.2.2 Runs
============================================== ============= ============= ========
mean clock latency of the partition's view, SS 198.6 ps      197.3 ps      R16, R30
mean clock latency of the partition's view, TT 148.5 ps      147.8 ps      R16, R30
mean clock latency of the partition's view, FF 120.7 ps      120.3 ps      R16, R30
top's worst setup at SS                        +67.1 ps      +67.1 ps      R18, R30
top's worst hold at FF                         +5.2 ps       +5.2 ps       R18, R30
worst hold at a partition pin, FF              +17.6 ps      +14.9 ps      R30
virus power of the whole block                 190.155 mW    190.15 mW     R18, R30
============================================== ============= ============= ========

The mean arrival at the top's registers stays 471.0 ps at SS and 293.7 ps
at FF (R30), so balance the cluster clock as before. The hold at a
partition pin is the project's own timing of the top on R30's extraction
with each set of views (``make eco-view-shift``); the sign-off command's
worst paths of the top lie inside it and did not move. Flat timing across
both levels is unchanged: setup +24.2 ps at SS, hold +3.2 ps at FF.

Estimates and limits
--------------------

* The SRAM has a typical view only, so its timing is an estimate at every
  corner, carried with a 10% derate, and its power is the stated 1.5 mW.
* The SRAM cell is empty in the GDS, so DRC and LVS treat it as a black
  box.
* DRC ran on 36 of the partition's 117 windows (R14) and 227 of the top's
  1,134 (R15). LVS traced the metal to the cells' and macros' pins, and no
  device was extracted.
* The activity comes from a simulation without cell delays, so glitch power
  is left out.
* The top's timing view does not hold the partitions' internal latency, and
  its arcs rest on the partitions' views, which rest on the SRAM's.
* The drop figures take the bumps as ideal supplies.

Sources of the figures
----------------------

The sign-off reports are ``build/signoff/partition/report.json`` (R14) and
``build/signoff/resolver/report.json`` (R15), and those of release 1.2 are
``build/signoff/partition_eco/report.json`` (R16) and
``build/signoff/resolver_eco/report.json`` (R17; R30 for release 1.2.2).
The other figures come from the project's checks on those runs' outputs, or
from ``make handoff`` and ``make handoff-eco`` on their layouts.

====================================== ==================================================================
Figure                                 Report and field
====================================== ==================================================================
die sizes                              each level's report, ``figures.die_width_um``, ``die_height_um``
mean arrival at top registers          top's report, ``figures.clock_arrival_clk_func_SS_ns``, ``_TT_``,
                                       ``_FF_``, and the ``pclk`` figures of the same name
partition's tree                       partition's report, ``figures.clock_arrival_clk_func_SS_ns`` and
                                       the TT and FF figures
timing view latency                    ``build/handoff/liberty_check.txt``, lines
                                       ``resolver CORNER clk tree path``
flat insertion, skew and hold          ``build/checks/power/flat_timing_SS.log`` and ``_FF.log``, lines
                                       ``insertion`` and ``hold WNS``
port paths                             top's report, ``checks.slack`` items ``setup/func/CORNER``,
                                       ``output_setup/func/CORNER`` and ``output_hold/func/CORNER``
worst hold                             top's report, ``figures.hold_slack_ns``
chain lengths                          each level's ``logs/8_scan_stitch.log``, lines ``scan: chain``
virus window and corner                top's report, ``figures.bench_virus_start_ns``,
                                       ``bench_virus_end_ns``, ``checks.power`` item ``total``
power                                  ``figures.power_mw`` and ``macro_power_mw`` of each report; the
                                       top's own cells are the difference
own drop                               each level's report, ``checks.ir`` item ``drop/VSS``, and for the
                                       partition's clock buffers ``make ir-check``, line
                                       ``VSS partition clock buffers, own drop``
summed drop                            ``make ir-check``, lines ``VSS partition cells, top and own x 1.25``
                                       and ``VSS partition clock buffers, top and own x 1.25``
DRC windows                            each level's report, ``checks.drc`` notes
release 1.2 kept layouts               R16's report, ``checks.frozen`` items; R17's report,
                                       ``checks.frozen`` item ``run`` and its pending note
release 1.2 view latency               the R16 record, from each partition's ``partition_CORNER.latency``
====================================== ==================================================================

Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is a faster grade of release 1.2's design for a cluster clocked
at 1.1 GHz. It drops into the same chip floorplan: the die, the partition's
pins and the top's pins and bumps are release 1.1's, which the grade's
frozen checks compare (R22, R25). Release 1.3 was not signed off; release
1.3.1 signs the same layouts and views off at both levels (R28, R29) with
the grade's bench, and nothing in them changes for an integrator.

What an integrator changes:

- Clock: ``clk`` at 909 ps. The neighbours' port delays stay as absolute
  delays (triangle input 400 ps, visibility output 450 ps, pass-through
  550 ps), so 479, 429 and 329 ps are left inside. ``pclk`` and scan shift
  are unchanged. Balance the cluster clock to the top's registers as
  before; the top's clock latency is 487.9 ps at SS (R25).
- Liberty: every view of the grade is new; the partition's come from its
  sign-off extraction (R22), with mean clock latency 203.2 ps at SS,
  151.9 ps at TT and 122.9 ps at FF.
- Power: 208.2 mW for the whole block on the virus run (R25), 23.22 mW a
  partition (R22), each SRAM counted at 1.65 mW. Leakage is 0.057 mW a
  partition; SLVT is 10.0% of the block's cells.
- Drop shares: top 1.1% and partition 1.3% (its clock buffers 0.5%), the
  same totals as before. The top's own drop reads 0.97% on VDD at the
  north edge rows and 1.02% on VSS at the south edge row (R25), within its
  share but above release 1.2's 0.92%: the port buffers of the north and
  south pins sit in the rows nearest those edges. Summed with a
  partition's at 1.25 times the virus power the drop is 1.62% at a cell
  and at a clock buffer (limits 3% and 2%).
- Hand-off: ``make handoff-grade`` writes the grade's views into
  ``build/handoff_grade``; give the runs as ``HANDOFF_RUN_PARTITION=R28
  HANDOFF_RUN_RESOLVER=R29``, the signed-off runs of release 1.3.1 on the
  layouts of R22 and R25. It follows release 1.2.2's recipe: each level's DEF
  is handed off, the netlists are written from it, and the manifest checks
  every DEF, GDS and SPEF against R28 and R29.

Release 1.4: the narrow derivative
----------------------------------

Release 1.4 is release 1.2.2's design laid out again for a cluster that
leaves the resolver a slot of at most 450 um from east to west and 250 um
from north to south. The function, the ports and their edges, both clocks,
the port budgets outside the block, the scan chains, the IR limits, the
bump pitch and the layer rules are release 1.2.2's. What an integrator
changes is the outline, the pin places, the bump places and the views;
the figures below that differ from release 1.2.2 name their runs. The plan
(Release 1.4: the narrow derivative) derives the outline. Release 1.4.1
keeps this outline and these pins; its own figures are in the table at the
end of this section, and the clock figures below are release 1.4's (R38)
unless that table gives them again.

Outline and pins
~~~~~~~~~~~~~~~~

The block's die is 441.072 x 246.240 um (R38), which leaves 8.9 um of
the slot's width and 3.8 um of its height. Its eight partitions are
squares of 100.008 x 100.440 um (R36), in two rows of four at a column step
of 110.16 um, with 10 um channels and a spine of 35.1 um between the rows.
Signals use M2 to M7 and supplies M1 to M9, as released, and the abstract
blocks M1 to M9 over the whole die.

The west and east pins are placed afresh within the spine's span; no pin
map of an earlier release is used. The north and south pins carry the
pass-through bus straight through the block on M7, each bit at one x on
both edges, over 3.6 to 437.2 um.

.. include:: integration_narrow_pins.rst

``make narrow-pin-table HANDOFF_RUN_RESOLVER=R48`` writes these tables
and the bump table below from the derivative top's final layout.

Bumps
~~~~~

The bumps form one array at a 50 um pitch, centred on the die, with VDD
and VSS in turn along every row and every column, as released. The block
assumes that the cluster's bump array has this phase relative to the die's
south-west corner: bumps at x = 20.536 + 50 i um and y = 23.120 + 50 j um,
VDD where i + j is even and VSS where it is odd. Place the block so that
these points fall on the cluster's bumps of the same rail.

.. include:: integration_narrow_bumps.rst

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, resets and the port budgets outside the block are release
1.2.2's (Clocks and resets, Port budgets). Balance the cluster clock to the
mean arrival at the top's registers, from which every port budget counts:

====== ================================ =============================== ====================
Corner Mean arrival at top registers    Partition's tree, from its pin  Partition view mean
====== ================================ =============================== ====================
SS     472.0 ps (R38; 471.0 in 1.2.2)   218.7 ps (R36)                  194.6 ps (R36)
TT     348.5 ps (R38)                   160.9 ps (R36)                  147.2 ps (R36)
FF     279.2 ps (R38; 293.7 in 1.2.2)   129.0 ps (R36)                  120.5 ps (R36)
====== ================================ =============================== ====================

``pclk`` reaches the APB registers after 185.5 ps at SS, 138.1 ps at TT and
111.3 ps at FF (R38). Timed flat across both levels, the insertion delay
reaches 535.3 ps at SS and 319.8 ps at FF, with a skew of 55.8 ps and
36.5 ps (R36 with R38, limits 590 and 100 ps). The top's tree runs from the
``clk`` port along the spine, with one tap per partition column that feeds
that column's two partition clock pins (``make narrow-clock-trunk``, R38).
Inside the block the square
partition keeps 240 ps from its input pins to its registers, where release
1.2.2's keeps 200 ps; the spine has that much less, which no port budget of
the block sees.

The block meets every port budget at each corner. Its worst port paths in
the functional mode (R38):

====== ============================== ============================== ==============================
Corner Setup, input to register       Setup, register to output      Hold, register to output
====== ============================== ============================== ==============================
SS     +39.9 ps, ``vis_ready``        +93.2 ps, ``l2_south_data``    +103.8 ps, ``vis_data``
TT     +176.5 ps, ``l2_north_data``   +193.2 ps, ``l2_south_data``   +62.7 ps, ``vis_data``
FF     +241.7 ps, ``l2_north_data``   +245.5 ps, ``l2_south_data``   +38.2 ps, ``vis_data``
====== ============================== ============================== ==============================

Its worst hold on any path is +5.4 ps at FF, inside the top. Timed flat
across both levels, setup is +16.8 ps at SS and hold +5.4 ps at FF (R36
with R38).

Power and drop
~~~~~~~~~~~~~~

At the virus run (the same test, seed and window as release 1.2.2) the
block draws 187.1 mW (R38): 164.3 mW in the eight partitions and 22.8 mW in
the top's own cells. One partition draws 20.54 mW (R36), of which its four
SRAMs count 6.2 mW.

============================================== ========== =========== ========
Drop, worse rail                               Share      Measured    Run
============================================== ========== =========== ========
top, bump to any top cell                      1.0%       0.931% VDD  R38
partition, pin to any cell                     1.4%       0.363% VDD  R36
partition, pin to a clock buffer               0.6%       0.338% VDD  R36
both levels at a partition cell, at 1.25x      3.0%       1.232% VDD  R36, R38
both levels at a clock buffer, at 1.25x        2.0%       1.201% VDD  R36, R38
============================================== ========== =========== ========

The top's worst drop is at the pass-through stage's registers and port
buffers along the spine's south edge (0.931% at 377 um, 107 um); it is
within the top's share by 0.069 points, the thinnest drop margin of the
derivative. ``make narrow-ir-check`` and ``make narrow-ir-maps`` give these
figures and the maps. As released, the bumps are taken as ideal supplies.

Views and hand-off
~~~~~~~~~~~~~~~~~~

``make handoff-narrow`` writes both levels' views into
``build/handoff_narrow`` by release 1.2.2's recipe: each level's SPEF is its
sign-off run's extraction, the partition's Liberty views are made from it,
one corner a session, and the DEF and GDS are the files that the runs'
reports name. Give ``HANDOFF_RUN_PARTITION=R36 HANDOFF_RUN_RESOLVER=R38``.
The manifest stops on a file that the runs did not judge, and
``make handoff-narrow-bad`` shows it doing so. The hand-off's folder also
holds the pin and bump tables of this section.

Figures that differ from release 1.2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================= ==================== ==================== ================
Figure                                            Release 1.2.3        Release 1.4.1        Runs
================================================= ==================== ==================== ================
die of the block                                  530.928 x 209.520 um 441.072 x 246.240 um R45; R48
die of a partition                                122.472 x 82.080 um  100.008 x 100.440 um R16; R36
bumps, VDD and VSS                                22 and 22            23 and 22            R45; R48
mean arrival at the top's registers, SS and FF    472.3, 289.1 ps      446.8, 268.1 ps      R45; R48
partition view latency, SS, TT, FF                197.3, 147.8,        194.6, 147.2,        R16; R36
                                                  120.3 ps             120.5 ps
top's worst setup at SS, hold at FF               +52.4, +7.0 ps       +45.5, +7.2 ps       R45; R48
flat setup at SS, hold at FF                      +24.2, +5.5 ps       +16.8, +5.7 ps       R45; R48
flat insertion and skew at SS                     528.9, 40.9 ps       503.7, 44.5 ps       R45; R48
virus power, block and one partition              190.3, 21.26 mW      187.5, 20.54 mW      R45, R16; R48,
                                                                                            R36
top's own drop                                    0.992% VSS           0.996% VSS           R45; R48
summed drop at a cell, at a clock buffer          1.480%, 1.480%       1.248%, 1.217%       R45; R48
================================================= ==================== ==================== ================

Release 1.2.3's figures come from R16 and R45, release 1.4.1's from R36 and
R48, each with the project's checks on them. Release 1.4's were R38's:
setup +39.9 ps and hold +5.4 ps, own drop 0.931% on the denser bumps.

Releases 1.2.3, 1.3.2 and 1.4.1: the mended top and the bump array
------------------------------------------------------------------

These releases lay every top out again on the mended top RTL, with the
supply bumps on one 50 um array. The outline, the pins and their order and
the partitions are those of releases 1.2.2, 1.3.1 and 1.4; the derivative's
side pins are placed from release 1.4's map. What an integrator sees
change:

- The bumps: one array at a 50 um pitch with VDD and VSS in turn along every
  row and column (22 VDD and 22 VSS bumps on the released die, 23 and 22 on
  the derivative's), where the earlier releases had each supply on its own
  50 um grid, the two offset by 25 um (44 and 40, 45 and 45). The bump
  tables of the released die and of the derivative give every bump. The
  grade's bumps stand where the released die's do; with its fine M9 its
  sign-off feeds the grid at 4,496 VDD and 4,524 VSS points under them
  (``signoff/resolver_1100mhz.sources.toml``, R49), where the released die's
  table counts 626 of each.
- A ``COMMIT`` held behind an update in flight now sends the registers as
  they stood at its own write, and a read of a core register that meets
  ``rst_n`` ends with ``apb_pslverr`` or with the register's value from
  before the reset (the interface document, Registers and Resets).
- The timing figures of the new layouts, below. Balance the cluster clock
  to the new mean arrival at the top's registers.
- The side pins: on the east edge the M6 pins that the pin maps place now
  lie on the die edge; in the first layouts on the mended RTL (R39, R40,
  R44), which were not released, 136 of them on the released die and 133
  on the derivative's reached 1 nm beyond it. The pin tables' spans along
  the edges do not change.

``make handoff-eco HANDOFF_RUN_PARTITION=R16 HANDOFF_RUN_RESOLVER=R45``
writes release 1.2.3's views, ``make handoff-narrow HANDOFF_RUN_PARTITION=R36
HANDOFF_RUN_RESOLVER=R48`` release 1.4.1's and ``make handoff-grade
HANDOFF_RUN_PARTITION=R28 HANDOFF_RUN_RESOLVER=R49`` release 1.3.2's, 28
views each.

=============================================== ============== ============== ========
Figure, 1.0 GHz                                 Release 1.2.2  Release 1.2.3  Runs
=============================================== ============== ============== ========
mean arrival at the top's registers, SS and FF  471.0, 293.7   472.3, 289.1   R30; R45
                                                ps             ps
top's worst setup at SS, hold at FF             +67.1, +5.2 ps +52.4, +7.0 ps R30; R45
flat setup at SS, hold at FF                    +24.2, +3.2 ps +24.2, +5.5 ps R30; R45
flat insertion and skew at SS                   525.8, 45.4 ps 528.9, 40.9 ps R30; R45
top's own drop, worse rail                      0.92% VDD      0.992% VSS     R30; R45
summed drop at 1.25x, cell and clock buffer     1.53%, 1.53%   1.48%, 1.48%   R30; R45
virus power of the whole block                  190.15 mW      190.34 mW      R30; R45
=============================================== ============== ============== ========

=============================================== ============== ============== ========
Figure, 1.1 GHz                                 Release 1.3.1  Release 1.3.2  Runs
=============================================== ============== ============== ========
mean arrival at the top's registers, SS and FF  487.9 ps at SS 492.9, 299.3   R25; R49
                                                               ps
top's worst setup at SS, hold at FF             +21.7, +5.4 ps +10.5, +5.9 ps R29; R49
flat setup at SS, hold at FF                    +12.6, +5.4 ps +12.6, +5.9 ps R29; R49
flat insertion and skew at SS                   n/a            558.9, 56.6 ps R49
top's own drop, worse rail                      1.02% VSS      0.953% VSS     R25; R49
summed drop at 1.25x, cell and clock buffer     1.62%, 1.62%   1.46%, 1.46%   R29; R49
virus power of the whole block                  208.2 mW       208.9 mW       R25; R49
=============================================== ============== ============== ========

Release 1.3.2's figures come from R28 and R49 with the project's checks on
them (``make grade-signoff-checks``); release 1.3.1's are those given
earlier in this document's section on release 1.3 and in the release note.
The grade's port budgets and drop shares are unchanged.

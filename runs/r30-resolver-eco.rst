R30: top of release 1.2.2, signed off against the partition's sign-off extraction
=================================================================================

Release 1.2.1's top (R18) was timed through Liberty views that the layout
flow wrote from its own extraction of the ECO partition. Release 1.2.2 makes
those views from ``partition_eco``'s sign-off extraction, one corner a
session, as the grade's are, and signs the top off against them. The
ECO partition's layout, GDS and LEF, release 1.1's top layout and every
flow script and setting are unchanged; only the make rules that write the
views changed (commit ``63cde84``).

Runs on one build machine, commits ``63cde84`` to ``dc750d1``:

- ``make eco-partition eco-partition-gds``: the ECO partition rebuilt from
  release 1.1's routed partition. Its sign-off folder was empty on this
  machine, so ``signoff run signoff/partition_eco.toml`` ran whole (no
  ``--record``): SIGNOFF PASS, 30 checks, record 19 of 19, every figure
  equal to R16's. Its inputs did not change, so R16 stands as its run.
- ``make eco-partition-views``: the three views from that run's
  extraction.
- ``make eco-resolver eco-resolver-gds``: the top against the new views.
- ``signoff run signoff/resolver_eco.toml --record`` (this run, R30), then
  ``--release`` with ``--out build/signoff/resolver_eco-release``.
- ``make eco-flow-views-timing``: the top's sign-off slack check alone, on
  a copy of the configuration that names the flow's views of the ECO
  partition (rebuilt in ``build/eco/flow_views``), which reproduces R18's
  timing on this machine.
- ``make eco-view-shift``, ``make eco-signoff-checks``, ``make
  handoff-eco``, ``make handoff-eco-bad``.

The partition's views
---------------------

Mean clock latency over the partition's 6,273 sinks, from each view's
``partition_CORNER.latency``:

====== ================================ =============================== ============================
Corner Flow's extraction (R18's views)  Sign-off extraction (R30's)     Release 1.1 (R14, flow's)
====== ================================ =============================== ============================
SS     198.6 ps                         197.3 ps                        198.2 ps
TT     148.5 ps                         147.8 ps                        148.3 ps
FF     120.7 ps                         120.3 ps                        120.5 ps
====== ================================ =============================== ============================

``make eco-latency`` holds the ECO partition's latency within 1 ps of
release 1.1's: -0.9 ps at SS and -0.2 ps at FF, so it passes, with 0.1 ps
to spare at SS. The check compares views made from two different
extractions now (release 1.1's from the flow's); the same layout's
flow-extraction views read +0.4 and +0.2 ps (R16), so about 1.3 ps at SS is
the extraction's share, not the clock tree's.

The top's stage
---------------

``flow/bank_minimum/top.tcl`` times release 1.1's routed top on its own
extraction with the new views: setup +69.1 ps, hold +6.3 ps, over the
stage's hold margin of 5 ps, so it needs no timing ECO and copies the top
unchanged. The final DEF is release 1.1's byte for byte (SHA-256
``ea7aec02...``). No cell was added, sized or moved.

Sign-off
--------

The verdict lines are in ``r30-resolver-eco-signoff.txt`` and
``r30-resolver-eco-release.txt``; the layout picture, the same layout as
R15's, R17's and R18's, is ``r30-resolver-eco-final.png``::

    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: partition
    PASS  frozen       5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: ... power_mw=190.15 period_ns=1 setup_slack_ns=0.067121 hold_slack_ns=0.005177 ...
    SIGNOFF PASS resolver_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  record       20 of 20 items passed
    SIGNOFF PASS resolver_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check found 0 changes of logic, placement, pins, pin order and
outline (cells added, removed, resized and moved: 0), and ``levels`` read
``partition_eco``'s run as PASS. Of the 18 figures written to
``runs/signoff.csv`` one moved: ``power_mw`` from 190.155 to 190.15 mW.

Timing with each set of views
-----------------------------

Worst slack of the sign-off command in each mode at SS and FF, from the
report's ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``
figures. R18's column comes from ``make eco-flow-views-timing`` on this
machine, whose overall figures equal R18's recorded +67.1 and +5.2 ps.

=============== ================== ================================= =======
Mode, check     Flow's views (R18) Sign-off extraction's views (R30) Change
=============== ================== ================================= =======
func, setup SS  +67.121 ps         +67.121 ps                        0
func, hold SS   +18.695 ps         +18.695 ps                        0
func, setup FF  +257.758 ps        +257.758 ps                       0
func, hold FF   +5.177 ps          +5.177 ps                         0
shift, setup SS +4,104.226 ps      +4,107.484 ps                     +3.3 ps
shift, hold SS  +18.695 ps         +18.695 ps                        0
shift, setup FF +4,488.822 ps      +4,488.185 ps                     -0.6 ps
shift, hold FF  +5.177 ps          +5.177 ps                         0
=============== ================== ================================= =======

The worst paths do not pass a partition: setup at SS runs from
``vis_ready`` to the enable of ``u_output_buffer.gen_entry[7]``'s clock
gate, and hold at FF from ``u_issue.issue_payload[183]`` to
``u_spine.gen_column[0].shared_register[183]``, both inside the top. Only
the shift mode's setup, whose worst paths end at or start from partition
scan pins (``scan_in[47]`` to ``u_partition7/scan_in[5]``,
``u_partition0/scan_out[2]`` to ``scan_out[2]``), moved.

Partition pins
~~~~~~~~~~~~~~

``make eco-view-shift`` times the top's final netlist on R30's extraction in
a session of the project's own, once with each set of views, and gives
each partition pin's worst slack (clock pins left out). Its worst figures
read 2 to 3 ps under the command's (func setup +64.5 ps, hold +4.9 ps),
which is why the table above takes the command's; the comparison is of the
two views within one session. From ``build/eco/checks/view_shift/view_shift.txt``:

=================== ================================== ================================ =====================
Mode and corner     Worst partition pin, flow's views  Worst partition pin, sign-off's  Pins that lost slack
=================== ================================== ================================ =====================
func, setup SS      ``u_partition1/drain_valid``       the same pin, +180.0 ps          1,958 of 4,824
                    +177.2 ps
func, hold FF       ``u_partition2/drain_data[175]``   the same pin, +14.9 ps           2,745 of 4,824
                    +17.6 ps
shift, setup SS     ``u_partition0/scan_out[2]``       the same pin, +4,061.6 ps        1,987 of 4,912
                    +4,058.2 ps
shift, hold FF      ``u_partition2/drain_data[175]``   the same pin, +14.9 ps           2,785 of 4,912
                    +17.6 ps
=================== ================================== ================================ =====================

The pins that moved most are the partitions' drain outputs:
``drain_data[55]`` of every copy gained 9.5 to 10.2 ps of setup at SS and
lost 3.9 to 4.0 ps of hold at FF, and ``drain_data[42]`` moved by about
+9.2 and -3.7 ps. The sign-off extraction gives the partition a faster
clock-to-output at both corners, which is what R19 found on the grade: the
flow reads the partition's setup pessimistic and its FF hold optimistic.
The new views' hold at the partition's outputs, +14.9 ps at worst, lies
nearer the flat figure from partition to top at FF, +14.3 ps.

Flat timing across both levels
------------------------------

``make eco-flat-timing`` on R16's and R30's sign-off outputs reads the same
figures as on R18's, because both runs' netlists and extractions are those
of R18 (the views do not enter a flat session):

================================ ====================== ======================
Figure                           R16 with R18           R16 with R30
================================ ====================== ======================
setup WNS, SS / FF               +24.2 / +236.0 ps      +24.17 / +235.95 ps
hold WNS, SS / FF                +10.2 / +3.2 ps        +10.15 / +3.20 ps
insertion, SS / FF (limit 590)   525.8 / 330.0 ps       525.8 / 330.0 ps
skew, SS / FF (limit 100)        45.4 / 30.8 ps         45.4 / 30.8 ps
================================ ====================== ======================

Other checks
------------

``make eco-signoff-checks`` passed on R16 and R30: scan shift through 6 and
58 chains, the four-state runs, SLVT 0.2% of the block (0.2% partition,
0.0% top), the ECO partition's equivalence with the patched RTL, latency
within 1 ps, the top kept byte for byte, flat timing, the top's own drop
0.922% on VDD and 0.877% on VSS (limit 1.0%), and the drop summed at 1.25
times the virus power, 1.404% on VDD and 1.531% on VSS at a cell and 1.375%
and 1.531% at a clock buffer (limits 3% and 2%).

The top did not change, so its virus activity, drop maps and hot spots
are those of release 1.2: the drop maps committed beside R17
(``r17-resolver-eco-ir-vdd.png`` and the others) and the bank loops'
record of ``make hotspots-eco`` (R14 beside R16). None was made again for
this run.

Not checked
-----------

DRC ran on windows of the die and LVS traced metal without device
extraction, as in every run. The project's own timing of partition pins is
not the command's and reads 2 to 3 ps lower; it is used only to compare
the two sets of views.

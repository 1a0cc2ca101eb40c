R19: first routed partition of the 1.1 GHz grade, and its correlation
=====================================================================

The grade partition was built from synthesis of the patched sources at
909 ps (``make grade-partition``, commit ``8363c1b`` with the grade's hooks
at high effort and scan flop sizing), routed, and signed off once with the
whole ``signoff/partition_1100mhz.toml`` (no ``--record``: the run table had
no row for the grade yet). This run decided four changes and the margins of
the routed ECO, and it is the correlation run of the plan's section on the
grade.

Stages before this layout
-------------------------

Judged at placement and global route in build folders of their own, before
any detailed route:

============================== ============================= =====================
Trial                          Global route, after repair    Decided
============================== ============================= =====================
grade settings, normal effort  -112.0 ps, TNS -1,478.7 ps    stopped before routing
scan flops free to size        -33.8 ps, TNS -282.5 ps       kept
and setup margin 30 ps         -45.2 ps, TNS -167.4 ps       not kept
scan flops free, high effort   -1.9 ps, TNS -1.9 ps          kept
============================== ============================= =====================

The first trial's worst path ran from ``u_setup.setup_dx[11]`` to a lane's
``step_edge``: the scan flop, which repair could not size, drove its far
loads through its x1 output at 217 ps on global-route wires.

Bank loops at placement (``make grade-loops``, ideal clock, placement
wires), worst path of each bank at SS:

==== ========= ========= ======== ======== =====
Bank Slack     SRAM read Cells    Wires    Cells
==== ========= ========= ======== ======== =====
0    +103.9 ps 239.8 ps  492.4 ps 12.5 ps  19
1    +90.8 ps  239.8 ps  506.4 ps 11.2 ps  18
2    +89.1 ps  239.8 ps  503.1 ps 16.4 ps  17
3    +77.9 ps  239.8 ps  523.4 ps 7.5 ps   19
==== ========= ========= ======== ======== =====

Wires carry 1.5 to 3% of each loop's logic delay, so the cells, which
synthesis at 909 ps already builds with SLVT where it helps, decide the
loop. The fresh synthesis of the 64-bit compare leaves 78 to 104 ps at
placement, so no restructure of the bank's compare was made.

Sign-off
--------

The verdict lines are in ``r19-partition-1100mhz-signoff.txt``; the layout
picture is ``r19-partition-1100mhz-final.png``::

    FAIL  frozen       2 of 4 items passed
            fail pins: 588 changes ...
            fail pin_order: 496 changes ...
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 67.387 ps (at most 60), u_setup.setup_edge[4]$_DFF_P_/CLK
    FAIL  goals        0 of 2 items passed
            fail setup_slack_ns: 0.003473 (at least 0.0045)
            fail hold_slack_ns: 0.002415 (at least 0.005)
    FAIL  bench, coverage, mutants, gatesim: test=idle_update,seed=10
    SIGNOFF FAIL partition_1100mhz (not signed off)

=================================== ============ =============
Figure                              R16          R19
=================================== ============ =============
period                              1,000 ps     909 ps
setup at SS / hold at FF            +6.5 / +6.4  +3.5 / +2.4 ps
cells synthesized / placed          26,450 /     26,123 /
                                    30,239       29,985
cell area, utilization              4,968.3 um2, 4,921.0 um2,
                                    62.4%        61.9%
virus power / leakage               21.26 /      23.69 /
                                    0.020 mW     0.062 mW
own drop                            0.347%       0.460%
clock latency / skew                219.3 /      249.6 /
                                    19.9 ps      20.4 ps
=================================== ============ =============

What the run showed and what changed:

- Pins: the pin placer spreads the partition's pins by the netlist's
  connections, so the grade's netlist moved 588 of its 618 pins. The
  partition now places every pin from release 1.1's pin map
  (``flow/partition/pin_map.tcl``, written by ``scripts/side_pins.py --all``
  from R14's DEF) where the grade's settings name it.
- Clock slew: repair had moved one register 20 um from its leaf (73.2 ps at
  SS, 67.4 ps at TT). The routed ECO now puts a register whose clock pin
  is over 60 ps at SS on the nearest other leaf of its branch, where the
  settings give that bound (the grade's).
- Timing: the FIFO's input registers bind both setup at SS and hold at FF.
  Their clock arrives 27 ps before the port budgets' reference register at
  SS and 27 ps after it at FF, because their ungated branch slows less from
  FF to SS than the gated branches that set the mean. See the correlation
  and the trials below.
- Bench: the locked testbench's ``idle_update`` run misses one of its three
  outcomes at 0.909 ns (23 record first, 0 on the update's edge, 18 update
  first over 41 trials) and ends "the sweep missed a case"; no other check
  of that run fails. The same sources pass it at 1.0 ns. The items are
  listed in ``signoff/pending`` for both grade levels; coverage and
  mutants, which need every run to pass, can't run.

Correlation
-----------

``make grade-correlation`` timed every endpoint of this layout in the flow
on its own extraction and compared the worst 100 endpoints of each check by
sign-off's slack (difference = flow - sign-off, ps):

====== ====== ======== ============== ========== ==== ==== ==== ==============
Corner Check  Compared Sign-off worst Flow worst Mean Min  Max  Flow optimistic
====== ====== ======== ============== ========== ==== ==== ==== ==============
SS     setup  100      +3.5           +0.6       -3.0 -6.1 -1.7 0 of 100
SS     hold   100      +7.7           +4.4       -3.1 -4.2 +1.3 3 of 100
FF     setup  100      +84.2          +80.1      -4.3 -4.9 -3.9 0 of 100
FF     hold   100      +2.4           +4.4       +1.5 -0.5 +4.0 85 of 100
====== ====== ======== ============== ========== ==== ==== ==== ==============

The flow reads setup pessimistically at both corners and hold at FF
optimistically, by up to 4.0 ps. Margin is therefore carried on hold at FF
alone: the grade's routed ECO keeps the goal of +5 ps and 4.0 ps more
(9.0 ps), and setup the goal less the least pessimism, 1.7 ps (3 ps).

Trials on the FIFO's input window
---------------------------------

Each trial rebuilt the grade partition from synthesis in a folder of its own
with the pin map and the clock slew step; figures are the flow's at the end
of the routed ECO (sign-off reads setup about 3 ps better and hold up to
4 ps worse):

==================================================== ========== =========
Trial                                                Setup      Hold
==================================================== ========== =========
R19's settings (ECO margins 5 ps setup, 6.5 ps hold) +2.4 ps    +2.0 ps
correlation margins (3 ps setup, 9 ps hold)          -1.4 ps    +2.3 ps
and SLVT delay cells for hold (margin 9 ps)          -0.4 ps    -0.9 ps
and SLVT delay cells for hold (margin 7.5 ps)        0.0 ps     -1.0 ps
==================================================== ========== =========

The margins only move the balance between the two ends of the window, and
SLVT delay cells, which slow 1.65 to 1.76 times from FF to SS against 1.90
to 1.95 times in RVT, did not help: hold repair then made the ``rec_valid``
fanout tree, which feeds 235 of the input registers' enables, fast enough
at FF to miss hold. The FIFO's inputs need a wider window. The spine keeps
about +158 ps on its paths into the partition pins at 909 ps, so the grade
partition now keeps 220 ps from input pin to register (input delays of
659 ps) where release 1.1 kept 200 ps.

Not checked
-----------

The layout of this run is not kept. DRC ran on 36 of 117 windows, as in
every sign-off run; LVS traced metal without device extraction.

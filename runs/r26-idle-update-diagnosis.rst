R26: the idle-update sweep at 0.909 ns, diagnosed
=================================================

Release 1.3's grade levels ended in SIGNOFF OPEN on one run: the
``idle_update`` test (seed 10) of the locked testbench at 0.909 ns decided
23 trials as record first, none on the update's edge and 18 as update first,
and ended "the sweep missed a case" (R19, R22, R25). This run finds why,
before anything changes (the plan's section on release 1.3.1, the design
review's row G-5).

What ran
--------

The unchanged testbench of the grade, ``tb/`` with ``eco/tb.patch`` as
``make eco-sources`` writes it, on the patched RTL, in the simulator, with
``+test=idle_update +seed=10`` at ``+period_ns=0.909`` and at
``+period_ns=1.0``. The runs used a copy of the sources under ``build/``
with logging lines added to the bench, which is not committed. For each of
the 41 trials the copy printed, with clk edges counted from the trial's
start (the falling pclk edge at which the commit's fork begins) and phases
as the fraction of a clk period since the last rising clk edge:

* ``start_phase``: the phase of the trial's start;
* ``request_at`` and ``request_phase``: when, in clk periods from the start,
  and at which phase the APB side raised its update request, on the rising
  pclk edge that completes the commit's write;
* ``request_edge``: the first rising clk edge after that pclk edge;
* ``arrival_edge``: the edge at which the core's synchronized request took
  the update into its pending copy (an internal signal, read only in the
  copy);
* ``record_edge``: the edge at which the trial's first record went in, or
  -1 where it waited for the clear;
* ``fall_edge``: the first edge at which ``tri_ready`` was seen low after
  being high;
* ``outcome``: the bench's decision, 1 record first, 2 on the update's edge,
  3 update first.

Both runs ended as before: at 0.909 ns 23, 0 and 18 with "the sweep missed
a case", at 1.0 ns 21, 1 and 19 with ``BENCH PASS``. Every comparison of
the design with the model passed in both.

Trials around the crossing
--------------------------

At 0.909 ns (the simulator's clk period is 0.910 ns, its half period being
455 ps at the bench's 1 ps precision, so a pclk period is 5.495 clk
periods)::

    offset=19 outcome=1 start_phase=0.500 request_phase=0.731 request_at=19.231 request_edge=20 arrival_edge=22 record_edge=20 fall_edge=45
    offset=20 outcome=1 start_phase=0.302 request_phase=0.533 request_at=19.231 request_edge=20 arrival_edge=22 record_edge=21 fall_edge=46
    offset=21 outcome=1 start_phase=0.599 request_phase=0.830 request_at=19.231 request_edge=20 arrival_edge=22 record_edge=22 fall_edge=47
    offset=22 outcome=1 start_phase=0.896 request_phase=0.126 request_at=19.231 request_edge=21 arrival_edge=23 record_edge=23 fall_edge=48
    offset=23 outcome=3 start_phase=0.192 request_phase=0.423 request_at=19.231 request_edge=20 arrival_edge=22 record_edge=-1 fall_edge=24
    offset=24 outcome=3 start_phase=0.852 request_phase=0.082 request_at=19.231 request_edge=21 arrival_edge=23 record_edge=-1 fall_edge=25

At 1.0 ns::

    offset=19 outcome=1 start_phase=0.740 request_phase=0.240 request_at=17.500 request_edge=19 arrival_edge=21 record_edge=20 fall_edge=45
    offset=20 outcome=1 start_phase=0.740 request_phase=0.240 request_at=17.500 request_edge=19 arrival_edge=21 record_edge=21 fall_edge=46
    offset=21 outcome=2 start_phase=0.740 request_phase=0.240 request_at=17.500 request_edge=19 arrival_edge=21 record_edge=22 fall_edge=23
    offset=22 outcome=3 start_phase=0.740 request_phase=0.240 request_at=17.500 request_edge=19 arrival_edge=21 record_edge=-1 fall_edge=23
    offset=23 outcome=3 start_phase=0.740 request_phase=0.240 request_at=17.500 request_edge=19 arrival_edge=21 record_edge=-1 fall_edge=23

(The copy also printed the phase of the commit's setup edge; it is left
out here and adds nothing to the above.)

What the lines show
-------------------

* The request always rises 17.5 ns after the trial's start, the pclk edge
  on which the commit's write completes. In clk periods that is 17.5 at
  1.0 ns and 19.231 at 0.910 ns.
* At 1.0 ns every trial starts at the same phase (0.740), so the request's
  first clk edge is edge 19 and the arrival edge 21 in all 41 trials.
* At 0.910 ns the start's phase differs from trial to trial (0.06 to 0.98).
  The request's first clk edge is edge 20 in the 31 trials that start below
  phase 0.77 and edge 21 in the 10 that start above it, and the arrival
  moves with it (22 or 23). It changed between 20 of the 40 pairs of
  consecutive trials.
* In all 82 trials the arrival edge is the request's first clk edge plus
  two, the synchronizer's two stages.
* The record goes in on edge offset + 1 (edge 1 or 2 for offset 0, by the
  half of the clk period in which the trial starts). The outcome follows one
  rule in all 82 trials: record first where the record goes in on or before
  the arrival edge, on the update's edge where it goes in on the edge after
  the arrival, and update first where it would go in later (it then waits,
  and ``tri_ready`` falls on the edge two after the arrival). At 1.0 ns the
  one trial on the edge is offset 21 (record on edge 22, arrival 21).
* At 0.910 ns the edge case needs a record on edge 23 with the arrival on
  22, or on edge 24 with the arrival on 23. Offset 22 put the record on
  edge 23, but that trial started at phase 0.896 and its arrival was 23, so
  the record went in with the arrival: record first. Offset 23 would have
  put it on edge 24, but that trial started at phase 0.192 and its arrival
  was 22, so the clear came first: update first. No offset met the edge.

Verdict
-------

The cause is the one that the plan names: the sweep counts clk edges from a
pclk edge whose phase against clk changes between trials, so the update's
arrival moves by an edge between consecutive trials and the one offset on
the update's edge is stepped over. The design is not at fault: no trial at
0.909 ns offered a record on the edge after the arrival, and every trial's
outcome agrees with the rule that the 1.0 ns run shows. The rule above was
checked against every logged trial by a short script beside the copy, also
not committed. The fix is R27's.

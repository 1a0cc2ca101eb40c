R27: the grade's idle-update sweep at four periods and phases
=============================================================

The grade's test patch ``eco/tb_grade.patch`` (commit ``6250bd8``), applied
after ``eco/tb.patch`` to the grade's copy of the bench (``make
grade-sources``), changes the ``idle_update`` sweep that R26 found at fault.
Each record's offset now counts from the first rising ``clk`` edge after the
rising ``pclk`` edge on which the commit's write completes, and the sweep is
repeated in each phase bin that the ratio of the two periods gives. The
verification notes' section on the grade's sweep describes it in full.

What ran
--------

``make grade-sweep`` (``tools/sweep_sim.sh``): the patched RTL with the
grade's bench in the simulator, ``+test=idle_update`` at four settings. Seed
10 is the one in the bench's list of runs; seed 11 starts ``pclk`` 0.29 ns
later against the same ``clk``, which is another phase at 1.0 ns; 0.8 ns is a
third ratio. ``make grade-sweep-bad`` runs the same four on the locked bench
and passes only because its 0.909 ns run fails.

Outcome counts
--------------

Phases are those of the commit's ``pclk`` edge, as a fraction of the ``clk``
period after the last rising ``clk`` edge.

================ ============== ===== =============== ======= ============ ====== ==========
Run              pclk / clk     Bins  Phases          Record  On the       Update Bench
                                                      first   update's     first
                                                              edge
================ ============== ===== =============== ======= ============ ====== ==========
seed 10, 0.909ns 5.4945         2     0.00 to 0.50    21      1            19     BENCH PASS
                                      0.50 to 1.00    5       1            5
seed 10, 1.0 ns  5.0000         1     0.240 (all)     21      1            19     BENCH PASS
seed 11, 1.0 ns  5.0000         1     0.530 (all)     21      1            19     BENCH PASS
seed 10, 0.8 ns  6.2500         4     0.00 to 0.25    21      1            19     BENCH PASS
                                      0.25 to 0.50    5       1            5
                                      0.50 to 0.75    5       1            5
                                      0.75 to 1.00    5       1            5
================ ============== ===== =============== ======= ============ ====== ==========

The first bin of each run sweeps offsets -18 to +22, and each further bin the
eleven offsets from five before to five after the first offset that was not
record first. In every bin of every run the record went in on the update's
edge at offset +3: the reference edge and the synchronizer's two stages bring
the update to the core, and a record offered on the edge after it goes in
with it. Offsets up to +2 are record first and from +4 update first. The
0.909 ns run decides 52 trials and ends at 62.8 us of simulated time, within
the bench's watchdog of 200,000 clock periods (182 us); the 0.8 ns run
decides 74 trials and ends at 79.3 us (watchdog 160 us).

The simulator's ``clk`` period at 0.909 ns is 0.910 ns (R26), so the ratio is
5.4945 rather than 5.5, and the phase of each bin's trials drifts from trial
to trial; each trial aims its commit into its bin and the bench checks where
the edge fell.

At 0.909 ns, the trials around the edge in each bin::

    22108.0 ns idle_update: record 1 edges after the commit's reference (pclk edge at 0.038 of the clk period): record first, update at the tile end
    23213.6 ns idle_update: record 2 edges after the commit's reference (pclk edge at 0.324 of the clk period): record first, update at the tile end
    24441.2 ns idle_update: record 3 edges after the commit's reference (pclk edge at 0.115 of the clk period): record on the update's edge, then the clear
    25667.0 ns idle_update: record 4 edges after the commit's reference (pclk edge at 0.269 of the clk period): update first, record after the clear
    ...
    52142.5 ns idle_update: record 1 edges after the commit's reference (pclk edge at 0.533 of the clk period): record first, update at the tile end
    53248.2 ns idle_update: record 2 edges after the commit's reference (pclk edge at 0.819 of the clk period): record first, update at the tile end
    54475.8 ns idle_update: record 3 edges after the commit's reference (pclk edge at 0.610 of the clk period): record on the update's edge, then the clear
    55701.6 ns idle_update: record 4 edges after the commit's reference (pclk edge at 0.764 of the clk period): update first, record after the clear

The locked bench, run the same way by ``make grade-sweep-bad``, decided 23,
0 and 18 at 0.909 ns and failed ("the sweep missed a case"); at 1.0 ns with
seeds 10 and 11 and at 0.8 ns it passed with 21, 1, 19; 20, 1, 20; and 24,
1, 16.

The sign-off command's bench check runs the same patched bench in Verilator
at 0.909 ns; its ``idle_update`` run in R28 gives the same counts in both
bins and ``BENCH PASS`` (R28's record).

R28: grade partition of release 1.3.1
=====================================

Release 1.3's grade partition (R22's layout, rebuilt unchanged by ``make
grade-partition``) signed off with the grade's bench, ``eco/tb_grade.patch``
(R27). The whole ``signoff/partition_1100mhz.toml`` ran with ``--record`` on
commit ``6250bd8``, and then with ``--release`` and its own ``--out``. The
verdict lines are in ``r28-partition-1100mhz-signoff.txt`` and
``r28-partition-1100mhz-release.txt``; the layout picture is R22's,
``r22-partition-1100mhz-final.png``, since the layout is the same::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS partition_1100mhz: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record

With ``--release`` (commit ``6250bd8``, ``--out
build/signoff/partition_1100mhz-release``)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS partition_1100mhz: 30 passed; not applicable: antenna,
        rebuilt, levels, faults

The four checks that R22 left open now pass. ``signoff/pending`` is empty.

The layout is R22's
-------------------

Every figure of the report equals R22's: setup +6.525 ps at SS, hold
+8.627 ps at FF, 25,952 cells synthesized, 4,870.6 um2 of cells, 239,372 um
of wire, 23.22 mW on the virus run, own drop 0.326% (VDD) and 0.337% (VSS),
clock latency 226.6 ps and skew 20.1 ps; ``--record`` wrote 17 figures to
``runs/signoff.csv`` and none changed. The frozen check again finds ports,
pins, pin order and outline unchanged from release 1.1's partition. No RTL,
constraint, flow script or setting changed since R22.

The bench
---------

All twelve runs pass at 0.909 ns in Verilator. The ``idle_update`` run
(seed 10) reads the ratio as 5.4945, aims at two phase bins and decides 52
trials::

    pclk is 5.4945 clk periods: the sweep aims at 2 phase bins
    phases 0.00 to 0.50 of the clk period: record first 21 times, on the update's edge 1 times, update first 19 times
    phases 0.50 to 1.00 of the clk period: record first 5 times, on the update's edge 1 times, update first 5 times
    record first 26 times, on the update's edge 2 times, update first 24 times
    400 records in 400 cycles after the idle clears
    BENCH PASS

These are the simulator's counts in R27, trial for trial. Gate simulation
passes all twelve runs on the synthesized and on the final netlist, each from
three random starts and from all ones (24 of 24).

Coverage and mutants
--------------------

================================ ===================== =====================
Figure                           R28 (grade, 0.909 ns) partition_eco
                                                       (1.0 ns)
================================ ===================== =====================
lines covered                    100%, 233 of 233      100%, 233 of 233
branches covered                 100%, 69 of 69        100%, 69 of 69
mutants caught (bar 85%)         29 of 30, 96.7%       29 of 30, 96.7%
control mutants caught (bar 70%) 19 of 20, 95%         19 of 20, 95%
================================ ===================== =====================

The partition_eco column comes from ``signoff/partition_eco.toml`` run
with ``--only coverage`` and with ``--only mutants``, each with its own
``--out``, beside this run on the same sources. The draw is the same: it drew the
same 51 mutants (30, 20 and one replaced as proved equivalent) with the same
verdict for each. The runs that first caught a mutant differ, as the two
benches' runs differ in length. The two survivors are release 1.2's:

* ``partition_fifo.sv``: ``write_pointer == POINTER_BITS'(entry)`` stuck at 1
  for entry 2, so that entry is written on every input;
* ``partition.sv``: ``reset_pipe[1]`` stuck at 1 in ``cfg_clear_done``'s
  reset, so the flag is reset by the first reset stage only.

The verification notes explain why neither shows at the ports. No mutant
survives the grade's bench that release 1.2's bench catches, so the grade's
patch needed no further test.

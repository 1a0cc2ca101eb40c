R29: grade top of release 1.3.1
===============================

Release 1.3's grade top (R25's layout, rebuilt unchanged by ``make
grade-resolver`` on R28's partition views) signed off with the grade's
bench, ``eco/tb_grade.patch`` (R27). The whole
``signoff/resolver_1100mhz.toml`` ran with ``--record`` on commit
``4dbe2ab``, and then with ``--release`` and its own ``--out``. The verdict
lines are in ``r29-resolver-1100mhz-signoff.txt`` and
``r29-resolver-1100mhz-release.txt``; the layout picture and the drop maps
are R25's (``r25-resolver-1100mhz-final.png``,
``r25-resolver-1100mhz-ir-vdd.png``, ``r25-resolver-1100mhz-ir-vss.png``),
since the layout is the same::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_1100mhz: 30 passed; not applicable: antenna,
        rebuilt, faults, record

With ``--release`` (commit ``4dbe2ab``, ``--out
build/signoff/resolver_1100mhz-release``)::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS resolver_1100mhz: 31 passed; not applicable: antenna,
        rebuilt, faults

``levels`` passes on R28's report of the partition (SIGNOFF PASS).

The layout is R25's
-------------------

The partition's views were written from the extraction of a parasitics-only
run of R22's layout; R28's whole run extracted the same parasitics (the
three SPEF files differ only in their date line), and ``make
grade-partition-views`` on R28's extraction rewrote the views byte for byte
the same and left the top's stages as they were. Every figure of the report
equals R25's: setup +21.7 ps at SS, hold +5.4 ps at FF, 17,093 cells
synthesized, 4,389.9 um2 of cells, 754,491 um of wire, 208.2 mW on the
virus run, own drop 0.972% on VDD (6.8 mV at ``port_buffer6093``) and
1.022% on VSS (7.15 mV at ``_18496_``), clock latency 487.9 ps, skew
39.4 ps, port registers within 14.6 ps of the mean, clock slew 28.8 ps;
``--record`` wrote 18 figures to ``runs/signoff.csv`` and none changed. The
frozen check again finds ports, pins, pin order and outline unchanged from
release 1.1's top.

The bench
---------

All twelve runs pass at 0.909 ns, the resolver's bench through its own
ports. The ``idle_update`` run gives R28's lines: two phase bins, 21, 1 and
19 in the first and 5, 1 and 5 in the second. Gate simulation passes all
twelve runs on the synthesized and on the final netlist (the partitions as
their own final netlists), each from three random starts and from all ones.

Coverage and mutants
--------------------

================================ ===================== =====================
Figure                           R29 (grade, 0.909 ns) resolver_eco
                                                       (1.0 ns)
================================ ===================== =====================
lines covered                    99.7%, 631 of 633     99.7%, 631 of 633
branches covered                 99.3%, 266 of 268     99.3%, 266 of 268
mutants caught (bar 85%)         27 of 30, 90%         27 of 30, 90%
control mutants caught (bar 70%) 20 of 20, 100%        20 of 20, 100%
================================ ===================== =====================

The resolver_eco column comes from ``signoff/resolver_eco.toml`` run with
``--only coverage`` and with ``--only mutants``, each with its own ``--out``,
beside this run on the same sources. Both drew the same 53 mutants (30, 20
and three replaced as proved equivalent) with the same verdict for each, and
listed the same two places as not covered (``resolver_control.sv`` line
229, the else arm of ``if (credits_full || !credits_loaded)``, where a clear
would wait for credits to return, and line 269, the state machine's
default). No mutant survives the grade's
bench that release 1.2's bench catches.

The three survivors are those that the verification notes explain for the
top's draw of release 1.0: one FIFO entry of ``u_partition2`` written on
every input, ``cfg_clear_done`` of ``u_partition2`` set one cycle into a
clear, and bit 6 of the maximum pixel of ``resolver_axis_span`` stuck at 0.

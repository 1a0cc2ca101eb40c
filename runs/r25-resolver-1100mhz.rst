R25: grade top of release 1.3 with its edge rows spread
=======================================================

The grade top of commit ``79abab1`` on R22's partition views. Its one change
from R24 is that every movable cell within 4.6 um of the core's north or
south edge keeps four free sites at each side from the clock tree on
(``pad_edge_rows`` in the top's back-end helpers, turned on by the grade's
top settings). The whole ``signoff/resolver_1100mhz.toml`` ran with
``--record``; the verdict lines are in ``r25-resolver-1100mhz-signoff.txt``,
the layout picture is ``r25-resolver-1100mhz-final.png`` and the top's own
drop maps are ``r25-resolver-1100mhz-ir-vdd.png`` and
``r25-resolver-1100mhz-ir-vss.png`` (``make grade-ir-maps``)::

    PASS  ir           2 of 2 items passed, 597 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN resolver_1100mhz (not signed off): 25 passed; open: bench,
        coverage, mutants, gatesim, levels; not applicable: antenna,
        rebuilt, faults, record

The drop items read ``0.97157 % (at most 1.1), 6.8 mV at port_buffer6093
(245.241, 208.71)`` on VDD and ``1.022 % (at most 1.1), 7.15 mV at _18496_
(14.958, 0.54)`` on VSS. What stays open is the locked testbench's
``idle_update`` run at 0.909 ns (bench, gate simulation, coverage and
mutants) and ``levels``, because the partition's own run (R22) is OPEN for
the same run.

Cause
-----

R24's drop map and the command's voltage file put the drop in the two
outermost rows of the 4.6 um band between the core's north edge and the
north partitions, and in the south band's bottom row. There the port
buffers of the edge pins (847 ``BUFx2`` in both bands), the repair buffers
on their nets and the pass-through registers were packed into the two rows
nearest the pins, while the ten rows below them held fillers: at 150 to
200 um the VDD rail at y = 208.71 um fed 154 cells drawing 281 uW and the
rails at 207.09 to 208.17 um fed none. Along that rail the drop ran from
4.7 mV at each M7 strap's via stack, about 11 um apart, to 8.4 mV between
them, while the empty rail 0.54 um below read 3.0 mV. The drop was in the
rails and stacks of an overfilled row, not in the straps or the bumps, so a
denser M8 mesh (R23's attempt) could not have cured it.

Fix and effect
--------------

With four free sites at each side of every cell in the band, legalisation
takes part of each row's cells into the next rows. In the north band the
outer VSS rail (208.98 um) now feeds 549 cells at 1,290 uW (R24: 803 cells,
1,665 uW), the next (208.44 um) 448 cells at 939 uW (R24: 221, 643 uW) and
the third (207.90 um) 34 cells at 76 uW; at 150 to 200 um the VDD rail at
208.71 um draws 188 uW (R24: 281 uW). The spread reaches the third row
only; the rows nearer the partitions stay empty, which leaves room for a
wider padding if the drop needs it again.

================================= ================ ================ ================
Figure                            R18 (1.0 GHz)    R24 (1.1 GHz)    R25 (1.1 GHz)
================================= ================ ================ ================
top's own drop, VDD / VSS         0.92% / 0.88%    1.20% / 1.10%    0.97% / 1.02%
setup at SS                       +67.1 ps         +16.6 ps         +21.7 ps
hold at FF (functional / shift)   +5.2 ps          +5.9 / +5.9 ps   +5.4 / +5.4 ps
cells placed, top                 25,102           25,395           25,287
cell area, top                    n/a              4,388.4 um2      4,389.9 um2
whole block virus power           190.2 mW         208.1 mW         208.2 mW
clock latency / skew at the top   471.0 / 36.5 ps  489.1 / 34.0 ps  487.9 / 39.4 ps
port registers' clock, off mean   n/a              13.9 ps          14.6 ps (bar 45.5)
clock pin slew                    n/a              28.9 ps          28.8 ps
================================= ================ ================ ================

Hold at FF is +5.4 ps against the goal of +5 ps, 0.5 ps less than R24's;
the ECO's hold margin (6.5 ps in the flow) was not changed.

Project checks on R22 with R25 (``make grade-signoff-checks``, all pass):
flat setup +12.58 ps at SS and +172.61 ps at FF, flat hold +17.29 ps at SS
and +5.36 ps at FF, insertion 543.5 / 334.8 ps and skew 46.5 / 34.6 ps at
SS / FF; summed drop at 1.25 times the virus power 1.487% (VDD) and 1.619%
(VSS) at a partition cell against 3%, and 1.618% at a partition clock
buffer against 2%; SLVT 10.5% of the partition's cells, 4.6% of the top's
and 10.0% of the block's; scan shift through 6 and 58 chains; the
four-state runs; equivalence of both grade netlists; each SRAM at 1.65 mW.

Not checked
-----------

``--release`` was not run: the run has open items. The drop items were
also read in an ir-only run of the same layout before this one
(``--only ir``, same figures); that run is not recorded.

R44: the grade top signed off on the mended RTL and the 50 um bump array
========================================================================

R43's grade top laid out again on commit ``26abe57``, whose routed ECO also
times the core clock's outputs from a top register at the mean clock
arrival over both levels, with 10 ps more than their budget, because R43's
flat timing across both levels missed setup on a pass-through output (R43's
record). Synthesis and the stages before the ECO gave the same layout as
R43's (the settings file is an input of every stage, so all of them ran
again). The partition views are R28's (R28's layout, signed off again on
this machine). ``signoff/resolver_1100mhz.toml`` ran whole with
``--record``, then with ``--release`` (its own ``--out``). The verdict
lines are in ``r44-resolver-1100mhz-signoff.txt`` and
``r44-resolver-1100mhz-release.txt``, the project's checks in
``r44-resolver-1100mhz-checks.txt`` and the picture is
``r44-resolver-1100mhz-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_1100mhz: 30 passed
    SIGNOFF PASS resolver_1100mhz: 31 passed   (--release, record 20 of 20)

The bench's runs include ``held_commit`` and ``status_reset`` (after
``config`` and ``reset_core``), which pass.

The routed ECO
--------------

The ECO found the top register ``u_output_buffer.gen_entry[5]
.entry_register[172]`` clocked at 476.2 ps at SS, the mean over both
levels, where the constraints' own reference
(``u_spine.gen_column[1].shared_register[162]``) is clocked at 491.5 ps.
With the outputs' added budgets it repaired setup to its 12 ps margin: 174
buffers and 159 resizes for setup, and 93 hold buffers, against 89, 56 and
92 in R43. It then read +14.1 ps with the added budgets, and +19.2 ps of
setup and +8.7 ps of hold on the constraints alone.

Figures
-------

=============================== =============== ===============
Figure                          R43             R44
=============================== =============== ===============
setup at SS, func               +15.6 ps        +15.6 ps
setup at FF, func               +173.9 ps       +168.6 ps
hold at FF, func and shift      +6.0 ps         +6.0 ps
hold at SS, func and shift      +31.6 ps        +31.7 ps
setup at SS, shift              +4,024.8 ps     +4,024.8 ps
cells synthesized, placed       17,442, 24,705  17,442, 24,791
utilization                     77.0%           77.0%
cell area                       4,370.5 um2     4,378.0 um2
wire length                     757,382 um      757,465 um
virus power                     207.85 mW       207.94 mW
own drop, VDD / VSS             0.924% / 1.090% 0.925% / 1.083%
flat setup at SS, hold at FF    -7.91, +6.04 ps +12.58, +6.04 ps
=============================== =============== ===============

The grade's goals are setup +4.5 ps at SS and hold +5 ps at FF, and its
top's drop share is 1.1%. The worst VSS cell is ``rebuffer5232`` at (180.7,
88.6) um, in the spine's south row, 7.58 mV.

Project checks
--------------

``make grade-signoff-checks`` on R28 and R44 passes: scan shift through 6
partition chains and 58 top chains; SLVT 10.5% of the partition's cells,
4.2% of the top's and 9.9% of the block's (limit 32%); equivalence of the
top's netlist to the patched RTL and of the placed partition with scan off;
the four-state reset runs; each SRAM counted at 1.65 mW. Flat timing across
both levels: setup +12.58 ps at SS (register to register, inside the
partitions; the top's outputs and inputs read more) and +150.53 ps at FF,
hold +25.32 ps at SS and +6.04 ps at FF; insertion 574.2 ps at SS (limit
590) and skew 67.0 ps (limit 100). Summed drop at 1.25 times the virus
power: 1.454% at a cell (limit 3%) and 1.454% at a clock buffer (limit 2%)
on VSS, 1.445% and 1.445% on VDD. The top's own drop is 1.083% on VSS
against its 1.1% share, the partition's 0.337% against 1.3%, its clock
buffers 0.336% against 0.5%.

R49: the grade top signed off with its side pins on the die edge and padded spine rows
======================================================================================

R47's grade top laid out again on commit ``5054b9b``, which takes both rows
on the spine's outer rails into the padded band (1.4 um) and keeps 10 sites
free at each side of their cells (R47's record gives the cause). The
settings file is an input of every stage, so all of them ran again. The
partition views are R28's (R28's layout, signed off again on this
machine). Before the whole run, ``signoff run signoff/resolver_1100mhz.toml
--only power,ir,slack`` on this layout read the top's own drop at 0.953% on
VSS and 0.948% on VDD. ``signoff/resolver_1100mhz.toml`` then ran whole with
``--record``, then with ``--release`` (its own ``--out``). The verdict lines
are in ``r49-resolver-1100mhz-signoff.txt`` and
``r49-resolver-1100mhz-release.txt``, the project's checks in
``r49-resolver-1100mhz-checks.txt`` and the picture is
``r49-resolver-1100mhz-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_1100mhz: 30 passed
    SIGNOFF PASS resolver_1100mhz: 31 passed   (--release, record 20 of 20)

The bench's runs include ``held_commit`` and ``status_reset`` (after
``config`` and ``reset_core``), which pass. ``make handoff-grade
HANDOFF_RUN_PARTITION=R28 HANDOFF_RUN_RESOLVER=R49`` wrote 28 views at
commit ``4255a06``.

The layout
----------

The stages padded 912 cells of the spine's outer rows by 10 sites at the
routed ECO (1,110 at global route) beside 1,508 of the edge rows by 4. The
routed ECO timed the outputs from ``u_passthrough.south_data[408]``, at the
mean clock arrival over both levels (469.0 ps at SS), with the constraints'
own reference clocked at 481.0 ps, and read +13.5 ps of setup with those
budgets and +8.6 ps of hold, with 0 markers left. The drop's worst cells
are now away from the spine: VSS at ``_18777_`` (523.1, 1.1) um in the
south edge row, 6.67 mV, and VDD at ``hold8812`` (202.0, 208.7) um in the
north edge row, 6.63 mV.

Figures
-------

=============================== =============== =============== ===============
Figure                          R44             R47             R49
=============================== =============== =============== ===============
setup at SS, func               +15.6 ps        +9.1 ps         +10.5 ps
setup at FF, func               +168.6 ps       +171.1 ps       +171.4 ps
hold at FF, func and shift      +6.0 ps         +7.5 ps         +5.9 ps
hold at SS, func and shift      +31.7 ps        +15.1 ps        +13.6 ps
setup at SS, shift              +4,024.8 ps     +4,036.0 ps     +3,986.5 ps
cells synthesized, placed       17,442, 24,791  17,442, 24,933  17,442, 25,217
utilization                     77.0%           77.0%           77.0%
cell area                       4,378.0 um2     4,399.2 um2     4,433.1 um2
wire length                     757,465 um      757,126 um      759,395 um
virus power                     207.94 mW       208.13 mW       208.93 mW
own drop, VDD / VSS             0.925% / 1.083% 0.985% / 1.165% 0.948% / 0.953%
clock skew                      n/a             59.5 ps         56.7 ps
=============================== =============== =============== ===============

The grade's goals are setup +4.5 ps at SS and hold +5 ps at FF, and its
top's drop share is 1.1%. Hold at FF, +5.9 ps, is the grade top's thinnest
timing margin. Coverage is 99.7% of lines (633 of 635) and 99.3% of
branches (267 of 269); mutants 27 of 30 and 20 of 20 caught.

Project checks
--------------

``make grade-signoff-checks`` on R28 and R49 passes: scan shift through 6
partition chains and 58 top chains; SLVT 10.5% of the partition's cells,
6.0% of the top's and 10.1% of the block's (limit 32%); equivalence of the
top's netlist to the patched RTL and of the placed partition with scan off;
the four-state reset runs; each SRAM counted at 1.65 mW. Flat timing across
both levels: setup +12.58 ps at SS (register to register) and +164.74 ps at
FF, hold +13.64 ps at SS and +5.86 ps at FF; insertion 558.9 ps at SS
(limit 590) and skew 56.6 ps (limit 100). Summed drop at 1.25 times the
virus power: 1.456% at a cell (limit 3%) and 1.456% at a clock buffer
(limit 2%) on VDD, 1.454% and 1.453% on VSS. The top's own drop is 0.953% on
VSS against its 1.1% share, the partition's 0.337% against 1.3%, its clock
buffers 0.336% against 0.5%.

R43: the grade top on the mended RTL and the 50 um bump array, signed off, failing the flat timing
==================================================================================================

R41's grade top (synthesis of the mended top RTL, commit ``509eeb7``, the
bumps on one 50 um array, fine M9, padded spine rows) with its routed ECO
run again on commit ``e924b40``, against R28's partition views (R28's
layout, signed off again on this machine). ``signoff/resolver_1100mhz.toml``
ran whole with ``--record``, then with ``--release`` (its own ``--out``).
The verdict lines are in ``r43-resolver-1100mhz-signoff.txt`` and
``r43-resolver-1100mhz-release.txt``, the project's checks in
``r43-resolver-1100mhz-checks.txt`` and the picture is
``r43-resolver-1100mhz-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_1100mhz: 30 passed
    SIGNOFF PASS resolver_1100mhz: 31 passed   (--release, record 20 of 20)

The bench's runs include ``held_commit`` and ``status_reset`` (after
``config`` and ``reset_core``), which pass. The project's checks on this
pair (``make grade-signoff-checks``) passed scan shift, the Vt share,
equivalence and the four-state runs, and failed the flat timing across both
levels: setup -7.91 ps at SS on ``l2_south_data[101]``, where the top's
sign-off read +52.7 ps on that output. R44 lays the top out again for it;
this layout is not released.

The routed ECO's setup margin
-----------------------------

R41's last layout read +4.2 ps of setup at SS in sign-off against the
grade's +4.5 ps goal, on ``l2_north_sideband[0]`` into
``u_passthrough.sideband_stage[0]``, where the flow read +11.1 ps on the
same path. The data path was the same in both timers (221.1 ps from the
port to the register's D pin); the difference lay in the clock. The input
budget counts from the mean clock arrival: the flow's reference register
was clocked at 524.1 ps, the sign-off's at 535.3 ps, because the sign-off
takes the mean over both levels' registers, and the capture register's
clock came 5.1 ps later in sign-off, with 0.9 ps more setup time at the
register. Together the path lost 6.9 ps.

Commit ``e924b40`` repairs the grade's setup to 12 ps at the routed ECO,
and keeps that margin through the ECO's hold repair in both modes, whose
own bound is a setup slack of 0. The ECO inserted 89 buffers and resized
56 cells for setup and inserted 92 hold buffers; the flow then read setup
+13.0 ps and hold +8.7 ps. The other tops set no such margin; their ECO
stages ran again on the new script and gave the same DEF and GDS byte for
byte.

Figures
-------

=============================== =============== =============== ===============
Figure                          R29 (1.3.1)     R41, last       R43
=============================== =============== =============== ===============
setup at SS, func               +21.7 ps        +4.2 ps         +15.6 ps
setup at FF, func               n/a             n/a             +173.9 ps
hold at FF, func and shift      +5.4 ps         +6.0 ps         +6.0 ps
hold at SS, func and shift      n/a             n/a             +31.6 ps
setup at SS, shift              n/a             n/a             +4,024.8 ps
cells synthesized, placed       17,093, n/a     n/a             17,442, 24,705
utilization                     n/a             n/a             77.0%
cell area                       4,389.9 um2     n/a             4,370.5 um2
wire length                     754,491 um      n/a             757,382 um
virus power                     208.16 mW       207.7 mW        207.85 mW
own drop, VDD / VSS             n/a / 1.02%     n/a / 1.090%    0.924% / 1.090%
=============================== =============== =============== ===============

R29's column is what runs/signoff.csv held for this configuration before
the run, and its drop as its record gives it; R41's holds the figures of
its last ``--only`` run. The grade's goals are setup +4.5 ps at SS and hold
+5 ps at FF, and its top's drop share is 1.1%. The worst VSS cell is
``rebuffer5232`` at (180.7, 88.6) um, in the spine's south row, 7.63 mV.

Flat timing
-----------

The flat timing links both levels' netlists, reads both sign-off
extractions and times the top's constraints with every partition register
in view, so the port budgets count from a register at the mean over all
57,768 sinks: at SS its early arrival was 456.8 ps in ``u_partition2``,
where the top's own sign-off counts from a top register. The failing output
launched at 533.8 ps from ``u_passthrough.south_data[101]`` (a register
clocked 43 ps after that mean), took 277 ps to the port and missed its
550 ps budget outside the block by 7.9 ps. The grade's outputs have 91 ps
less inside than the 1.0 GHz design's, at the same budgets. The same check
on the flow's own extraction of this layout read +2.4 ps at worst, so the
sign-off's extraction reads these outputs about 10 ps slower than the
flow's. The fix (R44) times the outputs at the
routed ECO from a top register at the mean over both levels as well, with
10 ps more than their budget.

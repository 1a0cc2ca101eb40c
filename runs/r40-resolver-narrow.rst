R40: the narrow derivative's top on the mended RTL and the 50 um bump array
===========================================================================

Release 1.4's top laid out again from synthesis of the mended top RTL
(commit ``509eeb7``) with the bumps on one 50 um array, against R36's
partition views (R36's layout, signed off again here). Its west and east
pins are placed from release 1.4's map (``flow/resolver/side_pins_narrow.tcl``,
written from the pin stage of R38's layout), so its pin table equals
R38's. ``signoff/resolver_narrow.toml`` ran whole with ``--record``, then with
``--release`` (its own ``--out``); the verdict lines are in
``r40-resolver-narrow-signoff.txt`` and ``r40-resolver-narrow-release.txt``
and the picture is ``r40-resolver-narrow-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_narrow: 29 passed
    SIGNOFF PASS resolver_narrow: 30 passed   (--release, record 20 of 20)

The bench's runs include ``held_commit`` and ``status_reset``, which pass.

Bumps and grid
--------------

The array has 9 columns and 5 rows on the 441.072 x 246.240 um die, 23 VDD
and 22 VSS bumps, where release 1.4 had 45 and 45 on two offset grids.
With the partitions counted with their own runs' power, the drop check
read:

=================================== ================== ================== ================
Top grid                            VDD                VSS                Run
=================================== ================== ================== ================
two offset grids (release 1.4)      0.931%             0.906%             R38
50 um array, M8 narrow, M9 groups   1.089% at          1.042% at          ``--only
                                    (331.1, 208.2)     (15.4, 106.9)      power,ir``
50 um array, M8 and M9 narrow       0.976% at          0.897%             R40
                                    (331.1, 208.2)
=================================== ================== ================== ================

M9 is laid like M8 for the derivative (``m9_fine`` in its settings), 0.48
um straps of both supplies in turn on a 1.08 um pair pitch, 44% of the
layer for each supply. The drop check then solves about 1.2 million
resistors and took 2,492 s of the run's time (about 5 minutes with the M9
groups). VDD stays worst at a north edge row's port buffer, as in R38.

Figures
-------

=============================== =============== ===============
Figure                          R38 (1.4)       R40
=============================== =============== ===============
setup at SS, func               +39.9 ps        +45.6 ps
setup at FF, func               +241.7 ps       +238.1 ps
hold at FF, func; shift         +5.4 ps         +7.6; +6.6 ps
hold at SS, func and shift      +29.7; +27.6 ps +28.4 ps
setup at SS, shift              +4,006.6 ps     +3,905.3 ps
cells synthesized, placed       17,057, 24,568  17,388, 24,518
utilization                     78.8%           78.8%
cell area                       4,337.8 um2     4,370.7 um2
wire length                     779,320 um      782,342 um
virus power                     187.14 mW       187.69 mW
own drop, VDD and VSS           0.931%, 0.906%  0.976%, 0.897%
clock skew                      51.0 ps         51.4 ps
mean arrival at top registers,  472.0, 279.2 ps 446.2, 272.3 ps
SS and FF
=============================== =============== ===============

Coverage is 99.7% of lines (633 of 635) and 99.3% of branches (267 of
269), and mutants 27 of 30 and 20 of 20 caught, the same three survivors
as R38's.

Project checks on R36 and R40 (``make narrow-signoff-checks``)
--------------------------------------------------------------

All passed: scan shift through 6 and 58 chains, the Vt share (SLVT 0.0%),
equivalence of both derivative netlists with the patched RTL, the
four-state runs, flat timing, the drop check, SRAM power, the drop maps and
the clock trunk (nine repeaters along the spine, one tap per column five
repeaters from the port feeding only that column's two partition clock
pins, as in R38).

=============================== ================ ================
Flat timing, R36 with R40       SS               FF
=============================== ================ ================
setup                           +16.49 ps        +212.16 ps
hold                            +17.21 ps        +5.71 ps
insertion                       508.6 ps         314.7 ps
skew                            57.8 ps          43.0 ps
=============================== ================ ================

====================================== ========== ================
Drop, worse rail                       Limit      R40 with R36
====================================== ========== ================
top's own                              1.0%       0.976% VDD
partition's own                        1.4%       0.363% VDD
partition's clock buffers, own         0.6%       0.338% VDD
summed x 1.25 at a partition cell      3.0%       1.249% VDD
summed x 1.25 at a clock buffer        2.0%       1.218% VDD
====================================== ========== ================

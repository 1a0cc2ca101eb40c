R47: the grade top with its side pins on the die edge fails its drop share
==========================================================================

R44's grade top laid out again on commit ``59457ce`` (the side pins on the
die edge; the grade's routed ECO and margins as in R44), against R28's
partition views. ``signoff/resolver_1100mhz.toml`` ran whole with
``--record`` and ended in SIGNOFF FAIL on its drop check alone; the
verdict lines are in ``r47-resolver-1100mhz-signoff.txt``::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.1654 % (at most 1.1), 8.16 mV at _18949_ (169.614, 88.56)
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL resolver_1100mhz (not signed off): 29 passed; failed: ir

The run's figures were written to runs/signoff.csv by ``--record`` and
taken out again; they are not the grade's record. Its layout was replaced
in the build folder by R49's; a clean clone of commit ``2e53522``, which
holds this layout's flow, laid it out again with ``make grade-resolver``
(after its partition's views, made from an extraction that ``signoff run
signoff/partition_1100mhz.toml --only parasitics`` wrote in the clone, the
same as the signed-off run's but for its date line),
and its DEF, GDS and netlist have the checksums that the run recorded. The
picture ``r47-resolver-1100mhz-final.png`` is that clone's.

Figures
-------

=============================== =============== ===============
Figure                          R44             R47
=============================== =============== ===============
setup at SS, func               +15.6 ps        +9.1 ps
hold at FF, func and shift      +6.0 ps         +7.5 ps
cells placed                    24,791          24,933
virus power                     207.94 mW       208.13 mW
own drop, VDD / VSS             0.925% / 1.083% 0.985% / 1.165%
=============================== =============== ===============

Cause
-----

The sign-off's VSS voltages and the power of each instance, read from the
run's own files, put the peak on the VSS rail at y = 88.56 um, the rail
that the two lowest rows of the spine share, just above the halo of the
south partitions. Along that rail from x = 150 to 195 um its cells drew
0.221 mW; the rails above drew 0.041, 0.029 and 0.014 mW over the same
length, and their cells read 5.58, 3.39 and 3.22 mV at worst against the
rail's 8.16 mV. Of that 0.221 mW, 31 inverters driving ``l2_south_data``
bits (``_18937_`` to ``_18967_``, INVx2 and INVx3, 6.1 uW each) lay along
32 um of the two rows. The grid is the same at every rail there: 19 M2 to
M3 cuts and 8 M4 to M5 cuts on each rail from x = 150 to 195 um. R44's
peak was in the same row at (180.7, 88.6) um, 7.58 mV.

The spine's band of 1.1 um (commit ``36bc496``) padded only the lower of
the two rows on that rail, and at 4 sites the cells there still fitted (65
cells of 34 um in the 80 um of the two rows from x = 150 to 190 um), so
legalisation moved none of them up. Commit ``5054b9b`` takes both rows into
the band (1.4 um) and pads their cells by 10 sites at each side, so that
they need some 104 um there; R49 is the grade top laid out with it.

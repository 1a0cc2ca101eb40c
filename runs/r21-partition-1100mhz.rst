R21: grade partition with the ECO's slew bound
==============================================

The grade partition of commit ``8ef8f00``: R20's settings, with the routed
ECO bounding every net's slew at 300 ps in up to six repair rounds. The
whole ``signoff/partition_1100mhz.toml`` ran with ``--record``; the verdict
lines are in ``r21-partition-1100mhz-signoff.txt``::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst rebuffer2736/A 0.3255 ns (at most 0.32)
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL partition_1100mhz (not signed off): 24 passed; failed: electrical;
        open: bench, coverage, mutants, gatesim

Setup at SS +6.5 ps and hold at FF +8.6 ps met their goals, with 29,321
cells placed, 4,869.9 um2 of cells, 23.22 mW on the virus run and a clock
pin slew of 52.2 ps. The same 11 pins failed as in R20, at the same slew:
the bound did not reach them. They are the inputs of a tree of inverters
behind ``scan_en``, which functional timing holds at 0, so the flow read
no slew on those nets at all (18.8 ps on the INVx1 that drives ten INVx3
inputs over 21 fF), while sign-off holds the slew limit on every net. The
grade's routed ECO now repairs slew, capacitance and fanout once more with
``scan_en`` and ``scan_mode`` free, as the top's stages already do on its
mode ports' nets.

This layout is not kept, and no picture of it was drawn. Its figures in
``runs/signoff.csv`` are replaced by the next run's.

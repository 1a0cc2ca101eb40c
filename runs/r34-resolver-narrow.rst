R34: first sign-off of the derivative's top
===========================================

The derivative's top (die 441.072 x 246.240 um, spine 35.1 um, side pins
placed afresh within the spine, ten M7 strap pairs a column step, edge rows
padded) built against R33's partition views made from R33's sign-off
extraction, and signed off whole with ``signoff/resolver_narrow.toml`` and
``--record``, fed at the derivative's own bump points
(``signoff/resolver_narrow.sources.toml``, 45 VDD and 45 VSS bumps). Every
check passes except one goal. The verdict lines are in
``r34-resolver-narrow-signoff.txt``, the picture is
``r34-resolver-narrow-final.png``::

    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  goals        3 of 4 items passed
            fail hold_slack_ns: 0.004749 (at least 0.005)
    SIGNOFF FAIL resolver_narrow (not signed off): 28 passed; failed: goals

========================== =============== ===============
Figure                     R30 (1.2.2)     R34
========================== =============== ===============
setup, worst mode          +67.1 ps        +29.4 ps
hold, worst mode           +5.2 ps         +4.7 ps
die area                   111,240 um2     108,610 um2
cells synthesized          17,057          17,057
cell area                  4,392.6 um2     4,323 um2
wire length                748,420 um      774,680 um
virus power                190.15 mW       187.87 mW
========================== =============== ===============

The flow read the top's hold at +6.8 ps after its routed ECO (margin
6.5 ps), so sign-off read it 2.1 ps worse, against 1.1 ps in R17. The
command wrote this run's figures to ``runs/signoff.csv`` with ``--record``
although the run failed; they are R34's. The miss is listed in
``signoff/pending``. Flat timing, the summed drop and the other project
checks have not been run on this pair of runs.

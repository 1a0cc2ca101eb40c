R20: grade partition with release 1.1's pins and a 220 ps input window
======================================================================

The grade partition of commit ``185efb7``: release 1.1's pin map, the clock
pin slew step of the routed ECO, the partition's 220 ps window from input pin
to register, and the ECO margins of R19's correlation (9 ps of hold, 3 ps
of setup). The whole ``signoff/partition_1100mhz.toml`` ran with
``--record``. The verdict lines are in ``r20-partition-1100mhz-signoff.txt``.
No layout picture is kept: the next build replaced the layout before it was
drawn::

    PASS  frozen       4 of 4 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst rebuffer2736/A 0.3255 ns (at most 0.32)
    SIGNOFF FAIL partition_1100mhz (not signed off): 24 passed; failed: electrical;
        open: bench, coverage, mutants, gatesim

A trial of the same settings with release 1.1's ECO margins (5 ps setup,
6.5 ps hold) ended the flow at +6.8 and +7.0 ps, against this layout's +3.9
and +9.0 ps; sign-off reads hold at FF up to 4 ps under the flow (R19), so
the correlation's margins were kept.

========================== =============== =============== ===============
Figure                     R16 (1.0 GHz)   R19             R20
========================== =============== =============== ===============
setup at SS                +6.5 ps         +3.5 ps         +6.7 ps
hold at FF                 +6.4 ps         +2.4 ps         +7.9 ps
pins, outline kept         yes (frozen)    588 pins moved  yes (frozen)
clock pin slew             55.1 ps         67.4 ps         39.9 ps
cells synthesized / placed 26,450 / 30,239 26,123 / 29,985 25,952 / 29,306
cell area, utilization     4,968.3 um2,    4,921.0 um2,    4,868.8 um2,
                           62.4%           61.9%           61.4%
virus power / leakage      21.26 /         23.69 /         23.19 /
                           0.020 mW        0.062 mW        0.057 mW
own drop                   0.347%          0.460%          0.336%
clock latency / skew       219.3 / 19.9 ps 249.6 / 20.4 ps 226.6 / 20.0 ps
========================== =============== =============== ===============

Bank loops, worst slack to each bank's 64 forward register inputs, from this
run's sign-off timing tables:

==== ============ ============ ===========
Bank Setup at SS  Setup at FF  Hold at FF
==== ============ ============ ===========
0    +110.7 ps    +332.2 ps    +33.9 ps
1    +105.0 ps    +325.4 ps    +37.8 ps
2    +106.9 ps    +340.8 ps    +43.9 ps
3    +121.7 ps    +342.2 ps    +39.6 ps
==== ============ ============ ===========

At 909 ps the loops keep more than R16's at 1,000 ps (+45.2 to +55.6 ps),
because synthesis built the 64-bit minimum anew at this period, SLVT where
it helped, instead of R16's patch beside release 1.1's compare. On this
layout the flow's split of each worst loop path (``make grade-loops
LOOP_STAGE=final``) gives 450 to 464 ps in cells and 25 to 34 ps in wires
after the SRAM's read (the 255 ps of that column there hold the read and the
SRAM clock's late arrival over its mean). No restructure of the compare was
needed.

The slew failure: the flow read every net within the libraries' 320 ps on
its own extraction, while sign-off read 11 pins of one fanout tree up to
325.5 ps. The routed ECO of the grade now bounds every net's slew at 300 ps
(``eco_max_transition``), so that its repair rounds go on until sign-off's
reading has room. With that bound the third repair round took a lane's
setup to -4.4 ps and the ECO, which stopped after three rounds, left it
there; the grade's ECO may now take six rounds, and the fourth ended at the
same margins as R20's layout (flow +3.9 and +9.0 ps).

Not checked
-----------

This layout is not kept. Its figures were written to ``runs/signoff.csv`` by
``--record`` and are replaced by R21's.

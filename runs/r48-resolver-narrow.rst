R48: the narrow derivative's top with its side pins on the die edge
===================================================================

R40's top laid out again on commit ``59457ce``: the pin stage moves the 133
east M6 pin shapes that release 1.4's pin map had placed 1 nm beyond the
die back onto the edge and checks every signal pin with no tolerance. The
move changes the placement, so every stage from the pins on ran again. The
partition views are R36's (R36's layout, signed off again on this machine).
``signoff/resolver_narrow.toml`` ran whole with ``--record``, then with
``--release`` (its own ``--out``). The verdict lines are in
``r48-resolver-narrow-signoff.txt`` and ``r48-resolver-narrow-release.txt``,
the project's checks in ``r48-resolver-narrow-checks.txt`` and the picture
is ``r48-resolver-narrow-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_narrow: 29 passed
    SIGNOFF PASS resolver_narrow: 30 passed   (--release, record 20 of 20)

The pin stage's log: ``133 mapped pin shapes moved 1 nm back onto the die
edge`` and ``every signal pin lies on its die edge``. The routed ECO read
hold -0.4 ps before its repair and +9.7 ps after it, with 0 markers left.
The bench's runs include ``held_commit`` and ``status_reset``, which pass.
``make handoff-narrow HANDOFF_RUN_PARTITION=R36 HANDOFF_RUN_RESOLVER=R48``
wrote 28 views at commit ``57a8f82``.

Figures
-------

=============================== =============== ===============
Figure                          R40             R48
=============================== =============== ===============
setup at SS, func               +45.6 ps        +45.5 ps
setup at FF, func               +238.1 ps       +235.3 ps
hold at FF, func and shift      +6.6 ps         +7.2 ps
hold at SS, func and shift      +28.4 ps        +26.9 ps
setup at SS, shift              +3,905.3 ps     +3,900.8 ps
cells synthesized, placed       17,388, 24,518  17,388, 24,774
utilization                     78.8%           78.8%
cell area                       4,370.7 um2     4,385.6 um2
wire length                     782,342 um      780,917 um
virus power                     187.69 mW       187.47 mW
own drop, VDD and VSS           0.976%, 0.897%  0.962%, 0.996%
clock skew                      51.4 ps         44.4 ps
mean arrival at top registers,  446.2, 272.3 ps 446.8, 268.1 ps
SS and FF
=============================== =============== ===============

The top's own drop on VSS, 0.996% against its 1.0% share, is the thinnest
margin of the derivative: the worst cell is ``u_passthrough.south_data[481]``
at (400.5, 107.5) um, in the spine's south row. VDD's worst is
``u_passthrough.south_data[492]`` at (409.7, 107.2) um, 0.962%; R40's VDD
worst was at a north edge row's port buffer. Coverage is 99.7% of lines
(633 of 635) and 99.3% of branches (267 of 269); mutants 27 of 30 and 20 of
20 caught, as in R40.

Project checks on R36 and R48 (``make narrow-signoff-checks``)
--------------------------------------------------------------

All passed: scan shift through 6 and 58 chains, the Vt share (SLVT 0.0%),
equivalence of both derivative netlists with the patched RTL, the
four-state runs, flat timing, the drop check, SRAM power, the drop maps and
the clock trunk (nine repeaters along the spine from y 121.2 to 124.7 um,
one tap per column five repeaters from the port feeding only that column's
two partition clock pins, as in R40).

=============================== ================ ================
Flat timing, R36 with R48       SS               FF
=============================== ================ ================
setup                           +16.77 ps        +212.06 ps
hold                            +24.05 ps        +5.71 ps
insertion                       503.7 ps         308.0 ps
skew                            44.5 ps          35.9 ps
=============================== ================ ================

====================================== ========== ================
Drop, worse rail                       Limit      R48 with R36
====================================== ========== ================
top's own                              1.0%       0.996% VSS
partition's own                        1.4%       0.363% VDD
partition's clock buffers, own         0.6%       0.338% VDD
summed x 1.25 at a partition cell      3.0%       1.248% VDD
summed x 1.25 at a clock buffer        2.0%       1.217% VDD
====================================== ========== ================

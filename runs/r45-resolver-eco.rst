R45: the 1.0 GHz top with its side pins on the die edge
=======================================================

R39's top laid out again on commit ``59457ce``: the pin stage moves the
136 east M6 pin shapes that the pin map had placed 1 nm beyond the die back
onto the edge and checks every signal pin with no tolerance, and the routed
ECO keeps 9.5 ps of hold (6.5 ps in R39). The move changes the placement,
so every stage from the pins on ran again. The partition views are the ECO
partition's (R16's layout, signed off again on this machine). The ECO top's
own stage found no change needed (``eco: the views need no change of the
top``). ``signoff/resolver_eco.toml`` ran whole with ``--record``, then with
``--release`` (its own ``--out``). The verdict lines are in
``r45-resolver-eco-signoff.txt`` and ``r45-resolver-eco-release.txt``, the
project's checks in ``r45-resolver-eco-checks.txt`` and the picture is
``r45-resolver-eco-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS resolver_eco: 30 passed
    SIGNOFF PASS resolver_eco: 31 passed   (--release, record 20 of 20)

An earlier whole run of this layout ended SIGNOFF FAIL on its frozen check
alone (29 passed): the frozen check's reference, ``build/eco/resolver/
start.odb``, was still made from the layout before the fix, because the top
had been rebuilt with ``make eco-resolver eco-resolver-gds``, which does not
remake it (``make eco`` does). The reference was remade from the new top
and the run's figures were not kept.

``make handoff-eco HANDOFF_RUN_PARTITION=R16 HANDOFF_RUN_RESOLVER=R45``
wrote 28 views at commit ``76a08db``.

The pin stage's log: ``136 mapped pin shapes moved 1 nm back onto the die
edge`` and ``every signal pin lies on its die edge``; 407 side pins on the
west edge and 316 on the east. The routed ECO read hold -9.8 ps before its
repair and +9.7 ps after it, with 0 markers left.

Figures
-------

=============================== =============== ===============
Figure                          R39             R45
=============================== =============== ===============
setup at SS, func               +22.1 ps        +52.4 ps
setup at FF, func               +237.2 ps       +256.0 ps
hold at FF, func and shift      +5.6 ps         +7.0 ps
hold at SS, func and shift      +12.9 ps        +31.5 ps
setup at SS, shift              +4,045.5 ps     +3,989.6 ps
cells synthesized, placed       17,388, 25,377  17,388, 25,508
utilization                     77.1%           77.1%
cell area                       4,451.5 um2     4,453.7 um2
wire length                     762,942 um      755,515 um
virus power                     190.59 mW       190.34 mW
own drop, VDD and VSS           0.919%, 0.952%  0.928%, 0.992%
clock skew                      49.4 ps         40.8 ps
=============================== =============== ===============

The top's own drop on VSS, 0.992% against its 1.0% share, is the thinnest
margin of the block: the worst cell is ``rebuffer5300`` at (191.4, 88.6) um,
in the spine's south row above ``u_partition5``, where R39's was at (191.9,
88.6) um, 0.952%. The placement around it changed with the pins; the grid
and the bumps did not. Coverage is 99.7% of lines (633 of 635) and 99.3% of
branches (267 of 269); mutants 27 of 30 and 20 of 20 caught, as in R39.

Project checks on R16 and R45 (``make eco-signoff-checks``)
-----------------------------------------------------------

All passed: scan shift through 6 and 58 chains, four-state runs, the Vt
share (SLVT 0.2% in the block), equivalence of the ECO partition with scan
off, the latency check (-0.9 ps at SS, -0.2 ps at FF), the kept top, flat
timing, the drop check, SRAM power and the drop maps.

=============================== ================ ================
Flat timing, R16 with R45       SS               FF
=============================== ================ ================
setup                           +24.17 ps        +238.95 ps
hold                            +26.44 ps        +5.54 ps
insertion                       528.9 ps         332.4 ps
skew                            40.9 ps          34.4 ps
=============================== ================ ================

====================================== ========== ================
Drop, worse rail                       Limit      R45 with R16
====================================== ========== ================
top's own                              1.0%       0.992% VSS
summed x 1.25 at a partition cell      3.0%       1.480% VSS
summed x 1.25 at a clock buffer        2.0%       1.480% VSS
====================================== ========== ================

Both flat worst slacks are register to register; the check's log names
their groups, not their paths. Between the top and the partitions it reads
+191.81 ps of setup at SS and +13.50 ps of hold at FF.

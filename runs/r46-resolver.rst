R46: release 1.1's configuration with the top's side pins on the die edge
=========================================================================

Release 1.1's own top configuration, ``signoff/resolver.toml``: the top of
R45 (commit ``59457ce``, the side pins on the die edge and 9.5 ps of hold
kept at the routed ECO) timed against release 1.1's partition (R14's
layout, signed off again on this machine). ``signoff/resolver.toml`` ran
whole with ``--record``, then with ``--release`` (its own ``--out``). The
verdict lines are in ``r46-resolver-signoff.txt`` and
``r46-resolver-release.txt``, the project's checks in
``r46-resolver-checks.txt`` and the picture is ``r46-resolver-final.png``::

    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS resolver: 29 passed
    SIGNOFF PASS resolver: 30 passed   (--release, record 20 of 20)

The configuration's bench is release 1.1's (``design.json``), whose files
stay as released, so its runs do not include ``held_commit`` and
``status_reset``; those run in the benches of ``resolver_eco``,
``resolver_1100mhz`` and ``resolver_narrow``.

Figures
-------

=============================== =============== ===============
Figure                          R42             R46
=============================== =============== ===============
setup at SS, func               +22.1 ps        +52.4 ps
setup at FF, func               +237.2 ps       +256.0 ps
hold at FF, func and shift      +5.6 ps         +7.0 ps
hold at SS, func and shift      +12.9 ps        +31.5 ps
setup at SS, shift              +4,045.5 ps     +3,989.6 ps
cells synthesized, placed       17,388, 25,377  17,388, 25,508
cell area                       4,451.5 um2     4,453.7 um2
wire length                     762,942 um      755,515 um
virus power                     187.99 mW       187.74 mW
own drop, VDD and VSS           0.916%, 0.948%  0.925%, 0.988%
=============================== =============== ===============

The top's drop is at most 1.0%; both rails meet it, the worst VSS cell
``rebuffer5300`` at (191.4, 88.6) um in the spine's south row, as in R45.
Coverage is 99.7% of lines and 99.3% of branches; mutants 27 of 30 and 20
of 20 caught.

Project checks
--------------

``make signoff-checks`` on this run and the partition's: scan shift through
6 partition chains and 58 top chains pass; SLVT 0.0% of the block's cells;
four-state reset runs pass (five seeds); each SRAM counts 1.5 mW. Flat
timing across both levels: setup +24.14 ps at SS and +233.22 ps at FF, hold
+27.31 ps at SS and +5.54 ps at FF; insertion 527.7 ps at SS (limit 590) and
skew 40.9 ps (limit 100). Summed drop at 1.25 times the virus power: 1.444%
at a cell (limit 3%) and 1.414% at a clock buffer (limit 2%) on VDD, 1.403%
and 1.403% on VSS.

R42: release 1.1's configuration on the mended top and the 50 um bump array
===========================================================================

Release 1.1's own top configuration, ``signoff/resolver.toml``: the top of
R39 (synthesis of the mended top RTL, commit ``509eeb7``, with the bumps on
one 50 um array) timed against release 1.1's partition (R14's layout,
signed off again on this machine). Commit ``e924b40`` changed the routed
ECO script of every top; the ECO stage of this top ran again on it and gave
the same DEF and GDS byte for byte, as it did for the ECO's and the
derivative's tops. ``signoff/resolver.toml`` ran whole with ``--record``, then with
``--release`` (its own ``--out``); the verdict lines are in
``r42-resolver-signoff.txt`` and ``r42-resolver-release.txt``, the
project's checks in ``r42-resolver-checks.txt`` and the picture is
``r42-resolver-final.png``::

    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS resolver: 29 passed
    SIGNOFF PASS resolver: 30 passed   (--release, record 20 of 20)

The configuration's bench is release 1.1's (``design.json``), whose files
stay as released, so its runs do not include ``held_commit`` and
``status_reset``; those run in the benches of ``resolver_eco``,
``resolver_1100mhz`` and ``resolver_narrow``. Its earlier whole run on this
layout failed only the levels check, because the partition's GDS had been
merged again with a time stamp after the partition's run; the merge now
writes none, and the partition was signed off again before this run.

Figures
-------

=============================== ================= ===============
Figure                          before this run   R42
=============================== ================= ===============
setup at SS, func               +67.1 ps          +22.1 ps
hold at FF, func and shift      +5.2 ps           +5.6 ps
cells synthesized               17,057            17,388
timed endpoints                 38,461            38,848
cell area                       4,392.6 um2       4,451.5 um2
wire length                     748,420 um        762,942 um
virus power                     187.55 mW         187.99 mW
=============================== ================= ===============

The first column is what runs/signoff.csv held for this configuration
before the run: release 1.1's top before the mend, as last recorded. R42 also reads setup +237.2 ps at FF and hold +12.9 ps
at SS, setup +4,045.5 ps at SS in shift mode, 25,377 placed cells, and an
own drop of 0.916% on VDD and 0.948% on VSS.

The top's drop is at most 1.0%; both rails meet it, the worst VSS cell at
(191.9, 88.6) um in the spine's south row, as in R39.

Project checks
--------------

``make signoff-checks`` on this run and the partition's: scan shift through
6 partition chains and 58 top chains pass; SLVT 0.0% of the block's cells;
four-state reset runs pass (five seeds); each SRAM counts 1.5 mW. Flat
timing across both levels: setup +24.14 ps at SS and +234.20 ps at FF, hold
+6.26 ps at SS and +5.99 ps at FF; insertion 557.1 ps at SS (limit 590) and
skew 49.5 ps (limit 100). Summed drop at 1.25 times the virus power: 1.443%
at a cell (limit 3%) and 1.414% at a clock buffer (limit 2%) on VDD, 1.403%
and 1.403% on VSS.

R18: top of release 1.2.1, signed off with its frozen check
===========================================================

Release 1.2.1 is release 1.2 with the top's sign-off configuration
corrected (review row ECO-5). The layouts are release 1.2's: the ECO
partition of R16 and release 1.1's top, which the ECO partition's views did
not change. Only ``signoff/resolver_eco.toml``, the frozen start that make
writes for it, and ``signoff/pending`` changed; no flow script, setting or
design file did.

First attempt: the layout tool's database as the start
-------------------------------------------------------

The ``[frozen]`` table's start first became release 1.1's own top database,
``build/resolver/final.odb``, and the whole configuration ran with
``--record`` (commit ``a74cdf6``). It ended in SIGNOFF FAIL on two checks::

    ERROR frozen       0 of 1 items passed, 158 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    FAIL  levels       0 of 1 items passed, 0 s
            fail partition: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL resolver_eco (not signed off): 28 passed; failed: frozen, levels

The check opens a database start with its own OpenROAD, which reads schema
0.129, and the layout tool writes 0.139. The layout tool has no option to
write another schema, and OpenROAD can't read its database. The levels
check failed because the ECO partition's GDS had been written again since
R16 (a GDS holds its write time), so the partition's own run had judged
another file; the partition's configuration was run again, whole, and
ended in SIGNOFF PASS with every recorded figure within its bound.

The start that the check reads
------------------------------

make now writes release 1.1's top, from the final DEF that its own database
wrote, as a database in the schema that the check reads
(``build/eco/resolver/start.odb``, by ``flow/bank_minimum/start_db.tcl`` in
OpenROAD), and the configuration names that file as the start (commit
``f880b75``). It is a file of its own, not the final layout file, so the
check reads both layouts and compares them.

The whole configuration then ran with ``--record``. The verdict lines are in
``r18-resolver-eco-signoff.txt``::

    PASS  frozen       5 of 5 items passed, 210 s
            pass logic: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS resolver_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run wrote its 18 figures to ``runs/signoff.csv``, and none moved from
R17's, so the file did not change.

Figures
-------

============================ ================ ================ ==========
Figure                       R17              R18              Limit
============================ ================ ================ ==========
setup slack, top             +67.1 ps         +67.1 ps
hold slack, top              +5.2 ps          +5.2 ps
power on the virus run       190.2 mW         190.2 mW
top own drop                 0.92%            0.92%            1.0%
cells, placed, top           25,102           25,102
frozen check                 did not run      5 of 5, 0
                                              changes
checks                       29 pass, frozen  30 pass
                             open (tool)
verdict                      OPEN             PASS
============================ ================ ================ ==========

The project's flat timing and summed drop on R18's run (``make
eco-flat-timing eco-ir-check``) are in the release note's section on
release 1.2.1.

Release bars
------------

The same configuration then ran whole with ``--release`` on the same
layouts (its own ``--out``); the lines are in
``r18-resolver-eco-release.txt``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS resolver_eco: 31 passed; not applicable: antenna, rebuilt, faults

Not checked
-----------

DRC ran on
windows of the die and LVS traced metal without device extraction, as in
every run.

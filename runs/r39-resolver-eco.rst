R39: the 1.0 GHz top on the mended RTL and the 50 um bump array
===============================================================

Release 1.1's top laid out again from synthesis of the mended top RTL
(commit ``509eeb7``: the staged copy of an update's registers and the status
answer held through ``rst_n``) with the bumps on one 50 um array, and timed
against the ECO partition's views (R16's layout, signed off again here) as
``signoff/resolver_eco.toml``. The ECO top's own stage found no change
needed (``eco: the views need no change of the top``), so the frozen check
kept the top's layout whole. ``signoff/resolver_eco.toml`` ran whole with
``--record``, then with ``--release`` (its own ``--out``). The verdict lines
are in ``r39-resolver-eco-signoff.txt`` and ``r39-resolver-eco-release.txt``,
and the picture is ``r39-resolver-eco-final.png``::

    PASS  bench        16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS resolver_eco: 30 passed
    SIGNOFF PASS resolver_eco: 31 passed   (--release, record 20 of 20)

The bench's runs include ``held_commit`` and ``status_reset`` (after
``config`` and ``reset_core``), which pass. The partitions were signed off
again on this machine before the top, their layouts unchanged and every
recorded figure within the record's bound: ``partition`` (R14's layout),
``partition_eco`` (R16's), ``partition_1100mhz`` (R28's) and
``partition_narrow`` (R36's), each SIGNOFF PASS.

Bumps and grid
--------------

The bump stage now lays one array of 50 um pitch, 11 columns by 4 rows on
the 530.928 x 209.520 um die, with VDD and VSS in turn along every row and
column: 22 bumps of each supply, where the released stage laid 44 VDD and
40 VSS on two offset 50 um grids. The first layouts answered the drop
check with the partitions left out, because a rebuild had merged their GDS
again with a new time stamp and no partition run had judged the new files
(the top then counts no partition current); those readings (1.13% and
1.19% on VSS with the bumps' supply by column, 0.74% with the
checkerboard) are not sign-off figures. The merge now writes no time stamp
(commit ``92db8e4``). With the partitions counted, the sign-off read:

=================================== ================== ================== ================
Top grid                            VDD                VSS                Run
=================================== ================== ================== ================
two offset grids (release 1.2.2)    0.922%             0.877%             R30
50 um array, M8 2 um on 6.4 um      1.039% at          1.113% at          first whole run
                                    (333.7, 88.3)      (191.9, 88.6)      of this layout
50 um array, M8 0.48 um on 1.08 um  0.919%             0.952%             R39
=================================== ================== ================== ================

The drop sat at the terminals of the column-1 partitions (7.2 mV) and in
the spine's south row above them (7.8 mV): the partitions' current through
the top's upper metals, which the denser bumps had shortened. M8 carried it
across at 2 um straps 1.2 um apart, which the layer's rules ask of a strap
1 um wide or more; at 0.48 um a strap needs 0.04 um, so M8 is now laid at
0.48 um on a 1.08 um pair pitch, 44% of the layer for each supply against
31%. A first try at 2 um on a 4.8 um pitch left 86 spacing markers after
routing. The released top's M9 stays in groups, with four straps of both
supplies under every bump column.

The routed ECO now keeps 6.5 ps of hold (5 ps released). The first whole
run of this layout, at 5 ps, read hold at FF +4.68 ps where the flow had
read +5.2 ps.

Figures
-------

=============================== =============== ===============
Figure                          R30 (1.2.2)     R39
=============================== =============== ===============
setup at SS, func               +67.1 ps        +22.1 ps
setup at FF, func               +257.8 ps       +237.2 ps
hold at FF, func and shift      +5.2 ps         +5.6 ps
hold at SS, func and shift      +18.7 ps        +12.9 ps
setup at SS, shift              +4,107.5 ps     +4,045.5 ps
cells synthesized, placed       17,057, 25,102  17,388, 25,377
utilization                     n/a             77.1%
cell area                       4,392.6 um2     4,451.5 um2
wire length                     748,420 um      762,942 um
virus power                     190.15 mW       190.59 mW
own drop, VDD and VSS           0.922%, 0.877%  0.919%, 0.952%
clock skew                      n/a             49.4 ps
=============================== =============== ===============

The synthesized top grew by 331 cells, the staged copy of the update's 96
register bits and its gate. Coverage is 99.7% of lines (633 of 635) and
99.3% of branches (267 of 269), the same two places in
``resolver_control.sv`` as before. Mutants: 27 of 30 and 20 of 20 caught,
the same three survivors as release 1.2.2's.

Project checks on R16 and R39 (``make eco-signoff-checks``)
-----------------------------------------------------------

All passed: scan shift through 6 and 58 chains, four-state runs, the Vt
share (SLVT 0.2% in the block), equivalence of the ECO partition, the
latency check (-0.9 ps at SS, -0.2 ps at FF), the kept top, flat timing,
the drop check, SRAM power and the drop maps.

=============================== ================ ================
Flat timing, R16 with R39       SS               FF
=============================== ================ ================
setup                           +24.17 ps        +233.76 ps
hold                            +6.87 ps         +6.14 ps
insertion                       557.1 ps         338.5 ps
skew                            49.5 ps          30.9 ps
=============================== ================ ================

====================================== ========== ================
Drop, worse rail                       Limit      R39 with R16
====================================== ========== ================
top's own                              1.0%       0.952% VSS
summed x 1.25 at a partition cell      3.0%       1.480% VSS
summed x 1.25 at a clock buffer        2.0%       1.480% VSS
====================================== ========== ================

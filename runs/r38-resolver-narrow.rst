R38: the derivative's top signed off on the mended partition's views
====================================================================

R37's layout built again with a hold margin of 9.5 ps at the routed ECO
(``flow/resolver/settings_narrow.tcl``), against R36's views. Every stage
ran again, since every stage script reads the settings file; the stages
before the ECO came out as in R37 (hold -5.5 ps before it), and the flow
read hold +9.7 ps after it. ``signoff/resolver_narrow.toml`` ran whole with
``--record``, then with ``--release`` (its own ``--out``). The verdict lines
are in ``r38-resolver-narrow-signoff.txt`` and
``r38-resolver-narrow-release.txt``, the picture is
``r38-resolver-narrow-final.png`` and the drop maps are
``r38-resolver-narrow-ir-vdd.png``, ``r38-resolver-narrow-ir-vss.png``,
``r38-summed-narrow-ir-vdd.png`` and ``r38-summed-narrow-ir-clock-vdd.png``
(the partition's are R36's)::

    PASS  goals        4 of 4 items passed
    SIGNOFF PASS resolver_narrow: 29 passed
    SIGNOFF PASS resolver_narrow: 30 passed   (--release, record 20 of 20)

=============================== =============== =============== ===============
Figure                          R30 (1.2.2)     R35             R38
=============================== =============== =============== ===============
partition views                 R16             R33             R36
setup at SS, func (goal +4.5)   +67.1 ps        +29.4 ps        +39.9 ps
setup at FF, func               +257.8 ps       +240.4 ps       +241.7 ps
hold at FF, func and shift      +5.2 ps         +5.8 ps         +5.4 ps
(goal +5)
hold at SS, func; shift         +18.7 ps        +17.4 ps        +29.7; +27.6 ps
setup at SS, shift              +4,107.5 ps     +4,050.6 ps     +4,006.6 ps
cells synthesized, placed       17,057, 25,102  17,057, 24,348  17,057, 24,568
utilization (sign-off)          n/a             78.8%           78.8%
cell area                       4,392.6 um2     4,323.8 um2     4,337.8 um2
wire length                     748,420 um      774,685 um      779,320 um
virus power                     190.15 mW       187.87 mW       187.14 mW
own drop, VDD and VSS           0.92% VDD       0.948%, 0.914%  0.931%, 0.906%
clock skew (sign-off)           n/a             48.5 ps         51.0 ps
mean arrival at top registers,  471.0, 293.7 ps 454.6, 275.8 ps 472.0, 279.2 ps
SS and FF
=============================== =============== =============== ===============

The flow read hold +9.7 ps; sign-off read +5.4 ps at FF on the issue
register's path into the first column's spine stage
(``u_issue.issue_payload[82]`` to ``u_spine.gen_column[0].shared_register[82]``),
4.3 ps under the flow. Of the three top layouts that decided the hold goal,
R34 (margin 6.5 ps) missed it, R35 (7.5 ps, on R33's views) and R38 (9.5 ps,
on R36's) met it.

Project checks on R36 and R38 (``make narrow-signoff-checks``)
--------------------------------------------------------------

All passed: scan shift through 6 and 58 chains, the Vt share (SLVT 0.0% in
each level and in the block), equivalence of both derivative netlists with
the patched RTL, the four-state runs, flat timing, the drop check, SRAM
power and the drop maps.

=============================== ================ ================
Flat timing, R36 with R38       Layout tool      OpenSTA
=============================== ================ ================
setup at SS                     +16.77 ps        +18.68 ps
hold at SS                      +24.05 ps        +24.05 ps
setup at FF                     +221.65 ps       +236.54 ps
hold at FF                      +5.41 ps         +5.36 ps
insertion at SS, FF             535.3, 319.8 ps  535.5, 319.7 ps
skew at SS, FF                  55.8, 36.5 ps    55.8, 36.6 ps
=============================== ================ ================

The check runs in the layout tool's timer (``make narrow-flat-timing``);
``FLAT_TIMER='sta -no_splash -exit'`` runs it in OpenSTA, the timer of
sign-off. On R33 with R35 the two disagreed (R35 record).

``make narrow-clock-trunk``, added after release 1.4's commit, reads the
shape of R38's clock tree from its signed-off DEF (passes):

.. code-block:: text

   clock trunk: 8 partitions in 4 columns of two rows; spine from y 105.570 to 140.670 um
   clock trunk: column x 5.616 to 105.624 um: tap clkbuf_leaf_0_clk at (55.026, 123.390), 5 repeaters from the port, feeds u_partition0, u_partition4 and 0 other pins
   clock trunk: column x 115.776 to 215.784 um: tap clkbuf_leaf_1_clk at (163.566, 123.120), 5 repeaters from the port, feeds u_partition1, u_partition5 and 0 other pins
   clock trunk: column x 225.936 to 325.944 um: tap clkbuf_leaf_2_clk at (277.344, 123.120), 5 repeaters from the port, feeds u_partition2, u_partition6 and 0 other pins
   clock trunk: column x 336.096 to 436.104 um: tap clkbuf_leaf_4_clk at (385.668, 123.120), 5 repeaters from the port, feeds u_partition3, u_partition7 and 0 other pins
   clock trunk: 9 repeaters from the port to the taps, x 0.648 to 385.668 um, y 118.260 to 124.740 um
   clock trunk: 1981 top clock sinks (clock gates counted as sinks), 0 of them on a column's tap (reported, not judged)
   clock trunk: PASS

The tree builder's tree is a trunk along the spine with one tap per column
for the two partitions' clock pins; the top's own registers hang from other
branches of the trunk, not from the column's tap.

====================================== ========== ========== ============
Drop, worse rail                       Share      R38 / R36  Where
====================================== ========== ========== ============
top's own                              1.0%       0.931% VDD spine's south
                                                             edge row
partition's own                        1.4%       0.363% VDD FIFO input
                                                             registers
partition's clock buffers, own         0.6%       0.338% VDD pin edge
summed x 1.25 at a partition cell      3.0%       1.232% VDD u_partition3
summed x 1.25 at a clock buffer        2.0%       1.201% VDD u_partition3
====================================== ========== ========== ============

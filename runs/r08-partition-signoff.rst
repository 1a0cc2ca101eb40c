R08: partition signed off
=========================

The partition was built again from the RTL of commit ``877c760`` on the grid
of commit ``05884c3``, with the routing and ECO changes of commit
``f19da6f``, and went through a whole sign-off run with ``--record`` at
commit ``3706439``. The verdict is SIGNOFF PASS. The verdict lines are in
``r08-partition-signoff.txt``, and the recorded figures in ``signoff.csv``.

Cause and fix
-------------

A first whole run of this layout failed DRC on three markers of
V0.M1.AUX.3, where M1 around a cell's V0 cut must be exactly as wide as the
cut. The router had drawn signal wires on M1 a few nm off the cells' pins
and patched the gap, which widened M1 there. Signals now route from M2 up
at both levels, as global routing already did, and the final layout has no
M1 signal wire.

With that route, sign-off's setup slack read -0.6 ps on four input paths
that carry hold buffers, while the flow read the ECO as met. The ECO now
reads its constraints again behind the extracted parasitics, so that the
port budgets take their reference register from the routed tree, and
repairs to 5 ps of setup.

A probe between the two runs also found the partition's GDS older than its
final database, because the GDS depended on a DEF without a recipe of its
own. Each GDS now depends on the final database.

Figures
-------

============================ ================ ================
Figure                       R06              R08
============================ ================ ================
setup slack, worst mode      +1.6 ps          +4.3 ps
hold slack, worst mode       +2.4 ps          +8.0 ps
cells (synthesized)          26,126           26,126
cell area                    5,115 um2        5,187 um2
core                         9,833 um2        9,833 um2
power on the virus run       20.97 mW         21.22 mW
own static drop, worst rail  1.29%            0.42% (VSS)
worst drop at a clock buffer 0.93%            0.42% (VSS)
lines, branches covered      100%, 100%       100%, 100%
mutants caught               96.7% of 30      96.7% of 30
control mutants caught       95% of 20        95% of 20
verdict                      FAIL (record)    PASS
============================ ================ ================

The drop at the clock buffers is read from the sign-off command's drop
report, whose worst VSS point is the clock buffer ``clkbuf_2_4__f_clk``,
against the partition's 0.6% for clock buffers in the plan.

.. image:: r08-partition-final.png
   :width: 450

The static drop on VSS at the virus power, from ``make ir-maps`` on this
run's drop report:

.. image:: r08-partition-ir-vss.png
   :width: 450

Not checked
-----------

The rtl check rests on 20,000 random cycles for 745 of 19,651 compare
points (the lanes' depth steps), where the proof is incomplete. DRC ran on
36 of the die's 117 windows, and the SRAM is a black box in DRC and LVS.
The two mutant survivors are the FIFO and output reset cases that the
verification notes explain.

R15: top signed off against the partition of release 1.1
=========================================================

The top was built at commit ``504889d`` against the views of the partition
of R14, with the skew limit of its clock tree raised from 30 to 60 ps, spare
setup slack given to area and power, and its west and east pins held where
release 1.0 put them. One whole sign-off run with ``--record`` ended in
SIGNOFF PASS with the locked die-area goal passing, and the run with
``--release`` too, with the 20 recorded figures within 2% of the record.
The verdict lines are in ``r15-resolver-signoff.txt`` and
``r15-resolver-release.txt``. ``make signoff-checks`` then passed on the same
outputs.

A first build at commit ``f77caee``, without the pin map, also passed the
whole run and the release bars (setup +50.0 ps, hold +5.7 ps, 25,165 placed
cells, 188.0 mW), but the pin placer had moved 581 of its 723 west and east
pins by up to 21 um, because the partition's own pins moved with its new
floorplan. The pins now come from a map written from R12's layout
(``flow/resolver/side_pins.tcl``), and R15 is the build with it: every pin
is within 1 nm of R12's.

Built first against the new partition views with the 30 ps limit, the top's
tree took 15 levels where R12's took 13, and both levels' insertion at global
route rose from 568.7 to 622.6 ps at SS, over the 590 ps limit, while the
placed cells rose to 25,790. The builder keeps about 53 ps of the limit back
for what routing adds (its message CTS-0911), so a 30 ps limit left it no
room but depth. Three trials at global route, each in a folder of its own:

=========================================== ======= ============== =========
Top at global route                         cells   insertion SS   skew SS
=========================================== ======= ============== =========
R12                                         25,342  568.7 ps       99.5 ps
release 1.1 partition, 30 ps limit          25,660  622.6 ps       70.2 ps
spare slack to area and power               25,717  578.6 ps       64.0 ps
60 ps limit                                 25,483  586.2 ps       81.4 ps
both (kept)                                 24,871  557.5 ps       100.0 ps
first build, with R14's final views         25,032  543.8 ps       87.4 ps
R15, with the pin map of R12                25,046  557.5 ps       72.6 ps
=========================================== ======= ============== =========

The trials read the partition's views of its first routing, before its ECO
margins were set; the first build and R15 read those of R14.

Global route prices the tree's wires higher than extraction does; the
flat figures below come from the routed, extracted layout.

Figures
-------

================================= ================ ================ ==========
Figure                            R12              R15              Limit
================================= ================ ================ ==========
setup slack, worst mode           +47.0 ps         +67.1 ps         0
hold slack, worst mode            +4.7 ps          +5.2 ps          0
cells, synthesized                17,057           17,057
cells, placed (no taps or fill)   25,480           25,102           25,480
cell area                         4,404.7 um2      4,392.6 um2
die area                          111,240 um2      111,240 um2      111,241
power on the virus run            190.2 mW         187.5 mW
the top's own cells               20.5 mW          20.0 mW
records a cycle, virus run        1.0              1.0              1.0
wire length                       760,939 um       748,420 um
own static drop, VDD / VSS        0.87% / 0.88%    0.92% / 0.86%    1.0%
drop at 1.25 times, partition     1.62%            1.45%            3.0%
cells, both levels
drop at 1.25 times, partition     1.62%            1.45%            2.0%
clock buffers, both levels
flat setup, SS / FF               +13.0 / +232.5   +24.1 / +235.5
                                  ps               ps
flat hold, SS / FF                +0.5 / +4.7 ps   +10.2 / +2.7 ps  0
insertion delay, SS / FF (flat)   535.2 / 335.4    525.8 / 330.0    590 ps
                                  ps               ps
clock skew, SS / FF (flat)        55.3 / 47.6 ps   46.1 / 31.2 ps   100 ps
top's registers after the mean    +14.5 / +4.4 ps  +7.1 / +1.2 ps
over all sinks, SS / FF
SLVT share, both levels, final    0.0%             0.0%             32%
verdict                           PASS             PASS
================================= ================ ================ ==========

The placed cells are the sign-off command's count, one more than the flow's
(25,101). The own drops come from the sign-off command, the summed drops
from ``make ir-check`` and the flat figures from ``make flat-timing``. The
top's own power is the virus power less the eight partitions' macro power.
Flat hold at SS, R12's open weakness, rose from +0.5 to +10.2 ps: the top's
registers now sit 7.1 ps after the mean over all sinks at SS, against 14.5
ps. Flat hold at FF fell from +4.7 to +2.7 ps, on a path from a top input;
between registers it is +5.1 ps and across the partition boundary +14.2 ps
or more. The ECO asked the core clock inputs for 5.6 ps of hold beyond
their budget (R12: 9.0 ps), from an offset of 2.6 ps at FF in its own
timing.

Against R12 the top has 378 fewer cells: setup buffers 4,865 -> 4,338 and
spine broadcast 1,112 -> 874, against hold cells 1,984 -> 2,028, of which
the pass-through's rose from 1,490 to 1,665, and clock buffers 548 -> 582.
Its own VDD drop rose by 0.04 points, at a port buffer of the pass-through
inputs on the north edge (``hotspots.rst``).

The whole block as placed holds 8 x 29,535 + 25,102 = 261,382 cells and
32 SRAMs (R14 and R15), against 292,104 in release 1.0.

.. image:: r15-resolver-final.png
   :width: 450

The static drop at the virus power, own drop of each level and the drop
summed at 1.25 times at every partition cell and clock buffer:

.. image:: r15-resolver-ir-vss.png
   :width: 450

.. image:: r15-summed-ir-vss.png
   :width: 450

.. image:: r15-summed-ir-clock-vss.png
   :width: 450

The VDD maps are ``r15-resolver-ir-vdd.png``, ``r15-summed-ir-vdd.png`` and
``r15-summed-ir-clock-vdd.png``, and the partition's own maps of R14 are
``r14-partition-ir-vdd.png`` and ``r14-partition-ir-vss.png``.

Not checked
-----------

As in R12: DRC ran on the windows that the sign-off command draws, LVS
traced the metal to the partitions' pins without device extraction, and the
SRAM's views are typical only. Three mutants of the top's draw survive, each
with its reason in the verification notes. The trials were judged at global
route; only the kept one was routed.

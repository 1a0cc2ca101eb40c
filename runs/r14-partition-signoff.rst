R14: partition signed off with the release 1.1 goals
=====================================================

The partition was built from the RTL at commit ``f77caee`` with the fixes of
R13 (scan chains restitched after the tree, hold padded with delay cells,
no hold margin before the routed ECO and 6.5 ps in it, a smaller SRAM hold
zone, spare setup slack given to area and power, and hold padded only where
it misses). Its sign-off configuration now holds the release's targets as
goals beside the locked outline goal: at most 29,700 placed cells, cell area
under 5,187.3 um2, virus power under 21.21 mW, setup at least +4.25 ps and
hold at least +5 ps. The whole run with ``--record`` ends in SIGNOFF PASS
with all six goals passing, and the run with ``--release`` too, with the 19
recorded figures within 2% of the record. The verdict lines are in
``r14-partition-signoff.txt`` and ``r14-partition-release.txt``.

Two earlier whole runs of this layout failed only the hold goal (+2.3 ps,
then +3.9 ps), which R13 describes; the ECO's margins were set from them.

Figures
-------

============================ ================ ================
Figure                       R11              R14
============================ ================ ================
setup slack, worst mode      +4.3 ps          +5.5 ps
hold slack, worst mode       +8.0 ps          +5.1 ps
cells, synthesized           26,126           26,126
cells, placed (no taps,      33,328           29,535
fill)
cell area                    5,187.4 um2      4,882.6 um2
utilization                  64.6%            61.5%
power on the virus run       21.22 mW         20.94 mW
  internal / switching /     9.43 / 5.76 /    8.95 / 5.97 /
  clock                      2.99 mW          2.91 mW
wire length                  197,239 um       223,814 um
own static drop, worst rail  0.42%            0.33%
clock latency (SS), skew     213.0 ps,        219.0 ps,
                             34.5 ps          19.6 ps
die area                     10,052.5 um2     10,052.5 um2
verdict                      PASS             PASS, six goals
                                              passed
============================ ================ ================

Mean clock latency from the partition's clock pin, which the view sessions
write: 198.2 ps at SS, 148.3 ps at TT and 120.5 ps at FF, over 6,273 sinks
(R11: 194.2, 145.5 and 118.6 ps).

The layout picture is ``r14-partition-final.png``.

Not checked
-----------

As in R11: DRC runs on the share of windows that the sign-off command
draws, LVS traces metal to the cells' and SRAMs' pins without device
extraction, and the SRAM's views are typical only, so its timing and power
are estimates. Hold at FF is 0.1 ps over its goal, so a later change to the
flow may break it; the release's clean-clone rebuild reproduces it only at
four threads.

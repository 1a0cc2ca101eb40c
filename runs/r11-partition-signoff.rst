R11: partition signed off with its outline goal
===============================================

The partition was built again at commit ``7130562``, whose flow changes
touch the partition only in the stage helpers and in its view session,
which now also writes the mean clock latency and sink count of each corner
for the top. The final database, DEF and all three timing views came out
byte for byte equal to those of R08. The whole sign-off run with
``--record`` now includes the locked goal on die area, and its verdict is
SIGNOFF PASS. The verdict lines are in ``r11-partition-signoff.txt``, and
the recorded figures in ``signoff.csv``, which the run left unchanged.

Figures
-------

============================ ================ ================
Figure                       R08              R11
============================ ================ ================
setup slack, worst mode      +4.3 ps          +4.3 ps
hold slack, worst mode       +8.0 ps          +8.0 ps
cells, synthesized           26,126           26,126
cells, placed (no taps,      33,328           33,328
fill)
die area                     10,052.5 um2     10,052.5 um2,
                                              goal at most
                                              10,053
power on the virus run       21.22 mW         21.22 mW
own static drop, worst rail  0.42% (VSS)      0.42% (VSS)
verdict                      PASS             PASS, goals passed
============================ ================ ================

Mean clock latency from the partition's clock pin, which the view sessions
write: 194.2 ps at SS, 145.5 ps at TT and 118.6 ps at FF, over 6,273 sinks.

Not checked
-----------

As in R08: DRC runs on the share of windows that the sign-off command
draws, LVS traces metal to the cells' and SRAMs' pins without device
extraction, and the SRAM's views are typical only, so its timing and power
are estimates.

R12: top signed off after the closure work
==========================================

The top was built at commit ``bfd1752`` with the changes of R10 (repair
settings read from placement on, timing-driven placement, scan chains
restitched by clock arrival, an LVT clock tree and input hold sized from the
measured clock offset), against the partition of R11. One whole sign-off run
with ``--record`` ended in SIGNOFF PASS, with the locked die-area goal
passing. The verdict lines are in ``r12-resolver-signoff.txt``, and the
recorded figures in ``signoff.csv``. ``make signoff-checks`` then passed on
the same outputs.

Figures
-------

================================= ================ ================ ==========
Figure                            R09              R12              Limit
================================= ================ ================ ==========
setup slack, worst mode           +31.0 ps         +47.0 ps         0
hold slack, worst mode            +1.7 ps          +4.7 ps          0
cells, synthesized                17,057           17,057
cells, placed (no taps or fill)   30,311           25,480
die area                          111,240 um2      111,240 um2      111,241
power on the virus run            189.7 mW         190.2 mW
records a cycle, virus run        1.0              1.0              1.0
own static drop, VDD / VSS        0.76% / 0.88%    0.87% / 0.88%    1.0%
drop at 1.25 times, partition     1.62%            1.62%            3.0%
cells, both levels
drop at 1.25 times, partition     1.62%            1.62%            2.0%
clock buffers, both levels
flat setup, SS / FF               +13.0 / +218.0   +13.0 / +232.5
                                  ps               ps
flat hold, SS / FF                +17.9 / +1.6 ps  +0.5 / +4.7 ps   0
insertion delay, SS / FF (flat)   518.0 / 341.4    535.2 / 335.4    590 ps
                                  ps               ps
clock skew, SS / FF (flat)        48.6 / 44.1 ps   55.3 / 47.6 ps   100 ps
SLVT share, both levels, final    0.2%             0.0%             32%
verdict                           PASS             PASS
================================= ================ ================ ==========

The placed cells are the sign-off command's count, which takes one more
cell than the flow's (25,479). The own drops come from the sign-off command,
the summed drops from ``make ir-check`` and the flat figures from ``make
flat-timing``. Flat hold at SS fell to +0.5 ps, at the record input ``tri_data[36]``. The
ECO sizes the inputs' extra hold from the clock offset at FF (9.0 ps asked,
where R09 asked 15 ps), while at SS the top's registers sit 14.5 ps after the
mean over all sinks. Sizing it from the larger offset of the two corners
would keep more in hand, and is not done yet. At FF, where hold was tightest
in R09, flat hold rose to +4.7 ps.

The whole block as placed holds 8 x 33,328 + 25,480 = 292,104 cells and
32 SRAMs (R11 and R12).

.. image:: r12-resolver-final.png
   :width: 450

The static drop at the virus power, own drop of each level and the drop
summed at 1.25 times at every partition cell and clock buffer:

.. image:: r12-resolver-ir-vss.png
   :width: 450

.. image:: r12-summed-ir-vss.png
   :width: 450

.. image:: r12-summed-ir-clock-vss.png
   :width: 450

The VDD maps are ``r12-resolver-ir-vdd.png``, ``r12-summed-ir-vdd.png`` and
``r12-summed-ir-clock-vdd.png``, and the partition's own maps of R11 are
``r11-partition-ir-vdd.png`` and ``r11-partition-ir-vss.png``.

Not checked
-----------

As in R09: DRC ran on the windows that the sign-off command draws, LVS
traced the metal to the partitions' pins without device extraction, and the
SRAM's views are typical only. Three mutants of the top's draw survive, each
with its reason in the verification notes.

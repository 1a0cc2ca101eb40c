R09: top signed off
===================

The top was built against the partition of R08 and went through three whole
sign-off runs, the last with ``--record`` on the layout of commit
``09f9306``. Its verdict is SIGNOFF PASS. The verdict lines are in
``r09-resolver-signoff.txt``, and the recorded figures in ``signoff.csv``.
The project's checks then ran on the same sign-off outputs with
``make signoff-checks``, and all passed.

Causes and fixes
----------------

R07 failed structure, equivalence, LVS, DRC and IR. Each was found at its
cause:

========================= ===================================================
R07 finding               Cause and fix
========================= ===================================================
48 loops, 58 undriven     The scan port gates moved each scan port onto a new
buffer inputs, 106 fought net, and port buffering of those renamed nets rewired
nets                      them. The chain's pins now move to a new net and the
                          port keeps its own. The clock tree and final stages
                          stop on a net without exactly one driver.
south row misplaced in    The GDS merge gave the partition LEF by a relative
the GDS (LVS, DRC)        path, which the layout reader takes from the DEF's
                          folder, so the south row was mirrored about its
                          origin. The merge now passes full paths and checks
                          every block's outline against its DEF place.
own drop 1.64% VSS        Some channels held one strap stack of each net, so
                          their cells were fed along up to 7 um of rail. M7
                          straps now come in close VDD and VSS pairs, one
                          inside each halo of every channel.
31 unread record bits     The reserved bits 255 to 225 of a record are listed
                          as allowed unread inputs.
========================= ===================================================

The first whole run of this layout then failed equivalence on 48 partition
scan inputs. The gates that the layout adds hold them at 0 in functional
mode, where the RTL connects them straight to the scan ports, so the
inserted entry of the sign-off configuration now holds them at 0 as well.
The project's scan shift checks the chains through them.

Flat timing of both levels then found 29 pass-through inputs short of hold
at FF by up to 10.6 ps, and after those were padded, 9 record inputs by up
to 2.3 ps. The top's input budgets count from the mean clock arrival at the
top's own registers, which at FF comes about 12 ps after the mean over the
partitions' registers as well. The top's ECO now asks every core-clock data
input for 15 ps more hold than its budget, which took 644 delay cells.

Figures
-------

================================= ================ ================ ==========
Figure                            R07              R09              Limit
================================= ================ ================ ==========
setup slack, worst mode           +54.5 ps         +31.0 ps         0
hold slack, worst mode            +0.9 ps          +1.7 ps          0
cells, synthesized                17,057           17,057           about
                                                                    15,000
cells, final (no taps or fill)    not counted      30,310
power on the virus run            187.7 mW         189.7 mW
records a cycle, virus run        1.0              1.0              1.0
own static drop, VDD / VSS        1.27% / 1.64%    0.76% / 0.88%    1.0%
drop at 1.25 times, partition     not run          1.62%            3.0%
cells, both levels
drop at 1.25 times, partition     not run          1.62%            2.0%
clock buffers, both levels
flat setup, SS / FF               not run          +13.0 / +218.0   0
                                                   ps
flat hold, SS / FF                not run          +17.9 / +1.6 ps  0
insertion delay, SS               446 ps (views)   518 ps (flat)    590 ps
clock skew, SS                    65 ps (views)    48.6 ps (flat)   100 ps
SLVT share, both levels           0%, placed       0.2%, final      32%
verdict                           FAIL             PASS
================================= ================ ================ ==========

The own drops come from the sign-off command's drop report, and the summed
drops from ``make ir-check``, which adds the top's drop at each partition's
pin points to the partition's own drop at every cell and clock buffer. The
flat figures come from ``make flat-timing``, which reads both levels' final
netlists and sign-off parasitics with all eight partition copies.

.. image:: r09-resolver-ir-vss.png
   :width: 450

.. image:: r09-resolver-final.png
   :width: 450

Not checked
-----------

DRC ran on 227 of the die's 1,134 windows that the sign-off command draws.
LVS traced the metal to the partitions' pins and did not check inside them,
since their own run does, and asap7 has no device extraction. Three mutants of the top's
draw survive. The verification notes give each one's reason. Power and drop
take the SRAM at its stated 1.5 mW, because its timing and power views are
estimates.

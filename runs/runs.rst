Runs
====

Each row is one run of the flow that decided something. Slacks are at the SS
corner with ideal clocks until the clock tree exists. Hold is the worst hold
slack before any hold repair. Overflow is the global placer's density
overflow until global routing, and the router's overflow after it. The
record of each run gives its cause, fix and report lines.

===== ========= =============== ======== ======== ======== ========= ===== ========== =================================
Run   Level     Stage reached   WNS ps   TNS ps   Hold ps  Overflow  DRC   Area um2   Record
===== ========= =============== ======== ======== ======== ========= ===== ========== =================================
R01   partition synthesis       +5       0        n/a      n/a       n/a   5,026      `r01-first-synthesis.rst`_
R01   resolver  synthesis       +10      0        n/a      n/a       n/a   3,034      `r01-first-synthesis.rst`_
R02   partition placement       +34.7    0        -10.3    0.099     n/a   5,722      `r02-first-placement.rst`_
R02   resolver  placement       -54.2    -436.2   -8.8     0.100     n/a   82,863     `r02-first-placement.rst`_
R03   resolver  placement       +53.9    0        -8.8     0.100     n/a   82,974     `r03-scan-port-gates.rst`_
R04   partition GDS             +2.9     0        -45.1    0         0     6,283      `r04-partition-route.rst`_
R05   resolver  GDS             -5.1     -5.1     +0.4     0         0     85,045     `r05-resolver-route.rst`_
R06   partition sign-off        +1.6     0        +2.4     0         0     6,283      `r06-partition-signoff.rst`_
R07   resolver  sign-off        +54.5    0        +0.9     0         0     85,077     `r07-resolver-signoff.rst`_
R08   partition sign-off        +4.3     0        +8.0     0         0     6,355      `r08-partition-signoff.rst`_
R09   resolver  sign-off        +31.0    0        +1.7     0         0     85,367     `r09-resolver-signoff.rst`_
R10   resolver  global route    0.0      0        +0.4     0         n/a   85,053     `r10-resolver-closure.rst`_
R11   partition sign-off        +4.3     0        +8.0     0         0     6,355      `r11-partition-signoff.rst`_
R12   resolver  sign-off        +47.0    0        +4.7     0         0     85,062     `r12-resolver-signoff.rst`_
R13   partition global route    0.0      0        -0.4     0         n/a   6,028      `r13-partition-growth.rst`_
R14   partition sign-off        +5.5     0        +5.1     0         0     6,050      `r14-partition-signoff.rst`_
R15   resolver  sign-off        +67.1    0        +5.2     0         0     85,050     `r15-resolver-signoff.rst`_
R16   partition ECO sign-off    +6.5     0        +6.4     0         0     6,136      `r16-partition-eco.rst`_
R17   resolver  ECO sign-off    +67.1    0        +5.2     0         0     85,050     `r17-resolver-eco.rst`_
R18   resolver  ECO sign-off    +67.1    0        +5.2     0         0     85,050     `r18-resolver-eco.rst`_
R19   partition sign-off        +3.5     0        +2.4     0         0     6,045      `r19-partition-1100mhz-correlation.rst`_
R20   partition sign-off        +6.7     0        +7.9     0         0     5,992      `r20-partition-1100mhz.rst`_
R21   partition sign-off        +6.5     0        +8.6     0         0     5,993      `r21-partition-1100mhz.rst`_
R22   partition sign-off        +6.5     0        +8.6     0         0     5,994      `r22-partition-1100mhz.rst`_
R23   resolver  sign-off        +16.6    0        +3.4     0         0     85,046     `r23-resolver-1100mhz.rst`_
R24   resolver  sign-off        +16.6    0        +5.9     0         0     85,046     `r24-resolver-1100mhz.rst`_
R25   resolver  sign-off        +21.7    0        +5.4     0         0     85,048     `r25-resolver-1100mhz.rst`_
R26   bench     RTL simulation  n/a      n/a      n/a      n/a       n/a   n/a        `r26-idle-update-diagnosis.rst`_
R27   bench     RTL simulation  n/a      n/a      n/a      n/a       n/a   n/a        `r27-idle-update-sweep.rst`_
R28   partition sign-off        +6.5     0        +8.6     0         0     5,994      `r28-partition-1100mhz.rst`_
R29   resolver  sign-off        +21.7    0        +5.4     0         0     85,048     `r29-resolver-1100mhz.rst`_
R30   resolver  ECO sign-off    +67.1    0        +5.2     0         0     85,050     `r30-resolver-eco.rst`_
R31   partition sign-off        +0.9     0        +4.9     0         0     6,034      `r31-partition-narrow.rst`_
R32   partition sign-off        +4.7     0        +5.5     0         0     6,034      `r32-partition-narrow.rst`_
R33   partition sign-off        +4.7     0        +5.4     0         0     6,034      `r33-partition-narrow.rst`_
R34   resolver  sign-off        +29.4    0        +4.7     0         0     84,681     `r34-resolver-narrow.rst`_
R35   resolver  sign-off        +29.4    0        +5.8     0         0     84,682     `r35-resolver-narrow.rst`_
R36   partition sign-off        +12.1    0        +5.7     0         0     6,028      `r36-partition-narrow.rst`_
R37   resolver  sign-off        +39.9    0        +4.3     0         0     84,695     `r37-resolver-narrow.rst`_
R38   resolver  sign-off        +39.9    0        +5.4     0         0     84,696     `r38-resolver-narrow.rst`_
R39   resolver  sign-off        +22.1    0        +5.6     0         0     84,872     `r39-resolver-eco.rst`_
R40   resolver  sign-off        +45.6    0        +6.6     0         0     84,729     `r40-resolver-narrow.rst`_
R41   resolver  checks          +4.2     0        +6.0     0         n/a   n/a        `r41-resolver-1100mhz.rst`_
R42   resolver  sign-off        +22.1    0        +5.6     0         0     84,872     `r42-resolver.rst`_
R43   resolver  sign-off        +15.6    0        +6.0     0         0     84,791     `r43-resolver-1100mhz.rst`_
R44   resolver  sign-off        +15.6    0        +6.0     0         0     84,798     `r44-resolver-1100mhz.rst`_
R45   resolver  sign-off        +52.4    0        +7.0     0         0     84,874     `r45-resolver-eco.rst`_
R46   resolver  sign-off        +52.4    0        +7.0     0         0     84,874     `r46-resolver.rst`_
R47   resolver  sign-off        +9.1     0        +7.5     0         0     84,819     `r47-resolver-1100mhz.rst`_
R48   resolver  sign-off        +45.5    0        +7.2     0         0     84,744     `r48-resolver-narrow.rst`_
R49   resolver  sign-off        +10.5    0        +5.9     0         0     84,853     `r49-resolver-1100mhz.rst`_
===== ========= =============== ======== ======== ======== ========= ===== ========== =================================

Area is that of the cells and macros, so the resolver's includes its eight
partitions. R04's hold is that of
global routing before its repair, where the tree is priced worse than
extraction later shows.

R13's row is the last trial at global route (E10), before the routed ECO;
its area is that of the cells at global route and the four SRAMs.

R16 and R17 are release 1.2, the bank minimum patched into the layouts of
R14 and R15. R17's verdict is SIGNOFF OPEN, with the frozen check open for
a reason of the sign-off command, and its layout is R15's.

R31 to R38 are the narrow derivative (release 1.4). R33 and R35 signed off
both levels first; the project's checks on them found the partition's clock
buffer drop over its share, and R36 and R38 are the signed-off pair after
the fix. R34 and R37 missed the top's hold goal.

R30 is release 1.2.2: R18's layout signed off again against the ECO
partition's views made from its sign-off extraction (R16's).

R39 to R49 are the tops on the mended top RTL and the 50 um bump array
(releases 1.2.3, 1.3.2 and 1.4.1). R39, R40, R42 and R44 passed sign-off
but had their east side pins 1 nm beyond the die; R45, R46, R48 and R49 are
the tops laid out again with those pins on the edge. R41 and R43 are the
grade's earlier tries (setup, then flat timing), and R47 missed the grade
top's drop share, which R49 meets.

R26 and R27 are simulations of the testbench's ``idle_update`` run, not of
the flow: R26 diagnoses the locked sweep at 0.909 ns, R27 runs the grade's
patched sweep at four periods and phases. R28 and R29 sign off R22's and
R25's layouts again with that bench.

The hot spots of the static drop at both levels, the two grid fixes that
came before R08 and R09, and the fall of the top's setup slack from R07 to
R09 are recorded in `hotspots.rst`_.

.. _hotspots.rst: hotspots.rst
.. _r01-first-synthesis.rst: r01-first-synthesis.rst
.. _r02-first-placement.rst: r02-first-placement.rst
.. _r03-scan-port-gates.rst: r03-scan-port-gates.rst
.. _r04-partition-route.rst: r04-partition-route.rst
.. _r05-resolver-route.rst: r05-resolver-route.rst
.. _r06-partition-signoff.rst: r06-partition-signoff.rst
.. _r07-resolver-signoff.rst: r07-resolver-signoff.rst
.. _r08-partition-signoff.rst: r08-partition-signoff.rst
.. _r09-resolver-signoff.rst: r09-resolver-signoff.rst
.. _r10-resolver-closure.rst: r10-resolver-closure.rst
.. _r11-partition-signoff.rst: r11-partition-signoff.rst
.. _r12-resolver-signoff.rst: r12-resolver-signoff.rst
.. _r13-partition-growth.rst: r13-partition-growth.rst
.. _r14-partition-signoff.rst: r14-partition-signoff.rst
.. _r15-resolver-signoff.rst: r15-resolver-signoff.rst
.. _r16-partition-eco.rst: r16-partition-eco.rst
.. _r17-resolver-eco.rst: r17-resolver-eco.rst
.. _r18-resolver-eco.rst: r18-resolver-eco.rst
.. _r19-partition-1100mhz-correlation.rst: r19-partition-1100mhz-correlation.rst
.. _r20-partition-1100mhz.rst: r20-partition-1100mhz.rst
.. _r21-partition-1100mhz.rst: r21-partition-1100mhz.rst
.. _r22-partition-1100mhz.rst: r22-partition-1100mhz.rst
.. _r23-resolver-1100mhz.rst: r23-resolver-1100mhz.rst
.. _r24-resolver-1100mhz.rst: r24-resolver-1100mhz.rst
.. _r25-resolver-1100mhz.rst: r25-resolver-1100mhz.rst
.. _r26-idle-update-diagnosis.rst: r26-idle-update-diagnosis.rst
.. _r27-idle-update-sweep.rst: r27-idle-update-sweep.rst
.. _r28-partition-1100mhz.rst: r28-partition-1100mhz.rst
.. _r29-resolver-1100mhz.rst: r29-resolver-1100mhz.rst
.. _r30-resolver-eco.rst: r30-resolver-eco.rst
.. _r31-partition-narrow.rst: r31-partition-narrow.rst
.. _r32-partition-narrow.rst: r32-partition-narrow.rst
.. _r33-partition-narrow.rst: r33-partition-narrow.rst
.. _r34-resolver-narrow.rst: r34-resolver-narrow.rst
.. _r35-resolver-narrow.rst: r35-resolver-narrow.rst
.. _r36-partition-narrow.rst: r36-partition-narrow.rst
.. _r37-resolver-narrow.rst: r37-resolver-narrow.rst
.. _r38-resolver-narrow.rst: r38-resolver-narrow.rst
.. _r39-resolver-eco.rst: r39-resolver-eco.rst
.. _r40-resolver-narrow.rst: r40-resolver-narrow.rst
.. _r41-resolver-1100mhz.rst: r41-resolver-1100mhz.rst
.. _r42-resolver.rst: r42-resolver.rst
.. _r43-resolver-1100mhz.rst: r43-resolver-1100mhz.rst
.. _r44-resolver-1100mhz.rst: r44-resolver-1100mhz.rst
.. _r45-resolver-eco.rst: r45-resolver-eco.rst
.. _r46-resolver.rst: r46-resolver.rst
.. _r47-resolver-1100mhz.rst: r47-resolver-1100mhz.rst
.. _r48-resolver-narrow.rst: r48-resolver-narrow.rst
.. _r49-resolver-1100mhz.rst: r49-resolver-1100mhz.rst

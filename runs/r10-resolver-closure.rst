R10: the top's repair buffers and clock tree
=============================================

The top of R09 grew from 17,057 synthesized cells to 30,310 placed, taps and
fill aside, and its tree was built of SLVT buffers against the partitions'
LVT ones. This run traced the added cells by net group, tried each fix at
global route, carried the kept ones to the routed layout of commit
``bfd1752``, and signed it off in R12. ``scripts/cell_groups.tcl`` counts the
cells: it follows each added buffer back to its original driver and loads.

Repair buffers
--------------

======================= ======= ======= ====== ====== ===== ====== ======
Group, R09 final        synth.  setup   limits hold   port  clock  total
======================= ======= ======= ====== ====== ===== ====== ======
spine broadcast         0       1,089   1,152  0      1     0      2,242
spine logic             2,278   1,820   413    5      0     0      4,516
scan chain              0       7       20     1,853  58    0      1,938
pass-through            1,056   1,408   331    556    1     0      3,352
unnamed logic           9,377   774     391    0      0     0      10,542
drain return            0       756     67     0      0     0      823
triangle port           0       79      59     366    130   0      634
every group             17,202  6,718   2,662  2,784  334   610    30,310
======================= ======= ======= ====== ====== ===== ====== ======

Setup and limit buffers were the largest share. The placement stage's log
shows where they came from: repair after placement inserted 9,779 buffers,
9,063 of them in one step that, as its message says, sizes and buffers every
path before detailed routing, most of them paths that met. The failing paths
behind it were few (236 ends, mostly the output buffer's read selects), but
the repair also buffered long nets against crosstalk. No limit asks for that
buffering, and the top's repair settings turned it off only from the clock
tree on, because only the later stages read them. Every stage now reads
them. Timing-driven placement, which an earlier comment blamed for some
14,000 buffers on the spine, then adds 819 and leaves more slack, so the top
now places for timing as the partition does.

The scan chain's hold cells came from the stitch order. Chains are stitched
by location before the tree exists, so neighbours often sit on different
branches; before hold repair, 530 of 7,788 scan inputs missed hold at FF, by
up to 16.7 ps where a flop of a free branch shifted into one behind a clock
gate (55 ps later). The chains are now restitched after the tree, the flops
of each clock leaf together and the leaves from the latest mean arrival at
FF to the earliest, so no flop shifts into a later one.

The hold pads of the pass-through and record inputs have a cause that stays.
Their budgets count from the mean clock arrival, and the 5% derate on some
330 ps of insertion at FF, the 10 ps uncertainty and the flop's hold time
ask 15 to 30 ps of every input. Padding also the ends that meet hold
narrowly was tried once more: it added 3,094 delay cells by global route
(28,436 cells against 25,342), so the top still pads only the ends that miss.

Each step at global route, all with LVT clock buffers:

============================================== ======= ======== ========
Top at global route                            cells   WNS ps   hold ps
============================================== ======= ======== ========
R09 (SLVT tree)                                29,666  0.0      +0.4
LVT tree alone                                 28,925  0.0      +0.5
repair settings read from placement on         25,888  -0.8     +0.4
and timing-driven placement, scan order        25,342  0.0      +0.4
the same, padding ends that meet hold too      28,436  0.0      +13.0
============================================== ======= ======== ========

Clock tree
----------

Flat timing of both levels measured where the top's registers sit against
the partitions', which the input budgets depend on:

======================================== ========== ========== ==========
Flat timing                              R09, SLVT  LVT alone  R12
======================================== ========== ========== ==========
insertion delay, SS / FF (ps)            518.0 /    546.0 /    535.2 /
                                         341.4      332.7      335.4
skew, SS / FF (ps)                       48.6 /     54.5 /     55.3 /
                                         44.1       33.8       47.6
top's registers after the mean over all  +14.4 /    +25.6 /    +14.5 /
sinks, SS / FF (ps)                      +13.3      +10.7      +4.4
setup, SS (ps)                           +13.0      +5.6       +13.0
hold, FF (ps)                            +1.6       +1.5       +4.7
======================================== ========== ========== ==========

The offset did not follow the tree's threshold flavour. With the SLVT tree
it was nearly the same at both corners, and with LVT alone it grew at SS.
The builder balances the top's registers to the latest clock path that the
partition's view states (254 ps at SS, 150 ps at FF), while the partitions'
registers lie at their mean (194 ps and 119 ps), and the rest depends on
where each register falls in the tree. The tree is now LVT as the
partition's, which the plan asks for and which meets the 590 ps limit. The
ECO no longer asks the inputs for a fixed 15 ps beyond their budget: it
computes the offset at FF from the partition's mean latency, which the
partition's view session now writes, and asks for that plus 3 ps (9.0 ps on
this layout).

A trunk of its own was tried: eleven LVT BUFx16f buffers as an H-tree along
the spine from the clock port to one tap per column, with the tree builder
left to balance the registers against it. The builder put the trunk's input
two levels down its own tree (70 ps), and each 88 um trunk stage took 35 to
40 ps at SS, so the partition pins were reached at 294.9 ps against 269.9 ps
without it, and the insertion across both levels at global route was 577.2
ps against 564.3 ps. It was not kept.

Figures
-------

The routed top of R12 against R09, from the whole sign-off runs and from
``make signoff-checks`` on their outputs:

================================= ============ ============ ==========
Figure                            R09          R12          Limit
================================= ============ ============ ==========
cells, placed (no taps or fill)   30,310       25,479
setup buffers                     6,718        4,865
limit buffers                     2,662        220
hold cells                        2,784        1,984
delay cells (HB) among them       2,268        622
clock buffers                     610          548
SLVT cells                        610 (2.0%)   0            32%
setup slack, worst mode           +31.0 ps     +47.0 ps     0
TNS                               0            0            0
hold slack, worst mode            +1.7 ps      +4.7 ps      0
power on the virus run            189.7 mW     190.2 mW
the top's own cells               20.0 mW      20.5 mW
wire length                       703,326 um   760,939 um
own static drop, worst rail       0.88% (VSS)  0.88% (VSS)  1.0%
================================= ============ ============ ==========

Placed cells by group, R12 against R09:

======================= ======== ========
Group                   R09      R12
======================= ======== ========
spine broadcast         2,242    1,112
spine logic             4,516    3,728
scan chain              1,938    265
pass-through            3,352    3,778
unnamed logic           10,542   9,679
drain return            823      273
triangle port           634      610
every group             30,310   25,479
======================= ======== ========

The pass-through grew by 426 cells. Its inputs now have a port buffer each
(528), and more of their hold is padded with delay cells, where setup
buffers used to add the delay. Power rose by 0.5 mW, although 4,831 cells went, and the wire
length by 8.2%. Restitched scan hops between clock leaves run farther than
the location order did, and every scan input loads its neighbour's output
in functional mode too. The two causes were not measured apart.

Not checked
-----------

The steps were judged at global route in folders of their own. Only the
first and the last were routed and timed by the sign-off command. Power of
the steps in between was not measured.

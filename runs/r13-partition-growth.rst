R13: the partition's placed growth
==================================

Release 1.0's partition (R11, the layout of R08) grew from 26,126
synthesized cells to 33,328 placed, taps and fill aside, in each of eight
copies. This run traced the added cells by kind, by net group and by the
stage that added them, tried each fix at global route in a folder of its
own, and carried the kept ones to the routed partition that R14 signs off.

Counting
--------

``make cell-groups`` runs ``scripts/cell_stages.py``, which names the first
stage whose DEF holds each cell, and ``scripts/cell_groups.tcl`` with
``LEVEL=partition`` on the final database. A cell's kind comes from the name
that the repair gave it: setup buffers (``rebuffer``, ``split``), rebuilt logic
(``remap``), slew, capacitance and length repair, hold (``hold``), port
buffers (``input``), clock (``clkbuf``) and tie cells. Its group is that of the
nearest register, SRAM input or output port that its output reaches, found by
one search back from all of them; an added cell whose source, through other
added buffers, is an input port belongs to the input ports, and one that
feeds only scan inputs to the scan chains. The counts are sign-off's:
R11's table gives 33,328 cells and 5,187.4 um2, as its sign-off did.

The trace of R11
----------------

========================= ======= ======= ======= ===== ===== ====== ===== ===== ===== ======
Group, R11                synth.  rebuilt setup   slew  hold  port   clock tie   other total
========================= ======= ======= ======= ===== ===== ====== ===== ===== ===== ======
FIFO                      3,358   40      73      0     0     0      0     0     0     3,471
setup                     8,773   48      359     0     240   0      0     0     0     9,420
sample locate             375     0       0       0     8     0      0     1     0     384
lanes                     6,758   204     533     0     9     0      0     0     0     7,504
bank 0 to 3 loops         4,791   1,023   232     4     119   0      0     0     0     6,169
bank 0 to 3 SRAM pins     405     1       65      12    399   0      0     255   0     1,137
drain output              517     0       1       0     0     0      0     0     0     518
control                   182     0       4       0     3     0      0     0     0     189
input ports               0       0       16      0     712   340    0     0     0     1,068
scan chains               0       0       373     6     2,719 6      0     0     0     3,104
clock                     0       0       0       0     0     0      355   0     0     355
unnamed logic             9       0       0       0     0     0      0     0     0     9
every group               25,168  1,316   1,656   22    4,209 346    355   256   0     33,328
========================= ======= ======= ======= ===== ===== ====== ===== ===== ===== ======

By stage: global placement added 1,194 of the setup buffers; placement 637
rebuilt cells, 226 setup buffers, the 346 port buffers and the 256 tie
cells; the clock tree stage 3,303 hold cells, 342 rebuilt cells, 146 setup
buffers and the 355 clock buffers; global route 474 hold cells and 337
rebuilt cells; the routed ECO 432 hold cells. Capacitance, length and
antenna repair added none. The synthesized count fell from 26,126 to 25,168
where logic was rebuilt.

Causes, read from the paths and the stage logs:

- Scan chain hops, 2,719 hold cells. The chains were stitched by place
  before the tree, so neighbours in a chain often sit on different clock
  leaves, gated and free. A hop is a flop's output straight into the next
  scan input, and the tree's spread at FF (121.4 to 144.2 ps over 6,273
  sinks after the tree) puts many captures later than their launch by more
  than the hop's delay less the 10 ps uncertainty. The tree stage's repair
  reported 2,512 of its 3,291 buffers between registers.
- Input ports, 712 hold cells. Every input is budgeted from the mean clock
  arrival with a minimum input delay of 0, so it needs the later registers'
  offset, the 10 ps uncertainty and the early derate: before repair at the
  tree stage the 200 worst inputs missed hold at FF by 29.2 ps at most and
  15.6 ps at the median. A BUFx2 gives about 5 ps at FF, so the repair put
  about five on each input. The kit's delay cells (HB) were barred by the
  general bar on fractional sizes.
- Hold margin. The tree and global route stages repaired hold to 5 ps on
  estimated wires, which read hold worse than extraction, and the repair
  also padded ends that met the margin narrowly (488 buffers at global route
  where the worst hold was 0.0 ps in one trial below).
- Setup buffers of global placement, 1,194. Timing-driven placement buffers
  and sizes twice as it spreads the cells, and keeps what it added.
- Rebuilt logic, 1,316 for 958 synthesized cells. After placement, 39 ends
  failed setup, and the repair resized 11,349 cells and rebuilt 437 cones of
  logic; its message says that before detailed routing all cells are sized
  together, most of them on paths that met.
- SRAM hold zone. The floorplan kept a soft zone beside each SRAM's pin edge
  for five buffers an input (3.186 um wide over the SRAM's height), but R11
  has no cell in front of 529 of the 584 SRAM inputs, one in front of 49 and
  two in front of 6. The zone kept placement off room that logic could use.
- Tie cells, 256. The RTL ties each SRAM's 64 write-mask pins high, and the
  repair gives each pin a tie of its own, since one tie across the pin
  column holds too much wire. They cost 11.2 um2 and were kept.
- Repair settings. The top turned off the repair's crosstalk buffering from
  placement on; the partition had not. Turned off at the partition, it
  changed no cell: the partition's repair had added none of it.

Trials at global route
----------------------

Each trial ran the partition from the floorplan to global route, with
four threads, in a folder of its own. Cells and area are sign-off's count
at global route, before the routed ECO. E1 is the base of the others.

===== ============================================== ======= ========= ======== ======== =====
Trial Change                                         Cells   Area um2  WNS ps   Hold ps  Kept
===== ============================================== ======= ========= ======== ======== =====
R11   release 1.0, at its global route               32,899  5,150.7   0.0      +6.6
E1    repair settings read at every stage            32,899  5,150.7   0.0      +6.6     yes
E2    E1, chains restitched after the tree           30,868  5,005.2   0.0      +2.0     yes
E3    E1, hold padded with the kit's delay cells     32,459  5,043.2   0.0      -0.7     yes
E4    E1, no hold margin before the routed ECO       31,484  5,051.5   0.0      +3.4     yes
E5    E1, SRAM hold zone for one buffer an input     32,065  5,070.0   0.0      +6.9     yes
E6    E1, placement not driven by timing             33,188  5,216.4   -5.7     +2.8     no
E7    E1, setup repair only on failing paths         stopped           -84.2    +2.9     no
C2    E2, E4 and E5                                  30,286  4,937.8   0.0      +6.9
C1    E2 to E5                                       30,240  4,915.4   0.0      +9.6
E8    C1, placement keeps none of its own buffers    30,685  4,970.1   0.0      +4.1     no
E9    C1, spare setup slack given to area and power  29,962  4,892.9   0.0      +0.4     yes
E10   E9, hold padded only where it misses           29,245  4,860.2   0.0      -0.4     yes
===== ============================================== ======= ========= ======== ======== =====

E7's repair left the tree stage 100 ps short, and global route stopped at
-84.2 ps. E6 lost setup that repair could not win back. E8 kept
timing-driven weights without global placement's own buffering; the repair
after placement then needed more rebuilt logic and slew buffers than
placement had added. E1 changed nothing, and stays so that every stage of
both levels reads the same repair settings. The tool's own options (hold
padding only where it misses, spare slack to area and power) are in the
tool layer; the settings (restitch, margins, delay cells, zone) are in the
partition's settings.

Routing E9 and E10 brought two faults to light, both mended before R14:

- The routed ECO repaired hold once and stopped. Its hold repair sized
  cells down where setup had slack, which took setup to -0.8 ps. The ECO now
  repairs in rounds while either margin is short (at most three; two served
  in R14).
- The restitch put the latest leaf's flops first in each chain, so a chain's
  first scan input lay across the die from its port. The port's functional
  budget then left too little setup for the hold pads that the port needed
  (scan_in[4] missed hold by 2.4 ps with 10.9 to 35.6 ps of setup). The
  first flop now stays first, nearest its port, as the last stays last. The
  ECO also puts a delay cell in front of any end that hold repair leaves
  short, where setup has 50 ps of room; in R14 none was left.

Result
------

The routed partition of R14, traced as R11 was:

========================= ======= ======= ======= ===== ===== ====== ===== ===== ======
Group, R14                synth.  rebuilt setup   slew  hold  port   clock tie   total
========================= ======= ======= ======= ===== ===== ====== ===== ===== ======
FIFO                      3,354   40      77      0     0     0      0     0     3,471
setup                     8,778   31      420     0     0     0      0     0     9,229
sample locate             375     0       2       0     0     0      0     1     378
lanes                     6,822   63      535     0     0     0      0     0     7,420
bank 0 to 3 loops         4,935   739     223     9     13    0      0     0     5,919
bank 0 to 3 SRAM pins     406     0       104     18    83    0      0     255   866
drain output              517     0       2       0     0     0      0     0     519
control                   183     0       5       0     3     0      0     0     191
input ports               0       0       15      0     451   305    0     0     771
scan chains               0       0       393     15    9     0      0     0     417
clock                     0       0       0       0     0     0      340   0     340
unnamed logic             14      0       0       0     0     0      0     0     14
every group               25,384  873     1,776   42    559   305    340   256   29,535
========================= ======= ======= ======= ===== ===== ====== ===== ===== ======

By stage: global placement 1,108 setup buffers; placement 241 rebuilt
cells, 214 setup buffers, 305 port buffers and the 256 ties; the tree stage
382 hold cells (320 of them behind the input ports), 380 rebuilt cells, 454
setup buffers and the 340 clock buffers; global route 94 hold cells and 252
rebuilt cells; the routed ECO 83 hold cells in three rounds. Of the 349 port
buffers that placement added, 305 keep their names: the tree stage's setup
repair took out 44, and hold repair sized 33 of the rest into delay cells.

Against R11, each group's change, cells: scan chains -2,687 (hold on the
hops), input ports -297 (hold padded with delay cells), SRAM pins -271 and
bank loops -250 (hold without a pre-route margin, rebuilt logic), setup
-191, lanes -84, clock -15, sample locate -6; control +2, drain output +1,
unnamed +5, FIFO 0. By kind: hold -3,650, rebuilt logic -443 (with 216 more
synthesized cells kept as synthesized), setup +120, port -41, clock -15,
slew +20.

The first routed sign-off of this layout (with a 5 ps ECO hold margin)
read hold at +2.3 ps at an SRAM's address pin and, once the SRAM inputs
were asked for 4 ps more, at +3.9 ps between two registers of bank 1, where
the flow's extraction read +5.1 ps. The ECO margin is now 6.5 ps, and the
SRAM inputs ask 2 ps beyond it; R14 then reads +5.1 ps.

==================================== ============ ============ ==========
Partition figure, sign-off           R11          R14          Target
==================================== ============ ============ ==========
cells, placed (no taps or fill)      33,328       29,535       29,700
cell area                            5,187.4 um2  4,882.6 um2  < 5,187.4
power on the virus run               21.22 mW     20.94 mW     < 21.22
setup slack at SS                    +4.3 ps      +5.5 ps      >= +4.3
hold slack at FF                     +8.0 ps      +5.1 ps      >= +5.0
wire length                          197,239 um   223,814 um
==================================== ============ ============ ==========

Wire length rose by 13.5%: the restitched chains hop between clock leaves
across the core, where the place order ran between neighbours, and every
scan input loads its neighbour's output in functional mode too. Power fell
all the same, by 0.28 mW.

Not checked
-----------

The trials were judged at global route, where hold and the cell counts of
the routed ECO are not yet known; only the last configuration was routed
and signed off. The power of each trial was not measured. Each trial's cell
count holds for its single build at four threads. The ECO's delay cell in
front of an end that hold repair leaves short (``mend_hold``) found no such
end in R14, and in the trial E10 only ends whose setup had too little room;
it has not yet put a cell in a layout.

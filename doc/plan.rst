Visibility resolver plan
========================

The visibility resolver takes micro-polygon records from the binner, resolves
the nearest primitive at each of the four samples of every pixel of a 32x32
tile, and drains the resolved tile to the visibility-buffer writer. It is
built in ASAP7 for a 1.0 GHz core clock as two levels: eight copies of one
hardened partition, each with four 128x64 SRAMs, and a top that holds the
input and hash, the broadcast spine, the drain, the APB registers with their
clock crossing, and a pass-through bus of the shader cluster. The behaviour
at the ports and registers is given in the interface document (Visibility
resolver interface). This document is the specification of the structure,
its floorplan and its clocking, and it derives the main sizes and margins.

Levels
------

============ ============= ============================================================
Level        Module        Contents
============ ============= ============================================================
top          ``resolver``  port registers, footprint and hash, issue with credits,
                           broadcast spine, drain sequencer and output buffer, APB
                           registers and configuration crossing, pass-through bus,
                           reset synchronizers, eight partition instances
partition    ``partition`` input FIFO, setup, sample locate, four lanes (coverage and
                           depth), four atomic-min banks, drain read and bank clear
============ ============= ============================================================

Instance ``u_partitionN`` owns the pixels with ``px mod 4 = N mod 4`` and
``py mod 2 = N div 4``. The north row holds instances 0 to 3 from west to
east and the south row instances 4 to 7, so column ``c`` holds instances
``c`` and ``c + 4``. A footprint of 2x2 pixels therefore always touches four
partitions, one in each of two columns and both rows, or in two adjacent
columns.

The number of sample lanes of a partition is the RTL parameter ``LANES`` of
``partition``. With four lanes a partition takes a record every cycle, which
the throughput target needs. With two lanes each lane handles two samples on
consecutive cycles and the partition takes a record every other cycle.
``LANES`` is 4, as the section on sizes explains.

Top data flow
-------------

The records enter at the west edge and the resolved words leave at the east
edge.

1. The port registers capture ``tri_valid`` and ``tri_data``. ``tri_ready``
   comes from a register.
2. Footprint and hash compute the pixel range of the record, check the input
   contract and map each touched pixel to its partition and coordinates. A
   short skid queue holds the records that were accepted before a stall
   reached ``tri_ready``.
3. The issue stage holds one credit counter per partition. A record issues
   when every partition that it touches has a credit. A record with ``last``
   goes to all eight partitions and needs a credit at each.
4. The broadcast spine carries an issued record east with one register stage
   per partition column. Each column stage drives the north and the south
   partition of its column.
5. After the tile's last record, issue stops. When all eight partitions
   report ``drain_tile_done``, a pending configuration update becomes active
   and the drain sequencer reads the tile in raster order, one pixel a cycle.
   Each read goes to one partition, which reads its four banks at one address
   and writes the clear values there one cycle later. The read data returns
   east over the spine to the output buffer at the east edge.

Partition data flow
-------------------

The signal pins are on the south edge, the SRAMs along the north edge, and
the logic between them flows north.

1. Input registers, then the input FIFO.
2. Setup computes, once per record, the three edge functions and the depth
   term at the pixel origin.
3. Sample locate adds the programmable offsets of the four samples.
4. Each lane evaluates the three edges at its sample with the fill rule and
   interpolates the depth.
5. Each bank reads its SRAM at the pixel address, compares the new depth with
   the stored one (from release 1.2 the whole ``{depth, prim}`` pair, see
   `Release 1.2: bank minimum`_) and keeps the winner in a forward register,
   from which it is written to the SRAM in the next cycle. The
   compare-and-select loop closes in one cycle beside the SRAM, from the read
   data or a forward register back to the forward register. The two updates
   just ahead of a sample are not yet in the SRAM when it is read, so a hit
   on the same address one or two cycles apart takes the forwarded word, the
   nearer one first. Hits three or more cycles apart read the SRAM after the
   earlier write.

The SRAM model returns the old word inverted when a read and a write of one
address share an edge. The design never depends on that case, and the
inversion makes any dependence fail the testbench.

Sizes
-----

Credit round trip and FIFO depth
  At edge E0 the issue stage takes a credit and loads its issue register.
  Counting the edges at which that credit is out:

  ============ ==========================================================
  Edge         Step
  ============ ==========================================================
  E0           credit taken, issue register loaded
  E0+1 to E0+4 spine stages of columns 0 to 3
  E0+5         partition input register (column 3)
  E0+6         FIFO write
  E0+7         pop into setup, ``rec_credit`` register loaded
  E0+8         top return register beside the column
  E0+9         credit register at the issue stage
  E0+10        counter updated
  E0+11        credit taken again
  ============ ==========================================================

  A credit of column 3 is therefore out for 11 edges, and ``FIFO_DEPTH`` is
  11, so a stream of one record a cycle on column 3 never stalls. With four
  lanes the FIFO holds at most one record in normal operation. Its depth
  serves the credit loop and the two-lane option.

Drain round trip and output buffer depth
  The sequencer takes a read credit at edge D. The read reaches column ``c``
  at D+c, the partition returns its word ``DRAIN_LATENCY`` (3) cycles after
  the request is at its pins, and the word enters the return pipeline at its
  own column, so every word reaches the buffer at D+4+3. It leaves at the
  next edge at the earliest, the sent word is registered, and the counter is
  updated one edge later, so the credit is used again at D+10. The buffer
  therefore holds 10 words (nine entries and the output register, 2,560
  flops), and the drain runs at one word a cycle whenever ``vis_ready`` is
  high. With the output buffer empty and no bank clear between them, the
  first word of a tile is valid at the 29th rising edge after the edge that
  accepted its last record.

Size
  The planned size is 26,000 cells per partition and about 17,000 in the
  top. The first synthesis (run R01, on the RTL of commit ``ef407d6``) gave
  24,942 cells for the partition with four lanes and 21,267 with two, so
  ``LANES`` is 4, which is also what the throughput needs. The released RTL
  (commit ``877c760``), with the bank's forward register and other later
  changes, synthesizes to 26,126 cells (R11 and R14), the count from which
  the placed sizes below start. The top was first estimated at 15,000 cells,
  but its output buffer alone holds 2,560 flops (ten drain words) and the
  spine's return merge a 256-bit register and selector in each of three
  columns, so it synthesized to 17,057 cells, of which 7,798 were registers.
  The mended top RTL (commit ``509eeb7``) adds a staged copy of the 96
  configuration bits and synthesizes to 17,388 cells (R39). The run record
  of the first synthesis has the details.

  As placed, taps and fill aside, one partition has 29,535 cells and the
  top 25,102, so the whole block holds 261,382 cells and 32 SRAMs
  (release 1.1, runs R14 and R15), against the specification's first
  estimate of about 223,000. Release 1.0 placed 33,328, 25,480 and 292,104
  (R11, R12). In the partition the difference from synthesis is, by the
  trace of R13: 1,776 setup buffers (1,108 of them from timing-driven
  placement), 559 hold cells (451 at the input ports, whose budgets count
  from the mean clock arrival with no minimum delay outside), 873 cells of
  logic rebuilt for setup in place of 742 synthesized ones, 340 clock
  buffers, 305 input port buffers, 256 tie cells for the SRAMs' write masks
  and 42 slew buffers. Release 1.0's partition held 4,209 hold cells, 2,719
  of them on scan chain hops stitched before the clock tree; its chains are
  now restitched by clock leaf and arrival. The top's own growth is mostly
  setup buffers on the long spine wires and hold cells at the pass-through
  and record inputs (R10, R15).

Partition port budgets
  Every partition port is registered inside the partition, and the budgets
  count from the mean clock arrival, so the partition's own tree latency
  cancels. An input keeps 200 ps inside the partition (port buffer about
  30 ps, up to 30 um of wire, flop setup of 30 to 40 ps at SS, skew, derate
  and margin), so its input delay is 770 ps. An output keeps 250 ps
  (clock-to-output of about 80 ps derated, the buffer into the pin load and
  the wire), so its output delay is 720 ps. The top gets the rest of the
  cycle for its register and the 40 to 80 um of buffered wire between the
  spine and the partition pins. Hold is checked from 0 ps both ways, so the
  partition repairs hold at its own inputs and the spine needs no hold
  buffers.

Clocking
--------

``clk`` enters at the west end of the spine. The top's tree runs a trunk
along the spine with one tap for each partition column, which feeds both
partitions' ``clk`` pins and the column's spine registers. The partition's
tree starts at its ``clk`` pin and has a stated latency from that pin to every
sink of about 220 ps at SS, held within 20 ps, which its timing views carry.
The top balances its own registers (port, spine and pass-through) to the
partition pins plus that latency, so the trunk has at most about 300 ps.

=============================== ========== ======================================
Item                            Budget     Derivation
=============================== ========== ======================================
partition pin to sink (SS)      220 ps     a tree of about 5,000 sinks on M5
top trunk to partition pin      300 ps     590 ps less the partition's latency
                                           and a margin of 70 ps
insertion delay, port to sink   590 ps     specification
skew across both levels         100 ps     specification
=============================== ========== ======================================

Without this balance, spine registers would be clocked about 165 ps before
the partition registers that they feed, and at FF about 75 ps of hold would
be missing on every top-to-partition path.

``pclk`` clocks only the APB block at the west end. It is asynchronous to
``clk``.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Each event that sends an update copies the three configuration registers
into a staged copy in the ``pclk`` domain: a ``COMMIT`` write, the release of
``presetn`` (which loads the reset values) and the answer to the core's
request after ``rst_n``. When the update starts, a holding register loads the
staged copy. The holding register has no reset and stays unchanged until the
acknowledge comes back. A four-phase request and acknowledge cross through
two-flop synchronizers. The core loads the held values into its pending copy
under the synchronized request, so the crossing is qualified and the data is
stable for at least two ``clk`` cycles before it is sampled. A commit made
while an update is in flight is held and sent afterwards, with the values of
its own write.

Status reads use a second four-phase handshake in the same way. The core
loads the answer only while it runs. The answer and its acknowledge have no
reset, so ``rst_n`` never changes them while the APB side may sample them,
and the acknowledge falls only with the request. After ``rst_n`` the core
reports that it runs only once a read that met the reset has ended, so the
APB side ends such a read with an error.

Resets
~~~~~~

``rst_n`` and ``presetn`` each pass through a three-stage synchronizer. The
first stage only feeds the second. The logic resets from the third stage. The
ports of the domain (``tri_ready``, issue, ``vis_valid`` and ``apb_pready``)
are held inactive while the second or the third stage is low, so they stop one
cycle before the logic enters reset and start one cycle after it leaves. All
logic resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. In scan mode the synchronized resets are held inactive.

The partition credit counters reset to 0 and are loaded with the FIFO depth
when every partition reports its first bank clear done after ``rst_n``. A
later clear never adds credits, so credits always equal free FIFO entries.
Before a bank clear that follows a configuration update, the top stops issue
and waits until every credit is back.

Test
----

Full scan with clock gating. The flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement, in
chains of at most about 1,000 flops, separately for ``clk`` and ``pclk``. No
chain ends on the first stage of a synchronizer. The partition has six chains
with their own ``scan_in`` and ``scan_out`` pins, which the top connects to
its ports 6N to 6N+5. The top has nine ``clk`` chains and one ``pclk`` chain
of its own. After the clock tree is built, the top's chains are stitched
again, the flops of each clock leaf together and the leaves from the latest
arrival at FF to the earliest, so that no flop shifts into one clocked later
and shifting needs no hold cells. In the ``shift`` mode ``scan_mode`` holds
the resets inactive and opens every clock gate.

Floorplan
---------

============================ ==============================================================
Item                         Plan
============================ ==============================================================
partition outline            about 3:2, wider than tall, 53% starting utilization of cells
                             and SRAMs over the core
partition pins               every signal pin on the south edge on M5, centred on ``clk``;
                             supplies as M6 straps over the whole width
SRAMs                        four ``fakeregfile_128x64`` flush with the north core edge in
                             two back-to-back pairs (R0 and MY), each pin edge facing its
                             own bank logic
top                          two rows of four partitions, north row R0 and south row MX, so
                             every pin edge faces the spine between the rows
channels                     plain channels of at most 12 um between partitions and at the
                             die edges
layers                       partition signals M2 to M5 with M1 for cell pins only, supplies
                             up to M6; top signals M2 to M7, only M7 over a partition; M8
                             and M9 power only
============================ ==============================================================

Power grid and IR drop
----------------------

The partition has M1 and M2 follow-pins, M5 straps and M6 straps, which are
its supply pins. The top has follow-pins in the spine and channels, M7 straps
that land on the partitions' M6 pins, and an M8 and M9 mesh. The M7 straps
come in close VDD and VSS pairs, twelve to a column step, so that every
channel has a pair inside its left halo, and one more pair stands inside the
right halo of every channel. No channel cell is then fed along more than half
a channel of M1 and M2 rail.
The supply bumps form one array of 50 um pitch over the whole die, centred on
it, and VDD and VSS alternate along every row and every column. A supply
therefore has a bump every 100 um along a row, and the next row's bumps of it
stand halfway between. On the released die the array has 11 columns and 4
rows, 22 VDD and 22 VSS bumps. Each bump lands on a 16 um square on M9, and
the top's feed points lie on the M9 straps inside those squares. Four M9
straps, VDD and VSS in turn, run under each bump column, so that a bump of
either supply has two straps of its own under it. Between two columns stand a
group of three VDD straps and then a group of three VSS straps, so that each
supply has five M9 straps in every 50 um and no cell lies more than about
25 um across the M8 straps from an M9 strap of either supply.

The limit is 3% static drop per rail at 1.25 times the virus power, and 2% at
every clock buffer. Static drop scales with current, so at the virus power
itself the limits are 2.4% and 1.6%. A partition cell sees the top's drop at
the partition pin above it plus the partition's own, so the shares are:

================================ ========= ==================================
Path                             Share     Reason
================================ ========= ==================================
bump to partition pin (top)      1.0%      every top cell, clock buffers too
partition pin to cell            1.4%      2.4% less the top's share
partition pin to clock buffer    0.6%      1.6% less the top's share
================================ ========= ==================================

Each SRAM counts as exactly 1.5 mW (a read and a write every cycle) in the
power and IR runs. The shipped SRAM Liberty view gives about 5.4 mW of
clock-pin energy alone, so every step reads a run-time copy of it without
internal and leakage power, with pins and timing unchanged. SRAM timing rests
on that typical-only view, so SRAM figures are estimates.

Timing budgets
--------------

================================ =====================================================
Item                             Figure
================================ =====================================================
core period                      1,000 ps at SS 0.63 V 100 C, uncertainty 30 ps setup
                                 and 10 ps hold, 5% OCV, 10% more on the SRAMs
triangle input                   1,000 - 400 - 30 = 570 ps to the first register
visibility output                1,000 - 450 - 30 = 520 ps from the last register
pass-through segment             1,000 - 550 - 30 = 420 ps for about 80 um of M7
bank loop                        1,000 - 30 - 240 - 30 = 700 ps before OCV for
                                 forward select, compare and select, from the SRAM's
                                 read delay (218 ps in its typical view, 240 ps with
                                 the constraints' 10% late derate, which replaces
                                 the 5% OCV on the SRAMs) to the forward register's
                                 setup; an earlier figure of 276 ps counted the
                                 typical delay as 240 ps and both derates
APB                              2,500 ps each way
================================ =====================================================

Release 1.2: bank minimum
-------------------------

Release 1.2 changes the compare of the four banks and nothing else. Each bank
keeps the smaller ``{depth, prim}`` pair as a 64-bit unsigned value, so that
equal depths resolve to the lower primitive ID whatever the order of the
records (interface document, section Bank update). In the bank's RTL,
``wins`` becomes ``less(depth) or (equal(depth) and less(prim))``.

The partition is placed eight times and the chip floorplan holds its pins
and outline, so the change is made as an ECO on the signed-off layouts of
release 1.1 rather than by a new build.

Sources and build
~~~~~~~~~~~~~~~~~

Release 1.1's ``rtl/``, ``tb/``, constraints, flow scripts and settings stay
as they are, and ``make`` still rebuilds release 1.1's databases from them.
The changes of release 1.2 are two patches in ``eco/``:

=================== =========================================================
Patch               Change
=================== =========================================================
``eco/rtl.patch``   the bank's compare
``eco/tb.patch``    the reference model's rule and the new tests, which share
                    one run because the testbench allows twelve runs and
                    release 1.1 has eleven
=================== =========================================================

``make eco-sources`` copies the sources to ``build/eco/src`` and applies both
patches to the copy. It fails unless each patch applies exactly as written,
with no offset or fuzz. The ECO itself is a scripted stage in
``flow/bank_minimum/`` that starts from release 1.1's routed partition
database. Release 1.2 has two sign-off configurations of its own. Both
include the same locked limits as release 1.1, and each adds a ``[frozen]``
table and goals for the ECO.

============================== ==========================================================
Configuration                  Design
============================== ==========================================================
``signoff/partition_eco.toml`` the partition after the ECO stage, with synthesis of the
                               patched RTL as its reference
``signoff/resolver_eco.toml``  release 1.1's top with the ECO partition's views and GDS
============================== ==========================================================

``make signoff`` builds release 1.1, then the ECO, and runs all four
configurations. Release 1.2 takes the checks of release 1.1 on the new
design: the patched testbench on the patched RTL and on both ECO netlists,
mutants and coverage of the patched partition, equivalence of the ECO
netlist to the patched RTL, scan shift through every chain, the four-state
reset run, flat timing at SS and FF, both drop limits summed, skew and
insertion across the hierarchy, and the Vt share.

Compare outputs
~~~~~~~~~~~~~~~

In release 1.1's routed netlist, synthesis has merged the depth compare into
the forward select, so no single ``wins`` net exists to patch.
``scripts/bank_compare.py`` (``make eco-locate``) therefore finds, for each
bank, the nets at which the depth compare is first complete, called compare
outputs here. It reads the routed netlist and the cell functions of the
kit's slow Liberty, and simulates each bank's cone on 4,096 random samples,
about a third of them with equal depths. A compare output is a net whose
value is a function of the depth compare and the two forward selects, and
which changes with the compare. Each one is either set or cleared when the
pair wins on ``prim`` at equal depths. The script first checks that the
netlist follows release 1.1's rule. It then checks, by the same simulation,
that the compare outputs carry the new rule to all 64 result bits when they
take their new values. On release 1.1's routed netlist it finds these
compare outputs, where ``prim_wins`` marks a win on ``prim`` at equal depths
(see `Patch`_):

==== =============== ==================== ========================
Bank Compare outputs Set by ``prim_wins`` Cleared by ``prim_wins``
==== =============== ==================== ========================
0    5               1                    4
1    4               1                    3
2    1               0                    1
3    2               0                    2
==== =============== ==================== ========================

Patch
~~~~~

The patch of a bank selects the stored ``prim`` from the two forward
registers and the SRAM's read data in the same way as the bank, tests depth
equality on the stored-depth nets that the old compare already reads, and
compares ``prim``. It joins the two as
``prim_wins = depth equal and prim less``. Each compare output keeps its
driver, which now drives one new gate only, and that gate drives the old
loads. Where the compare output selects the record, the new gate is an OR
with ``prim_wins``. Where it selects the stored pair, the new gate is an AND
with the complement of ``prim_wins``.

``flow/bank_minimum/measure.tcl`` (``make eco-measure``) takes each patch's
budget from the routed layout: the arrival time of every net that the patch
reads, and the time by which the loads of each compare output need it, with
their wire and pin load. Synthesis maps each bank's patch against that
budget to gates of two to four inputs in LVT and RVT at SS
(``make eco-patch``). The patches of banks 0 to 3 map to 171, 171, 172 and
174 cells, 688 in all.

ECO stage
~~~~~~~~~

``flow/bank_minimum/apply.tcl`` builds the ECO partition from release 1.1's
routed database in these steps:

1. Remove the fill and lock every cell of release 1.1.
2. Insert the patches. Each new cell starts at the drivers of the routed
   nets that it reads and the centre of the new nets that it joins, and
   timing-driven global placement then places only the new cells, which are
   legalized in free sites.
3. Give the patch its drive on placement estimates by sizing and buffering
   its own cells. The old cells and nets are kept from repair.
4. Route again only the nets whose pins changed, and extract.
5. Pad the ends whose hold the new wires took under the flow's margin of
   6.5 ps, with new delay cells, and route those nets.
6. Swap to SLVT the cells of a path that misses 5 ps of setup, latest path
   first. A swap keeps the cell's footprint, pins and wires. Delay cells and
   cells within 10 ps of the hold margin keep their threshold.
7. Fill the rows again and write the database.

The timing views are then written one corner in each session, and the GDS is
merged. This stage is the only step of the flow that may use SLVT cells,
because a threshold-voltage swap recovers setup without moving a placed
cell. The project's Vt check (``make vt-share``) holds SLVT to the
specification's 32% of cells.

Loop budget
~~~~~~~~~~~

The bank loop runs from the forward registers and the SRAM's read data
through the forward select, the depth compare and the 64-bit select back to
the forward register, within the 700 ps before OCV of `Timing budgets`_.
Release 1.2 adds the joining gate between a compare output and the select's
fanout. The gate drives the loads that the compare output drove, 1.2 to
41.4 fF of wire and pins on release 1.1's routed layout (at most 38.7 fF in
bank 0 and 41.4 fF in bank 1).

The delays below come from the kit's SS Liberty tables (LVT and SLVT, 0.63 V,
100 C). Each figure is interpolated linearly in the cell's delay tables at
the given input slew and load, and is the worst of rise and fall over both
inputs, in ps before OCV.

=========== ===== ===== ===== ===== ===== =====
\           20 ps input slew  40 ps input slew
----------- ----------------- -----------------
Gate        16 fF 26 fF 39 fF 16 fF 26 fF 39 fF
=========== ===== ===== ===== ===== ===== =====
OR2x2 LVT   63.6  89.1  122.2 68.5  94.1  127.2
OR2x2 SLVT  53.4  74.9  102.9 56.9  78.5  106.5
OR2x4 LVT   57.8  68.9  82.3  63.1  74.1  87.4
OR2x4 SLVT  47.3  56.8  68.3  52.0  61.5  72.9
OR2x6 LVT   44.4  52.0  61.1  49.6  57.3  66.3
OR2x6 SLVT  36.4  42.9  50.7  40.9  47.4  55.2
AND2x2 LVT  64.1  89.7  122.8 68.2  93.8  126.9
AND2x2 SLVT 53.3  75.0  103.0 55.9  77.5  105.5
AND2x4 LVT  42.6  55.5  72.2  47.1  59.5  76.1
AND2x4 SLVT 35.2  46.2  60.3  39.5  48.7  62.7
AND2x6 LVT  40.9  49.3  60.6  47.1  54.3  65.3
AND2x6 SLVT 34.1  41.0  50.5  39.5  45.7  53.7
=========== ===== ===== ===== ===== ===== =====

With the 5% OCV, an x6 gate takes at most 69.7 ps in LVT and 58.0 ps in
SLVT at 39 fF and 40 ps slew. The x2 gates take over 100 ps at that load, so
the heavily loaded compare outputs need an x4 or x6 gate.

The slack of each bank's loop in release 1.1 comes from the flow's timing of
R14's routed partition with extracted parasitics, as the worst path to the
forward register's inputs (``flow/bank_minimum/measure.tcl``):

==== =========== =========== ==========
Bank Setup at SS Setup at FF Hold at FF
==== =========== =========== ==========
0    +96.1 ps    +379.2 ps   +24.1 ps
1    +98.8 ps    +386.1 ps   +36.1 ps
2    +90.4 ps    +368.1 ps   +33.4 ps
3    +101.1 ps   +387.2 ps   +30.7 ps
==== =========== =========== ==========

The tightest compare output of each bank is below, with an estimate of the
slack that it keeps behind an x6 joining gate in LVT at 40 ps slew with OCV.
Its load and slack are those of R14's routed partition.

==== ======== ============= =============== ==========
Bank Load     Slack in R14  Joining gate    Left
==== ======== ============= =============== ==========
0    38.65 fF +96.1 ps      OR2x6, 69.4 ps  +26.7 ps
1    41.37 fF +98.8 ps      OR2x6, 71.4 ps  +27.4 ps
2    7.76 fF  +90.4 ps      AND2x6, 42.5 ps +47.9 ps
3    33.43 fF +114.8 ps     AND2x6, 63.5 ps +51.3 ps
==== ======== ============= =============== ==========

The first estimate for release 1.2 assumed about +25.8 ps at SS in banks 0
and 1, with which the new gate would have taken those loops below zero in
LVT. The measurement replaces that estimate. With it the joining gate fits
in LVT, with about 27 ps left in the tightest loops, before counting the
time that each old driver gains from its lighter load. The SLVT swaps stay
in the ECO stage as its recovery step.

Frozen layouts
~~~~~~~~~~~~~~

Each level's ``[frozen]`` table compares the ECO layout with a start
database of release 1.1:

========== ============================================== ========================
Level      Start                                          Kept
========== ============================================== ========================
partition  release 1.1's routed partition                 ports, pins, pin order,
                                                          outline, placement,
                                                          clock tree
top        release 1.1's top database, written by make    logic, placement, pins,
           from its final DEF in the database schema that pin order, outline
           the check's OpenROAD reads
           (``build/eco/resolver/start.odb``)
========== ============================================== ========================

Release 1.2 first took for the top a DEF copied from release 1.1's top.
The ECO partition's views needed no change of the top, so that start equalled
the final DEF byte for byte, and the check refuses a start that is the final
layout itself (R17, review row ECO-5). Release 1.2.1 gives it a database of
release 1.1's top instead. The layout tool's own database
(``build/resolver/final.odb``) was tried first and can't serve: the check
opens it with its own OpenROAD, which stops on the newer schema (R18).

The partition's table has no exception for fill. Its placement check
compares only cells with signal pins, so an exception for the fill that the
stage removes and refills would match no change, and an entry that matches
nothing fails the check. An ``except`` entry is written only for a cell that
really changes, with its reason.

The top is changed only if a report shows that the new partition views need
it, and then by a separate scripted timing ECO with hold buffers and sizes,
which keep its logic. The ECO partition's clock latency at SS and at FF must
stay within 1 ps of R14's. The project's script checks it
(``make eco-latency``) before the top is signed off, because flat hold at FF
keeps only +2.7 ps (R15) on a top input path whose budget counts from the
mean clock arrival, and about 95% of the sinks are in the partitions.

ECO goals
~~~~~~~~~

The goals of the ECO partition were fixed before the ECO first ran:

================ =========== ==================================================
Figure           Goal        Derivation
================ =========== ==================================================
cells added      860 at most 688 patch cells x 1.25, never raised above 1,000
setup at SS      +4.25 ps    release 1.1's goal
hold at FF       +5 ps       release 1.1's goal
virus power      21.35 mW    2% above R14's 20.94 mW
================ =========== ==================================================

Figures measured on the ECO layouts belong in the ECO's run records in
``runs/``.

Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is a faster grade of release 1.2's design, for a cluster clocked
at 1.1 GHz. It keeps release 1.1's outlines, the partition's pin map and
SRAM places, and the top's partition places, channels, pins and bumps, so
that it drops into the same chip floorplan. Both levels are built again from
synthesis of the patched sources (``rtl/`` with ``eco/rtl.patch``) at a core
period of 909 ps, in ``build/grade/``, beside the released builds, which
keep their settings and figures. ``grade.mk`` holds the build; the sign-off
configurations are ``signoff/partition_1100mhz.toml`` and
``signoff/resolver_1100mhz.toml``, which include the locked limits of those
names.

Sources and settings
~~~~~~~~~~~~~~~~~~~~

The constraints take the core period from ``CORE_PERIOD_PS``, a mode
variable of the grade's configurations that the build also exports to every
step of the grade, and 1,000 ps without it, so the released builds read the
same constraints as before. Each level's grade settings
(``flow/partition/settings_1100mhz.tcl``, ``flow/resolver/settings_1100mhz.tcl``)
read the released ones and change only what the grade needs: the period,
which they check against the build's, release 1.1's partition core
(121.392 x 81.000 um, so the floorplan does not size the core from the
grade's netlist), and SLVT for repair. Synthesis of the grade may take SLVT
cell by cell, beside LVT and RVT. Every setting added to a shared script
keeps its released value by default.

Period and ports
~~~~~~~~~~~~~~~~

================================ =====================================================
Item                             Figure at 909 ps
================================ =====================================================
core period                      909 ps at SS 0.63 V 100 C, uncertainty 30 ps setup
                                 and 10 ps hold, 5% OCV, 10% on the SRAMs' typical
                                 view; hold also at FF. ``pclk`` 5 ns, shift 10 ns
triangle input                   909 - 400 - 30 = 479 ps to the first register
visibility output                909 - 450 - 30 = 429 ps from the last register
pass-through segment             909 - 550 - 30 = 329 ps for about 80 um of M7
core reset and scan ports        half the period, 454.5 ps each way
APB                              2,500 ps each way, as before
port registers' clock arrival    the sign-off bar on its distance from the mean, the
                                 larger of 5% of the period and 30 ps: 45.5 ps
clock insertion and skew         590 ps and 100 ps across both levels, as before
================================ =====================================================

The partition's ports are split with the top's spine. At 1,000 ps the
partition kept 200 ps from pin to register and 250 ps from register to pin
after the 30 ps of uncertainty, and the spine took the rest (770 and
720 ps). The partition's own port paths bind: its worst setup path in R16 is
a FIFO input at +6.5 ps, and the same inputs carry the hold cells that hold
at FF needs, so its windows can't shrink. The spine has room: in R15 the
top's worst path into a partition pin keeps +249.3 ps at SS (``rst_n``; the
data pins more) and its worst path out of one +177.5 ps, both on the
partition views of R14. The grade first kept the partition's windows and
gave the spine the whole 91 ps (input delays of 679 ps). In R19 the FIFO's
input registers then bound both setup at SS (+3.5 ps) and hold at FF
(+2.4 ps): their clock arrives 27 ps before the budgets' reference register
at SS and 27 ps after it at FF, and no margin or delay cell opened that
window (R19's trials). The grade partition therefore keeps 220 ps from input
pin to register (``PARTITION_INPUT_PS``, input delays of 659 ps) and 250 ps
from register to pin (output delays of 629 ps), which leave the spine about
+138 ps and +86 ps on R15's paths.

Bank loop
~~~~~~~~~

The loop has 909 - 30 - 240 - 30 = 609 ps before OCV, 91 ps less than at
1,000 ps. R16's loop slacks at SS (+45.2, +48.0, +26.3 and +55.6 ps in banks
0 to 3) less 91 ps are -45.8, -43.0, -64.7 and -35.4 ps, so up to about
70 ps must be recovered to keep the goal of +4.5 ps. SLVT is about 17%
faster than LVT at SS in the kit's tables, while wires do not speed up, so
the plan rests on the split of each loop between cells and wires, read on
the grade's placement before any detailed route (``make grade-loops``). A
fresh synthesis of the 64-bit compare at 909 ps should also do better than
the ECO's patch. The one RTL change allowed is a restructure of the bank's
compare, proved equivalent to release 1.2's RTL, applied as a patch of its
own after the ECO patch, and only if the loop report shows that SLVT is not
enough.

Top paths to read first
~~~~~~~~~~~~~~~~~~~~~~~

The top's worst path in R17 runs from ``vis_ready`` to the enable of an
output buffer entry's clock gate at +67.1 ps, which becomes about -23.9 ps at
909 ps; the output gate's enable (+84.6 ps) becomes about -6.4 ps, the input
entry registers (+89.1 ps) -1.9 ps, and ``l2_north_data`` to the
pass-through stage (+96.2 ps) +5.2 ps. The gate's early clock and the cells
of the enable are read before any change. The grade top is a new build, so
these paths are synthesized and placed again at 909 ps with SLVT allowed.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT is allowed in the grade's synthesis and repair wherever a path needs
it, at most 32% of the cells of each level and of the whole block, checked
by the project's script. The grade's first synthesis took SLVT for 4,721 of
26,123 partition cells (18%) and 632 of 17,093 top cells (3.7%), so the
estimate of the whole block is about 16%, within the limit. Leakage and the
virus power are reported beside release 1.2's.

Power and drop
~~~~~~~~~~~~~~

Each SRAM counts 1.65 mW, because the specification's 1.5 mW is a read and
a write every cycle at 1.0 GHz and the energy of an access is fixed.
Leakage at the typical corner is negligible (R16: 0.02 of 21.26 mW), so the
virus power and the static drop scale by 1,000/909 = 1.10. The top's own
drop of 0.92% (R17) would become about 1.01%, over the released 1.0% top
share, while the partition's 0.35% becomes about 0.38%. The grade's locked
limits therefore split the same totals differently:

================================ ========= ==================================
Path                             Share     Reason
================================ ========= ==================================
bump to partition pin (top)      1.1%      every top cell, clock buffers too
partition pin to cell            1.3%      2.4% less the top's share
partition pin to clock buffer    0.5%      1.6% less the top's share
================================ ========= ==================================

Summed at 1.25 times the virus power, R17's 1.53% at a cell and at a clock
buffer become about 1.7%, against 3% and 2%. The top's grid may be
strengthened where its drop map shows the need, at the ``l2_north`` port
buffers first.

Measured: the grade top's own drop read 1.20% on VDD and 1.10% on VSS
(R24), 31% above R18's at the north edge rows where the estimate above took
10%. The excess was not in the grid's straps but in the rails of the two
outermost rows, into which legalisation had packed the edge pins' port
buffers; a denser M8 mesh (R23) did not route clean and would not have
reached those rails. The grade top therefore pads every cell within 4.6 um
of the core's north or south edge by four sites at each side, which spreads
them over more rows and rails: 0.97% and 1.02% (R25). The summed drop came
out at 1.62%, near the estimate.

Correlation
~~~~~~~~~~~

The flow's timing and the sign-off command's differ in both directions
(R16: the command read the partition's setup 3.2 ps better and its hold
0.5 ps worse; R17: the top's both worse). On the grade's first routed
partition the two are compared on the worst 100 endpoints, setup and hold
apart, at SS and FF, and margin is carried only where the flow reads
optimistic.

Goals
~~~~~

Each level's configuration has goals of setup at SS of at least +4.5 ps and
hold at FF of at least +5 ps. The project's checks on both levels together:
flat setup and hold at SS and FF of at least 0, insertion within 590 ps and
skew within 100 ps at SS and FF, the summed drop at 1.25 times the virus
power within 3% at every cell and 2% at every clock buffer, SLVT within 32%
at each level and in the whole block, scan shift through every chain, the
four-state reset run, equivalence of each grade netlist to the patched RTL,
and the virus activity.

Release 1.3.1: the grade's idle-update sweep
--------------------------------------------

Release 1.3 ended open at both grade levels on one run of the locked
testbench: at 0.909 ns the ``idle_update`` sweep never offered a record on
the edge at which the core takes an idle update, the hazard of the design
review's row R2-3. The cause was proved on the unchanged bench before any
change (R26): the sweep counted ``clk`` edges from a ``pclk`` edge whose
phase against ``clk`` moves between trials at a ratio of 5.5, so the update's
arrival moved by an edge between trials. No trial showed a fault of the
design.

=================== =========================================================
Item                Decision
=================== =========================================================
fix                 ``eco/tb_grade.patch``, applied after ``eco/tb.patch``
                    to the grade's copy of the bench only; the sweep counts
                    from the first ``clk`` edge after the ``pclk`` edge that
                    completes the commit's write, and repeats in each phase
                    bin that the ratio gives (the verification notes'
                    section on release 1.3.1)
locked              ``tb/`` and ``eco/tb.patch`` stay as they are; the grade
                    patch is locked once release 1.3.1 lands
layouts             release 1.3's (R22, R25): no RTL, constraint, flow
                    script or setting changes
sign-off            both grade configurations whole with ``--record`` and
                    then ``--release``, with bench, gate simulation,
                    coverage and mutants now judged at 0.909 ns
=================== =========================================================

Release 1.2.2: the 1.0 GHz top on the partition's sign-off extraction
----------------------------------------------------------------------

Release 1.2.1's top was signed off (R18) against Liberty views of the ECO
partition that the layout flow wrote from its own extraction, and release
1.2's hand-off gave both levels' SPEF and Liberty from that extraction,
under a manifest naming R17, the top run that ended open. The two
extractions differ in both directions by level (R19), so an integrator who
timed the block with those views would not reproduce its sign-off. The
grade already makes its partition views from the partition's sign-off
extraction and checks its hand-off against the sign-off runs; release 1.2.2
takes the same method at 1.0 GHz. No RTL, constraint or test changes.

=================== =========================================================
Item                Decision
=================== =========================================================
partition views     each corner's Liberty view of the ECO partition, one
                    corner a session, from ``partition_eco``'s sign-off
                    extraction of that corner; ``make eco`` signs the
                    partition off before it writes them. One make template
                    writes the views of every partition layout, with the
                    sign-off extraction where one is named (the ECO and the
                    grade) and the flow's own otherwise (release 1.1). The
                    ECO partition's layout, GDS, LEF and R16's figures stay
top sign-off        ``resolver_eco`` in place, whole with ``--record`` and
                    then ``--release``, against those views. A failing path
                    is fixed only by a scripted timing ECO of hold buffers
                    and sizes on release 1.1's routed top, which the
                    ``[frozen]`` table allows; no view, constraint or limit
                    changes to pass
correlation         the top's worst setup at SS and hold at FF in each mode
                    with the flow's views (R18's) beside the new run's, and
                    the partition pins whose slack moved most (``make
                    eco-view-shift``); flat timing on the new runs beside
                    R18's
hand-off            one recipe for releases 1.2.2 and 1.3.1: each level's
                    SPEF is its sign-off extraction, its Liberty is made
                    from it, its DEF and GDS are the files that its run's
                    report names and its netlists are written from that DEF;
                    the manifest names the runs and stops on a mismatch.
                    Release 1.1's ``make handoff`` stays as released
configurations      release 1.2.1 stays buildable from its commit; release
                    1.1's, the ECO partition's and the grade's
                    configurations and figures do not move
README              short and for the integrator; the history of earlier
                    releases moves to the release note
=================== =========================================================

Release 1.4: the narrow derivative
----------------------------------

Release 1.4 is a derivative of release 1.2.2 for a smaller shader cluster,
which leaves the resolver a slot of at most 450 um from east to west and
250 um from north to south. Release 1.2.2's top is 530.928 um wide, so it
does not fit. The derivative keeps release 1.2.2's design and changes its
outlines, so that four partition columns fit the slot's width. The released
builds keep their settings, configurations and figures.

Outline
~~~~~~~

No partition of about 3:2 at 53% fits the slot. Four columns within 450 um
leave at most 102.5 um for the width of each partition. A 3:2 partition of
that width is about 68 um tall, which holds the released cells and SRAMs
only at about 76% utilization.

For this derivative only, its specification therefore replaces two
outlines. The partition's outline of about 3:2 in the block's requirements
becomes a square of the released partition area, and the top's released
outline becomes the slot. Every other requirement stays as released: the
function, the ports and their edges, both clocks, every budget, the IR
limits and their shares, the Vt mix, skew and insertion, the bump pitch and
the layer rules.

Levels and build
~~~~~~~~~~~~~~~~

The derivative has two levels of its own, ``partition_narrow`` and
``resolver_narrow``. Each has its own locked limits and its own sign-off
configuration. Both are built in ``build/narrow/`` from the ECO's
synthesized netlists, because synthesis takes nothing from the outline. The
flow's own stage scripts build them with the derivative's settings files,
``flow/partition/settings_narrow.tcl`` and
``flow/resolver/settings_narrow.tcl``, which read the released settings
first and then change what the outlines need. Every stage script reads the
settings file that the build names, and the released one by default.

Partition
~~~~~~~~~

==================== ============================= ==================================================
Item                 Derivative                    Derivation
==================== ============================= ==================================================
core                 98.928 x 99.360 um            229 M5 steps of 0.432 um by 368 rows of 0.27 um,
                                                   fixed in the derivative's settings
die                  100.008 x 100.440 um,         0.54 um margin at each side, within the
                     10,044.8 um2                  specification's 10,053 um2
core from netlist    230 steps by 370 rows,        what sizing from the 26,454 synthesized cells
                     10,142 um2                    would give, over the limit, so the core is fixed
utilization          53.4%                         cells 4,120.9 um2 and SRAMs 1,123.6 um2 over the
                                                   core, from the derivative's floorplan stage
aspect               0.996                         the project's check holds it between 0.95 and 1.05
signal pins          618 on the south edge on M5,  two tracks apart, centred on ``clk`` at 50.028 um,
                     20.36 to 79.69 um (59.3 um    from the derivative's pin stage. No released pin
                     of the 100 um edge)           map is used
SRAMs                four, flush with the north    two back-to-back pairs (R0 and MY) at the borders
                     core edge, the pairs at       of the four bank columns. A column is 24.7 um
                     x = 25.164 and 74.844 um      (was 30.3 um), an SRAM 8.36 x 33.6 um
logic depth          about 65.8 um (was 47.4 um)   from the pins to the SRAMs
==================== ============================= ==================================================

The deeper logic makes the paths from the lanes to the banks and from the
SRAMs' read data to the drain registers about 18 um longer.

Top
~~~

==================== ============================= ==================================================
Item                 Derivative                    Derivation
==================== ============================= ==================================================
rows                 two rows of four              north row R0 and south row MX, spine between them
column step          110.16 um (was 132.48 um)     partition 100.008 um and channel 10 um, on steps
                                                   of 0.432 um
channels             10 um                         plain channels, within the requirements' 12 um
edges                5.184 um (x), 5.13 um (y)     die margin outside the partitions
spine                35.1 um                       35 um snapped to 0.54 um
die                  441.072 x 246.240 um,         within the 450 x 250 um slot and the goal of
                     108,610 um2                   112,500 um2
spine at most        38.34 um (die 249.48 um tall) a spine of 38.9 um gives a die 250.56 um tall
==================== ============================= ==================================================

The project's check holds the die's width and height to the slot, not its
area alone, since an area within the goal can still come with a die over
250 um tall.

The spine holds the same top logic, about 25,100 placed cells in release
1.2.2, but is about 17% shorter, so its cell density rises by about a fifth.
The register stage of each partition column stays.

The pass-through bus keeps its two flop stages at the spine's edges, and
each bit runs straight down on M7 at its own x. Each boundary segment is
about 107.5 um of M7 (about 89 um as released), within
1,000 - 550 - 30 = 420 ps.

The top's pins keep the product's edges. The triangle input, the APB, the
clocks, the resets and the scan inputs are on the west edge, the visibility
output and the scan outputs on the east edge, and the pass-through bus
comes in at the north edge and leaves at the south edge. The west and east
pins are placed afresh within the spine's span. Release 1.0's side pin map
would put the 316 east pins at x = 530.9 um, 89.8 um outside the die, and
``clk`` beside a partition. The pin stage stops on any pin that is not on
its die edge.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

==================== ============================= ==================================================
Item                 Derivative                    Derivation
==================== ============================= ==================================================
bump array           5 rows and 9 columns          50 um pitch, centred on the die, which is
                                                   246.24 um tall and 441 um wide
bumps                23 VDD and 22 VSS             VDD and VSS in turn along every row and
                                                   column, against 22 and 22 on the released
                                                   die
M7 straps            ten VDD and VSS pairs per     pitch 11.016 um, where the release has twelve per
                     column step of 110.16 um      132.48 um (11.04 um). Ten divide the step in
                                                   whole database units
==================== ============================= ==================================================

The pin stage and the grid read the same settings, so the M7 tracks that
the pin stage chooses for the pass-through bits keep clear of the straps
that the grid draws. Each outline has its own bump-source file. The
derivative's bump stage writes ``signoff/resolver_narrow.sources.toml``,
and the released configurations keep theirs.

The IR shares are those of release 1.2.2 (`Power grid and IR drop`_). The
top takes 1.0% and the partition 1.4%. The partition's clock buffers take
0.6% of their own, 1.6% in all. Summed at 1.25 times the virus power, the
limits are 3% at a cell and 2% at a clock buffer.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the west end of the spine, as released. The partition's
clock latency is measured again on the derivative's partition and carried
in its views. Insertion stays within 590 ps and skew within 100 ps across
both levels at SS and FF.

=================== ================== ==============================
Partition port      Kept in partition  Delay at the pin at 1,000 ps
=================== ================== ==============================
input to register   240 ps             730 ps
register to output  250 ps             720 ps
=================== ================== ==============================

The spine's wire to a column's partition pins is no longer than released,
because the pin span is the same 59.3 um, the column step is shorter and the
spine is as tall, so the output budget stays. The input budget moves 40 ps
into the partition. Its clock sinks lie up to 100 um from the clock pin
(82 um released), and the mean arrival that the port budgets follow scales
from SS to FF otherwise than the FIFO's input registers at the pins. The
derivative's first layout clocked those registers up to 32 ps before the
mean at SS and up to 25 ps after it at FF, so their window shrank from both
sides, and 200 ps and then 220 ps left their setup at about +1 ps. The top is
timed against the partition's views, which carry the paths behind the pins
as laid out, and flat timing checks the sum, so the 40 ps leave the spine's
budget only on paper. The longer paths of the square partition lie between
its registers, from the lanes to the banks and from the SRAMs' read data to
the drain registers, and the partition's own timing covers them.

Goals at both levels
~~~~~~~~~~~~~~~~~~~~

Each level's configuration has goals of setup at SS of at least +4.5 ps and
hold at FF of at least +5 ps. Flat setup and hold across both levels at SS
and FF must be at least 0.

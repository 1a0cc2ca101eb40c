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
   the stored one and keeps the winner in a forward register, from which it
   is written to the SRAM in the next cycle. The compare-and-select loop
   closes in one cycle beside the SRAM, from the read data or a forward
   register back to the forward register. The two updates just ahead of a
   sample are not yet in the SRAM when it is read, so a hit on the same
   address one or two cycles apart takes the forwarded word, the nearer one
   first. Hits three or more cycles apart read the SRAM after the earlier
   write.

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
  high. The first word of a tile leaves 28 cycles after its last record was
  accepted.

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
  columns, so it synthesizes to 17,057 cells, of which 7,798 are registers.
  The run record of the first synthesis has the details.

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

A commit loads a ``pclk`` holding register from the three configuration
registers. The holding register has no reset and stays unchanged until the
acknowledge comes back. A four-phase request and acknowledge cross through
two-flop synchronizers. The core loads the held values into its pending copy
under the synchronized request, so the crossing is qualified and the data is
stable for at least two ``clk`` cycles before it is sampled. Status reads use
a second four-phase handshake in the same way. A commit made while an update
is in flight is held and sent afterwards.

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
VDD and VSS bumps each sit on a 50 um grid over the whole die, the two grids
offset by 25 um on both axes. Each bump lands on a 16 um square on M9, and
the top's feed points lie on the M9 straps inside those squares.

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
bank loop                        1,000 - 30 - 240 - 30 = 700 ps for forward select,
                                 compare and select, from the SRAM's read delay to
                                 the forward register's setup
APB                              2,500 ps each way
================================ =====================================================

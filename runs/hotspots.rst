Hot spots of the static drop
============================

The resolver shares its static drop limit between the two levels. At the
virus power the top may drop 1.0% from the bumps to every top cell and to
each partition's supply pins, and the partition 1.4% from its pins to its
cells, of which at most 0.6% to a clock buffer. Summed and scaled by 1.25,
every partition cell must stay within 3% and every clock buffer within 2%.
This record describes each hot spot of the drop reports of the final
layouts, the partition's sign-off run R14 and the top's R15 (release 1.1),
what causes it, what was done about it and what that cost in timing, and
sets each spot of release 1.0 (R11 and R12) beside the same place in
release 1.1. The records of R11 and R12, and of R08 and R09 before the
closure work of R10, are kept below. The record also measures
the two grid fixes that were made before those runs in rebuilds of the
earlier grids, and explains the fall of the top's setup slack between R07
and R09. For release 1.2 it sets each bank loop of the partition before the
bank minimum ECO (R14) beside the same loop after it (R16).

Every figure below names its run. R06 to R16 are the records in this
folder, and R17 is the top's sign-off run of release 1.2. The rebuilds are
listed under `Rebuilds`_.

Making the records
------------------

``make hotspots`` reads the sign-off folders of both levels and writes the
tables that this record includes. It runs in about a minute and builds no
layout.

================================= ==============================================
Command                           What it does
================================= ==============================================
``make hotspots``                 both levels' tables, ``hotspots-partition.inc``
                                  and ``hotspots-resolver.inc`` in ``runs/``;
                                  the tables of R08 and R09 were written by it
                                  from those runs' outputs
``make hotspots-partition``       the partition's table alone
``make hotspots-resolver``        the top's table alone
``make hotspots-compare``         one run's regions against the same places in
                                  another run
``make hotspots-bad``             the region finder on a drop file that leaves
                                  out a cell, which it must fail
``make hotspots-eco``             the bank loops before and after the ECO of
                                  release 1.2, ``hotspots-bank-loops-eco.inc``
                                  in ``runs/``
================================= ==============================================

After a new sign-off run, give the run names and, where the outputs lie
elsewhere, the folders:

.. code-block:: sh

   make hotspots HOTSPOT_PARTITION_RUN=R14 HOTSPOT_RESOLVER_RUN=R15

``HOTSPOT_PARTITION_SIGNOFF`` and ``HOTSPOT_RESOLVER_SIGNOFF`` name other
sign-off folders, ``HOTSPOT_VIEWS`` the folder of the partition's timing
views, and ``HOTSPOT_OUT`` and ``HOTSPOT_TABLES`` where the work files and the
tables go. ``HOTSPOT_EARLIER=FILE:LABEL`` times the hot spots of an earlier
run's ``regions.json`` again at the same places, which
``make hotspots-compare`` then sets side by side.

How a region is found
~~~~~~~~~~~~~~~~~~~~~

The script ``scripts/hotspots.py`` reads each rail's voltage file, the final
DEF, the power of every instance and the sign-off report. A hot spot is a
group of cells at 80% of the rail's worst drop or more, where cells within
5 um of one another belong to one group, and its cells are all those within
2 um of the group's box. Tap, fill and decap cells draw no current and are
left out, as ``make ir-check`` leaves them out. The top's voltage file gives
each partition one row, the point where its current is reported to enter the
top, so each partition whose row reaches 80% is a region of its own.

Three named areas are added whatever their drop: the forward registers of
each bank, the clock cells within 10 um of the buffer that drives each SRAM's
clock pins, and the broadcast registers of each column of the spine. Each
area is the box of its registers with the outer 5% on each axis left out.

For each region the table gives:

* the worst own drop on each rail, and its share of the level's worst;
* the summed drop at 1.25 times, which for a partition cell is its own drop
  plus the top's at the partition's row in the worst copy, as
  ``make ir-check`` sums them, for a partition's row the top's drop plus the
  partition's worst own drop, and for a top cell its own drop;
* the current of its cells, and its power density against the level's mean;
* the supply path of its worst cell: the rail under it, the nearest strap
  that feeds that rail on each side, and the nearest supply pin strap or bump;
* the slack of the paths that start or end in it, and apart from those, of
  the paths that only pass through its cells, at SS and FF.

The timing comes from an OpenSTA session on the final netlist with the
sign-off parasitics of the corner and the functional constraints. Up to
release 1.0 it was a session of the layout tool, whose timer read the
partition of R14 at SS 5 ps apart from sign-off's on the high-fanout input
``rec_valid`` (hold +20.2 against +25.2 ps), where OpenSTA reads +25.2 ps;
the tables of R08 to R12 come from that timer. The
scan ports that the layout inserts are left out, as sign-off's functional
timing leaves them out. The session's level slack to registers, clock gates
and macros is held to sign-off's within 3 ps, and the script fails beyond
that. The table shows both. Paths to output ports read up to 47 ps apart
from sign-off's output checks, lower at the top and on hold, higher on the
partition's output setup, so a region's slack on such a path is the
session's and not sign-off's.

Bank loops through the ECO, R14 and R16
---------------------------------------

Release 1.2 patches the bank minimum into each bank's compare-and-select
loop of R14's routed partition, and R16 signs the result off. The ECO puts
its cells in free sites beside each loop and moves no existing cell, so each
bank loop area (P5 to P8 of R11, P9 to P12 of R14) has the same box in R14
and R16. ``make hotspots-eco`` finds and times the areas in both runs as
``make hotspots-partition`` does, and stops if a box has moved. The summed
drop adds the top's drop of R15 to R14 and that of R17 to R16.

.. include:: hotspots-bank-loops-eco.inc

The ECO added 172 to 291 cells to each box (the boxes of banks 0 and 1
overlap), and the current in bank 0's box rose from 1.375 to 1.525 mA.
Banks 0 and 1 share their worst cell, the leaf clock buffer
``clkbuf_leaf_6__06546_`` (BUFx16f) between the two loops, whose own VSS
drop rose from 0.293% to 0.347%. That is R16's worst own VSS drop, against
the 0.6% that a clock buffer may take, and summed with R17's top at 1.25
times it reaches 1.531% in ``u_partition4`` against 2%. The buffer and its
supply path are as in R14, between M5 straps 2.4 um west and 3.0 um east, so
the rise comes from the patch cells around it. The drop of banks 2 and 3
rose by 0.01 to 0.02 points.

The worst path through the areas of banks 0, 1 and 3 is still a path of the
configuration or of the setup stage that the areas take in, and its slack
moved by at most 1 ps. In bank 2
the loop itself is now the worst path, from ``update_forward_second`` to
``forward_word[21]`` at +26.3 ps, where a lane path read +32.2 ps in R14.
The R16 record gives each loop's own slack before and after. Hold at FF
moved by +0.1 to +1.3 ps. No spot needs a fix.

R17's sign-off ends OPEN, because its frozen check stops on a start layout
that equals the final one. Its drop check passed, and the sums read its
drop files.

Partition, R14
--------------

.. include:: hotspots-partition.inc

The partition's worst own drop is 0.335% on VDD, at the FIFO input registers
of the south pin edge (P4, the place of R11's P3), and 0.299% on VSS, at the
clock buffer of bank 3's SRAM (P6, P20), against its 1.4%; against R11's
0.414% and 0.420%, because the layout has 3,650 fewer hold cells and 5.9%
less cell area. The SRAM clock buffers keep 0.17% to 0.30%, against 0.6%.
Summed with the top's drop of R15 at 1.25 times, the worst cell and clock
buffer reach 1.454% on VSS in ``u_partition4``. The level's worst setup path
at SS, +5.5 ps, starts at ``rec_prim[2]`` in P4 and is set by the port
budget, as in R11. No spot needs a fix.

The spots of R11, measured again at the same places in R14, and the named
areas in each run:

.. include:: hotspots-partition-r11-r14.inc

Every spot of R11 dropped less or about the same in R14: its worst, P4 below
bank 2's SRAM, fell from 0.420% to 0.117% on VSS, where the clock buffers of
R11 no longer stand. The bank loops of banks 0 and 1 rose by 0.03 to 0.04
points and gained 2 to 13 ps of setup. Hold at FF fell by up to 13 ps at the
SRAM clock buffers and bank loops, because the ECO now pads hold to 6.5 ps on
extracted wires and no longer to 5 ps at every stage; the level keeps +5.1
ps.

Partition, R11
--------------

.. include:: hotspots-partition-r11.inc

R11 rebuilt the layout of R08 byte for byte, so its spots are those of R08
below, with the same cells, drop and timing. Only the summed column moves,
because it adds the top's drop of R12 at each partition's row: the worst
partition cell and clock buffer now reach 1.620% on VSS in ``u_partition4``
(P4), against 1.616% with R09's top. No spot needs a fix.

Partition, R08
--------------

.. include:: hotspots-partition-r08.inc

The partition's worst own drop is 0.414% on VDD and 0.420% on VSS against its
1.4%, and 0.42% at a clock buffer against 0.6%. Summed with the top's drop of
R09 at 1.25 times, its worst cell reaches 1.616% against 3% and its worst
clock buffer the same 1.616% against 2%. No spot of this run needs a fix. Of
the four hot spots, three form around large clock buffers and one around the
input registers at the pin edge.

P1, west core edge
~~~~~~~~~~~~~~~~~~

A leaf clock buffer (``clkbuf_leaf_0__06544_``, BUFx12) and the setup
registers beside it sit 2 to 3 um from the west core edge. The first VDD M5
strap is 3.8 um east of the worst cell and nothing feeds the rail from the
west, so the rail carries the current of the edge rows one way. The current
is low (0.057 mA, 1.1 times the mean density). The drop is 0.414%, of which
the clock buffer sees 0.411% against its 0.6%. No fix is made, because the
clock buffer keeps 0.19% of its own share, and summed with the top it reads
1.49% against 2%.
The paths that start or end there keep +109.1 ps of setup at SS and
+12.8 ps of hold at FF.

P2 and P4, clock buffers between and below the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P4 holds the partition's worst VSS point. Two BUFx16f clock buffers
(``clkbuf_2_4__f_clk`` and ``clkbuf_leaf_9_clk``) stand side by side just
below the bottom edge of bank 2's SRAM, at 2.7 times the mean density. P2 is
the root buffer of a gated branch (``clkbuf_0__06537_``) between the two SRAM
pairs, on a rail that the SRAM halos cut to the 43 um between the pairs. Both
are fed by M5 straps on both sides at the normal 5.4 um pitch.

================================ ============ ============ =========
Figure (R08 with R09's top)      P2           P4           Limit
================================ ============ ============ =========
own drop, VSS                    0.348%       0.420%       0.6%
summed at 1.25 times             1.527%       1.616%       2.0%
setup at SS, start or end        +42.1 ps     +99.5 ps     0
hold at FF, start or end         +16.8 ps     +11.6 ps     0
================================ ============ ============ =========

No fix is made. The worst clock buffer keeps 0.18% of its own share and
0.38% of the summed clock limit. If a later tree puts a third large buffer
there, a VSS M5 strap between the pair and bank 2's halo is the fix to try
first.

P3, south pin edge
~~~~~~~~~~~~~~~~~~

The input registers of the FIFO and the configuration registers lie along the
south edge where the record and configuration pins enter, at 4.7 times the
mean density, the densest spot of the partition (0.289 mA in 230 cells). Both
rails are fed from both sides. The drop is 0.364% on VDD, and its leaf clock
buffer ``clkbuf_leaf_40_clk`` drops 0.357% against 0.6%. The partition's
worst setup path passes through it (``cfg_pattern[25]`` to
``u_control.pattern[25]``, +3.2 ps in the session and +4.3 ps in sign-off),
and the paths that end there keep +3.7 ps. These are input paths set by the
port budget, not by the drop. No fix is made.

P5 to P8, the bank loops
~~~~~~~~~~~~~~~~~~~~~~~~

The forward and second-word registers of each bank, with the compare and
select logic between them, draw 1.17 to 1.87 mA each at 0.7 to 1.9 times the
mean density. Their worst drop is 0.25% to 0.42%, the last where bank 3's
area reaches P4. The paths that start or end in them keep +13.0 to +59.1 ps
of setup at SS and +8.9 to +9.2 ps of hold at FF. The worst of those are the
lane and configuration paths that the areas take in, not the loops
themselves. No fix is made. Bank 0's loop registers are placed
east of its SRAM pair, beside bank 1's, although bank 0's pin edge faces
west. That does not raise the drop but lengthens the read path, and it is
worth a look if a bank loop ever binds.

P9 to P12, the SRAM clock buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffers that drive the SRAM clock pins and the clock cells around them
drop at most 0.18% to 0.31% in R08. They were the partition's hot spot in R06, and the
fix below brought them there.

Earlier fix: straps at the SRAM clock-pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R06 each SRAM's clock buffers stood at the top of its clock-pin edge, on
rows that the SRAM halo cuts. Bank 3's branch buffer
(``clkbuf_branch_g_bank_3_u_bank_u_sram_u_sram``) sat on a VSS rail from
100.6 to 121.9 um whose only strap was 5.1 um east, and dropped 1.287% of its
own against the 0.6% that the clock buffers may take. Commit ``05884c3``
flanks the clock-pin edge of every SRAM with a VDD and a VSS M5 strap, which
feed those rails at their cut ends.

The first table compares R06 with a rebuild of commit ``05884c3``, which
differs from R06's commit only in this change. The second compares R06 with
R08, which also carries the routing and ECO changes of commit ``f19da6f``.

.. include:: hotspots-fix-sram-straps.inc

.. include:: hotspots-fix-sram-final.inc

The straps took these tracks, from the same rebuilds:

.. include:: hotspots-grid-sram-straps.inc

The eight straps took 2,261 um of M5 track and 1,204 via stacks from M2 to
M5, with their M3 landing pads. They took no placement site. The SRAM paths
at the four clock areas kept their slack within 4.3 ps or gained (bank 3
from +74.0 ps to +112.0 ps), and their hold at FF moved by -0.6 to +12.7 ps. Of
the bank areas, bank 3's lost 14.2 ps of setup (+34.6 ps to +20.4 ps) and
bank 2's 4.8 ps, while bank 0's gained 5.2 ps. The level's setup slack rose
from +1.6 ps to +6.4 ps and its hold from +2.4 ps to +2.9 ps, so no loss
reached the worst path. The drop at the old hot spots fell from 1.287% to
0.301% on VSS and from 0.703% to 0.162% on VDD.

Top, R15
--------

.. include:: hotspots-resolver.inc

The top's worst own drop is 0.916% on VDD, at the port buffer
``port_buffer6178`` of an ``l2_north_data`` input on the north edge (T13,
R12's T19), and 0.864% on VSS, at the row of ``u_partition4`` (T39), against
its 1.0%; R12 read 0.873% and 0.876%. The north edge is as in R12: port
buffers and hold cells of the pass-through inputs, 41 to 45 um from the
nearest VDD bump, whose paths start at the ports and only pass through them
(+130.7 ps of setup at SS). Summed at 1.25 times, the worst partition cell
and clock buffer reach 1.454% in ``u_partition4``, and every top clock buffer
stays within 2%. No spot needs a fix. The top keeps 0.08% of its own VDD
share; the north edge is where the drop would first reach the limit if the
pass-through's port buffers and hold cells grew again.

The spots of R12, measured again at the same places in R15:

.. include:: hotspots-resolver-r12-r15.inc

The north-edge spots moved by -0.10 to +0.12 points, as the hold cells of
the pass-through inputs were placed anew (T36 and T37 rose to 0.80% and
0.86% on VDD, T8 fell to 0.75%). The south spine edge, R12's second group,
dropped less (T2 0.714%, T46 0.678% on VSS) but for T30 (0.803%). The
broadcast spine areas gained 12 to 43 ps of setup at SS, and their hold at
FF moved by -4.7 to +1.7 ps.

Top, R12
--------

.. include:: hotspots-resolver-r12.inc

The top's worst own drop is 0.873% on VDD, at the port buffer
``port_buffer8037`` on the north edge (T40), and 0.876% on VSS, at the row of
``u_partition4`` (T53), against its 1.0%. Every top clock buffer stays within
1.04% at 1.25 times against 2%. No spot of this run needs a fix, and the top
keeps 0.124% of its own share.

T1 to T45 on the north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thirty-seven of the regions lie in the 5 um strip between the north
partitions and the die edge, where the pass-through bus enters. Each holds
the port buffers of ``l2_north_data`` (BUFx2) and their hold delay cells, at
4.6 to 6.9 times the mean density. The rails there are fed every 11 um by the M7
pairs, but the northmost VDD bumps stand at 168.5 um, 40 um from the strip.
In R12 every pass-through input has a port buffer of its own (528), where in
R09 the setup repair's buffers stood in their place, so the strip draws more
and its worst VDD drop rose from 0.764% (R09) to 0.873% (T40), 1.092% at
1.25 times against 3%. None of the cells is a clock buffer, and the paths
through them keep +97 to +165 ps of setup at SS. No fix is made. A VDD feed
point nearer the north edge, or port buffers placed a few rows into the
core, would be the fix if the drop grew further.

T2, T4, T6, T9, T20, T30, T42, T46 and T47, the south edge of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf clock buffers, the pass-through registers of the south stage and the
buffers of their outputs sit in the spine's southmost rows, at 10.5 to 16.4
times the mean density. Their VSS drop is 0.71% to 0.85% (T47 at the east end),
within 1.07% at 1.25 times, and the worst clock buffer among them,
``clkbuf_2_0__f__09879_`` in T6, reads 1.04% at 1.25 times against 2%.
Their paths to ``l2_south_data`` keep +88 to +141 ps of setup at SS and +9 to
+21 ps of hold at FF. No fix is made.

T11 and T48, the south die edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two small groups of repair buffers in the edge channel under the south
partitions drop 0.74% and 0.72% on VSS. Their paths keep +85 ps and more. No
fix is made.

T49 to T55, the partitions' rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in R09, each partition's row in the top's voltage file is one reported
point. Summed with the partition's worst own drop at 1.25 times, the worst
copy is ``u_partition4`` at 1.620% on VSS, the figure that ``make ir-check``
reports, against 3% for cells and 2% for clock buffers. No fix is made.

T56 to T59, the broadcast spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast registers of each column drop 0.54% to 0.83%, and their areas
take in the spine's hot rows. The paths through them keep +56 to +90 ps of
setup at SS and +4.7 to +16.6 ps of hold at FF, where the worst hold of the
level, a scan hop at FF, passes through column 0's area. No fix is made.

Top, R09
--------

.. include:: hotspots-resolver-r09.inc

The top's worst own drop is 0.784% on VDD, at the row of ``u_partition1``,
and 0.878% on VSS, at the clock buffer ``clkbuf_leaf_50_clk``, against its
1.0%. Every top clock buffer stays within 1.1% at 1.25 times against 2%. No
spot of this run needs a fix, but the top keeps only 0.12% of its own share,
so a new clock tree should be checked with ``make hotspots`` before sign-off.

T1 to T3 and T15, the ends of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the west end of the spine, where clock buffers, control
registers, the input entries and the pass-through registers crowd the rows
along both edges of the spine at 11 to 14 times the mean density. The rails
run the whole width and are fed every 11 um by the M7 pairs, but the nearest
VSS bump is 22 to 30 um away. T2 holds the level's worst VSS drop, 0.878% at
``clkbuf_leaf_50_clk``, which is 1.098% at 1.25 times against the 2% for
clock buffers. T1 is a single slew buffer in the 5 um channel at the west die
edge, whose rail stub from 0.5 to 4.5 um is fed from one side. T15 is the
east end, where the pass-through registers meet the output buffer. No fix is
made. A VSS feed point closer to the spine's west end would be the fix if a
new tree raises the drop there.

T4 to T16 along the north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight regions lie in the 5 um strip between the north partitions and the die
edge, where the pass-through bus enters. They hold the input buffers of
``l2_north_data`` and the delay cells that hold repair added to them
(HB1xp67 and BUFx2, at 4 to 5 times the mean density). The rails there are
fed every 11 um by the M7 pairs, but the northmost VDD bumps stand at 168.5
um, 40 um from the strip. The worst is 0.764% on VDD, 0.955% at 1.25 times
against 3%, and none of the cells is a clock buffer. Their input paths keep
+53 to +112 ps of setup at SS. No fix is made. These cells were already the
VDD hot spot of the rebuilt grid of commit ``30a1526`` (0.801%), before the
hold repair added more of them.

T6, T8, T9 and T12, the south edge of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf clock buffers (BUFx12) and the pass-through registers of the south
stage sit in the spine's southmost rows, at 12 to 18 times the mean density,
the densest spots of the top. Their drop is 0.64% to 0.73%, within 0.92% at
1.25 times. Their paths to ``l2_south_data`` keep +71 to +147 ps of setup at
SS and +3.3 to +9.3 ps of hold at FF. No fix is made.

T17 to T24, the partitions' rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's current enters the top through some 170 V6 joins on its M6
pins, but the voltage file reports it at one point. That point drops 0.58% to
0.87% on the rail that makes it a hot spot. Summed with the partition's worst
own drop at 1.25 times, the worst copy is ``u_partition4`` at 1.616% on VSS,
the figure that ``make ir-check`` reports, against 3% for cells and 2% for
clock buffers. No fix is made. The north row's partitions read the higher VDD
drop, and the south row's the higher VSS drop.

T25 to T28, the broadcast spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast registers of each column drop 0.62% to 0.73%, and their areas
take in the spine's hot rows. The worst setup paths through them are the
pass-through inputs (+31.3 ps at T27), which the section on R07 to R09
explains. No fix is made.

Earlier fix: M7 strap pairs in every channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R07 some channels between the north partitions held one M7 stack of each
net, so repair buffers at the channel edges were fed along up to 7 um of
18 nm rail. Commit ``30a1526`` lays the M7 straps as close VDD and VSS pairs,
twelve to a column step, with one more pair inside the right halo of every
channel, and moves the pass-through tracks clear of them.

The rebuild of commit ``c888832`` against R06's partition views repeats R07's
timing exactly (+54.5 ps of setup, +0.9 ps of hold) and its drop within
0.005% (1.274% on VDD, 1.639% on VSS, on R07's cells ``rebuffer4075`` and
``rebuffer4287``), although it counts each partition at R08's 21.22 mW where
R07 counted 20.97 mW. Its hot spots are groups of repair buffers at 11 to 16
times the mean density on the channel rails at y = 137 um. Those rails run 8
um across the channel, from the partition's halo to the next, and the
channel's one M7 stack of the net stands 5.6 to 6.9 um from them on one side
only.

The first table compares that rebuild with a rebuild of commit ``30a1526``
against the same views, which isolates the change. The second compares it
with R09.

.. include:: hotspots-fix-channel-straps.inc

.. include:: hotspots-fix-channel-final.inc

The pairs took these tracks:

.. include:: hotspots-grid-channel-straps.inc

The pairs add 2,001 rail stacks from M2 to M7 in the spine and channels,
which take 2.1 mm of M5 and 1.9 mm of M6 track beside the rails, and one more
M7 strap. They take no placement site. The pins stage moves each
pass-through bit to a track clear of the pairs, so the 512 data pins of the
bus moved by 0.9 um on average and 2.8 um at most. The worst channel spot
fell from 1.639% to 0.443% and the level from 1.639% to 0.872% on VSS. With the same partition views, setup at
SS moved from +54.5 ps to +53.9 ps and hold at FF from +0.9 ps to -0.4 ps,
one pass-through input (``l2_north_data[119]``) short by 0.4 ps. That input
class is what the later hold margin repairs, and R09 keeps +1.7 ps of hold.
The paths through the old channel spots kept +88 ps or more of setup.

Setup falls from R07 to R09
---------------------------

The top's setup slack at SS was +54.5 ps in R07 and +31.0 ps in R09. The
hold repair of the pass-through inputs took it. Commit ``5b051e6`` asks the
ECO's hold repair for 15 ps beyond the budget on ``l2_north_data`` and
``l2_north_sideband``, commit ``b9c505b`` makes that request reach the repair,
and commit ``09f9306`` extends it to the record inputs. The repair meets the
request by resizing the input's buffer to a delay cell and adding a second
one, and those cells come out of the same input's setup budget of 420 ps.
R09's worst path shows it::

   0.5500    1.0506 ^ input external delay
   0.0215    1.0721 ^ l2_north_data[249] (in)
   0.1567    1.2288 ^ rebuffer4168/Y (HB1xp67_ASAP7_75t_R)
   0.1192    1.3480 ^ hold14196/Y (HB2xp67_ASAP7_75t_R)
             1.3480   data arrival time
             1.3790   data required time
             0.0310   slack (MET)

Rebuilds at each step settle which change did it. All but the first use R08's
partition views.

==================== =========== ========== ================================== ==================== ========
Build                Commit      Setup SS   Worst setup path                   ``data_stage[249]``  Hold FF
==================== =========== ========== ================================== ==================== ========
R07 rebuilt          ``c888832`` +54.5 ps   ``vis_ready`` to output buffer     +193.8 ps            +0.9 ps
(R06 views)                                 count
before the pairs     ``c888832`` +48.8 ps   ``vis_ready`` to an entry gate     +174.6 ps            +2.5 ps
after the pairs      ``30a1526`` +57.5 ps   ``vis_ready`` to an entry gate     +181.4 ps            +2.9 ps
before hold margin   ``810decd`` +54.5 ps   ``vis_ready`` to an entry gate     +149.9 ps            +1.7 ps
hold margin applied  ``b9c505b`` +31.9 ps   ``l2_north_data[249]`` to          +31.9 ps             +1.7 ps
                                            ``data_stage[249]``
R09                  ``09f9306`` +31.0 ps   ``l2_north_data[249]`` to          +31.0 ps             +1.7 ps
                                            ``data_stage[249]``
==================== =========== ========== ================================== ==================== ========

R08's partition views cost the top's ``vis_ready`` paths 5.7 ps and the
channel pairs gave 8.7 ps back, but the worst path stayed a ``vis_ready``
path between +48.8 and +57.5 ps up to commit ``810decd``. Commit ``b9c505b``
took the pass-through path from +149.9 ps to +31.9 ps and made it the worst.
In R09, 12 pass-through endpoints lie below R07's +54.5 ps, all with such
delay cells. The flat timing of both levels needs that hold margin, so the
setup slack was traded for it on purpose, and the pass-through paths still
keep +31 ps.

Rebuilds
--------

Each rebuild is a detached worktree of its commit under ``/work`` with its
``build/`` in a folder of its own under ``/var/cache``. Each ran ``make`` with
four layout threads up to the final layout, then
``signoff run ... --only power,ir,slack -j 4``. A top rebuild read the
partition views named below, and got R08's partition GDS and sign-off report
copied in, so that sign-off counts each partition with R08's 21.22 mW.

==================== =========== ========================== ==============================================
Folder               Commit      Made                       Figures
==================== =========== ========================== ==============================================
old-partition-grid   ``dd33753`` partition, then its views  R06 repeated: setup +1.6 ps, hold +2.4 ps,
                                                            20.97 mW, drop 0.703% VDD, 1.287% VSS
old-partition-straps ``05884c3`` partition                  setup +6.4 ps, hold +2.9 ps, 21.11 mW,
                                                            drop 0.414% VDD, 0.400% VSS
old-top-r07          ``c888832`` top, R06 views             R07 repeated: setup +54.5 ps, hold +0.9 ps,
                                                            drop 1.274% VDD, 1.639% VSS
old-top-pairs-r06    ``30a1526`` top, R06 views             setup +53.9 ps, hold -0.4 ps, drop 0.801%
                                                            VDD, 0.872% VSS
old-top-grid         ``c888832`` top, R08 views             setup +48.8 ps, drop 0.858% VDD, 0.935% VSS
old-top-pairs        ``30a1526`` top, R08 views             setup +57.5 ps, drop 0.801% VDD, 0.873% VSS
old-top-unpadded     ``810decd`` top, R08 views             setup +54.5 ps, drop 0.801% VDD, 0.877% VSS
old-top-padded       ``b9c505b`` top, R08 views             setup +31.9 ps, drop 0.784% VDD, 0.878% VSS
==================== =========== ========================== ==============================================

Not measured
------------

* No new fix was built, since no spot of R08, R09, R11 or R12 exceeds its
  limit. The fixes named for P4, for T2 of R09 and for the north edge of R12
  are untried.
* The top rebuilds count each partition at R08's power, not at the power of
  the partition they were built against. R07 counted 20.97 mW a partition.
* The summed drop of the partition's rebuilds adds the top's drop of R09, and
  that of the top's rebuilds adds the worst own drop of the partition whose
  views they read.
* The session reads paths to output ports up to 47 ps apart from sign-off's
  output checks, and those paths count in a region's slack as the session
  reads them. Why the two differ there was not traced.
* Timing rests on the typical-only SRAM view, so SRAM path slacks are
  estimates.
* The top's row for each partition is where the voltage file reports it, not
  the worst of its 170 joins.
* The bank loop areas of R16 are timed as areas, over every path through
  their cells. The loops' own paths, with the patch between their registers,
  were not timed apart from the others here.

Release 1.3: the 1.1 GHz grade beside release 1.2
-------------------------------------------------

``make hotspots-grade HOTSPOT_GRADE_AFTER_RUN=R22 HOTSPOT_GRADE_AFTER_TOP=R25``
finds and times each named area on release 1.2's runs (R16 with the top of
R18, at 1,000 ps) and on the grade's (R22 with R25, at 909 ps). The grade is
placed anew, so each area's box is where its own layout put the cells.
Setup and hold are the worst paths through each area, not the loops alone;
the loop slack is in R22's record.

Bank loops with SLVT: the grade's bank loops took SLVT where synthesis and
repair needed it, with no change of the grid; their areas' own drop is at most
0.285% and their summed drop at most 1.497% (R22 with R25).

Top's north and south edge rows: cause, the port buffers of the edge pins,
their repair buffers and the pass-through registers packed into the two
rows nearest the die edge of the 4.6 um band between the core's edge and
the partitions, with the ten rows below them empty, so that one pair of
rails and their via stacks carried all the band's current (R24: 281 uW on
the VDD rail at y = 208.71 um over 50 um; 8.4 mV between two M7 via
stacks, 4.7 mV at them, 3.0 mV on the empty rail below). The top's own drop
was 1.203% on VDD and 1.103% on VSS against the grade's 1.1% share. Fix,
from commit ``79abab1``: every movable cell within 4.6 um of the core's
north or south edge keeps four free sites at each side from the clock tree
on, and legalisation takes part of them into the next rows (R25: the outer
north VSS rail 549 cells and 1,290 uW, against 803 cells and 1,665 uW; the
third row 34 cells). After it the top's own drop is 0.972% on VDD and
1.022% on VSS, setup +21.7 ps (was +16.6 ps) and hold +5.4 ps (was
+5.9 ps). The north pass-through stage's own rows are below; its area at
909 ps before the fix (R24) is kept in ``hotspots-resolver-grade-r24.inc``,
written by the same comparison with ``HOTSPOT_GRADE_AFTER_TOP=R24``.

.. include:: hotspots-partition-grade.inc

.. include:: hotspots-resolver-grade.inc

Release 1.4: the narrow derivative's SRAM clock buffers
-------------------------------------------------------

``make hotspots-narrow-fix HOTSPOT_NARROW_FIX_AFTER_RUN=R36
HOTSPOT_NARROW_FIX_AFTER_TOP=R38`` finds and times each SRAM's clock buffers
on the derivative's partition before the fix (R33, with the top of R35 and
R33's views, given by path from the sign-off folders of those runs) and
after it (R36 with R38). Setup and hold are the worst paths through each
area's cells, at SS and FF.

Cause: the grid stage flanks each SRAM's clock-pin edge with a VSS and a
VDD strap on M5. At the fourth SRAM the flank fell 0.236 um from a VSS strap
of the core's 5.4 um pitch, and the grid builder dropped the flank pair
without a message. The top rows beside that SRAM were then fed from a VDD
strap 3.7 um away, and the SRAM's clock buffers (a BUFx16f and a BUFx12 in
the two top rows) read 0.609% of own drop on VDD against the partition's
0.6% share at clock buffers (R33). Fix, from commit ``cd56835``: where a
flank would meet a core strap, the core's VSS strap serves as the flank's
and the flank's VDD strap goes beside it (R36 record). After it the area
reads 0.184% on VDD, its summed drop falls from 1.547% to 1.066%, and its
paths gain 17.3 ps of setup and 4.8 ps of hold. The other three SRAMs'
flanks stood before and after.

.. include:: hotspots-partition-narrow-fix.inc

Release 1.4 beside release 1.2.2
--------------------------------

``make hotspots-narrow HOTSPOT_NARROW_AFTER_RUN=R36
HOTSPOT_NARROW_AFTER_TOP=R38`` finds and times each named area on release
1.2.2's runs (R16 with R30, their sign-off folders made again from this
commit's build, records 19 of 19 and 20 of 20) and on the derivative's (R36
with R38, the partition with its 240 ps input window, the top fed at its own
bump points). The derivative is placed anew in other outlines, so the boxes
are not held to each other. Setup and hold are the worst paths through each
area's cells.

No area of the derivative exceeds its limit after the flank fix. Its bank
loops and SRAM clock buffers read at most 0.273% of own drop (release
1.2.2: 0.347%) and at most 1.146% summed (1.531%); the summed figures add the top's drop at
each partition's supply pins, up to 0.623% in R38. The north pass-through stage, the released
top's hot spot, reads 0.637% on VSS (R30: 0.795%) but 0.628% on VDD (R30:
0.505%), and its setup at SS falls from +96.4 to +44.8 ps; why was not
traced. The
top's worst own drop lies elsewhere, at the south pass-through stage on the
spine's south edge row (0.931% VDD, R38 record); it is within the top's
1.0% share, and no fix was made for it.

.. include:: hotspots-partition-narrow.inc

.. include:: hotspots-resolver-narrow.inc

Visibility resolver interface
=============================

The visibility resolver takes micro-polygon records from the binner, finds
the nearest primitive at each of the four samples of every pixel of a 32x32
tile, and sends the resolved tile to the visibility-buffer writer. This
document gives what is seen at the ports and the registers, fully enough to
build a reference model and a testbench from. Internal timing is in the
plan, in the sections on the pipeline and on clocking.

Every port is sampled or driven on the rising edge of its clock. A transfer on
a valid/ready pair happens on each rising edge at which both are high. The
sender holds valid and data until the transfer. The receiver may raise or
drop ready at any cycle.

Top ports
---------

===================== ===== ====== ==============================================
Port                  Dir   Clock  Function
===================== ===== ====== ==============================================
``clk``               in           core clock, 1.0 GHz
``rst_n``             in    clk    core reset, active low
``pclk``              in           APB clock, 200 MHz, asynchronous to ``clk``
``presetn``           in    pclk   APB reset, active low
``tri_valid``         in    clk    record valid
``tri_ready``         out   clk    record ready, driven by a register
``tri_data[255:0]``   in    clk    record, see `Record`_
``vis_valid``         out   clk    output word valid
``vis_ready``         in    clk    output word ready
``vis_data[255:0]``   out   clk    one resolved pixel, see `Output word`_
``l2_north_data``     in    clk    pass-through bus in, 512 bits
``l2_north_sideband`` in    clk    pass-through sideband in, 16 bits
``l2_south_data``     out   clk    pass-through bus out, 512 bits
``l2_south_sideband`` out   clk    pass-through sideband out, 16 bits
``apb_psel``          in    pclk   APB select
``apb_penable``       in    pclk   APB enable
``apb_pwrite``        in    pclk   APB write
``apb_paddr[11:0]``   in    pclk   APB byte address
``apb_pwdata[31:0]``  in    pclk   APB write data
``apb_pstrb[3:0]``    in    pclk   APB byte strobes
``apb_prdata[31:0]``  out   pclk   APB read data
``apb_pready``        out   pclk   APB ready
``apb_pslverr``       out   pclk   APB error
``scan_en``           in           scan shift enable, 0 in functional use
``scan_mode``         in           scan mode, 0 in functional use
``scan_in[57:0]``     in           scan chain inputs
``scan_out[57:0]``    out          scan chain outputs
===================== ===== ====== ==============================================

Scan chains 0 to 47 belong to the partitions (six for each, partition N on
chains 6N to 6N+5). Chains 48 to 56 are the top's ``clk`` chains and chain 57
is its ``pclk`` chain. In the RTL the scan outputs are driven low, and the
chains are stitched in the layout.

Pass-through bus
----------------

``l2_south_data`` and ``l2_south_sideband`` repeat ``l2_north_data`` and
``l2_north_sideband`` exactly two ``clk`` cycles later, in every cycle, from
reset or not. The two stages have no reset, so the outputs are unknown in the
first two cycles after power-up. ``rst_n`` has no effect on them.

Record
------

A record is one micro-polygon. Coordinates are tile-relative, signed, in 12.4
fixed point, so one unit is 1/16 of a pixel and pixel ``(px, py)`` covers the
positions ``16 px`` to ``16 px + 15`` on x and likewise on y. The y axis points
down the tile.

============== ========== ======================================================
Bits           Field      Format
============== ========== ======================================================
15:0           ``x0``     vertex 0 x, signed 12.4
31:16          ``y0``     vertex 0 y, signed 12.4
47:32          ``x1``     vertex 1 x
63:48          ``y1``     vertex 1 y
79:64          ``x2``     vertex 2 x
95:80          ``y2``     vertex 2 y
127:96         ``z0``     depth at the tile origin, unsigned 32 bits
159:128        ``dzdx``   depth step per pixel on x, signed 32 bits
191:160        ``dzdy``   depth step per pixel on y, signed 32 bits
223:192        ``prim``   primitive ID, 32 bits
224            ``last``   end of tile
255:225                   reserved, ignored
============== ========== ======================================================

Footprint
~~~~~~~~~

The footprint of a record is the set of pixels from ``floor(min(x) / 16)`` to
``floor(max(x) / 16)`` on x and the same on y, with arithmetic (flooring)
division, clipped to pixels 0 to 31 on both axes. A record whose unclipped
range spans more than two pixels on either axis breaks the input contract.
Its geometry is dropped, it updates no sample, ``DROP_COUNT`` counts it and
``STATUS.dropped`` is set. Its ``last`` bit still acts.

A record with ``last`` set and a legal footprint first updates its pixels and
then ends the tile. A record whose footprint is empty after clipping updates
nothing and is not counted as dropped.

Samples
~~~~~~~

Each pixel has four samples. Sample ``k`` of pixel ``(px, py)`` lies at

.. code-block:: text

   sx = 16 px + ox[k]      sy = 16 py + oy[k]

where ``ox[k]`` and ``oy[k]`` are the 4-bit offsets that the ``PATTERN``
register holds for sample ``k``.

Coverage
~~~~~~~~

The three edges run from vertex 0 to 1, 1 to 2 and 2 to 0. For an edge from
``(xa, ya)`` to ``(xb, yb)`` the edge function at a sample is

.. code-block:: text

   e = (xb - xa) (sy - ya) - (yb - ya) (sx - xa)

computed exactly on integers. The edge is a top-left edge when
``yb - ya < 0``, or when ``yb - ya = 0`` and ``xb - xa > 0``. A sample is
covered when every edge has ``e > 0``, or ``e = 0`` on a top-left edge. So a
triangle whose vertices run clockwise on the screen covers samples, and one
with zero or negative area (counter-clockwise) covers none.

Depth
~~~~~

The depth at a sample is

.. code-block:: text

   s = dzdx sx + dzdy sy                  (exact, signed)
   z = z0 + floor(s / 16)                 (exact, signed)
   depth = min(max(z, 0), 2^32 - 1)

Bank update
~~~~~~~~~~~

Each sample of each pixel holds a stored ``{depth, prim}`` pair of 32 bits
each. A covered sample brings the pair of its own depth and the record's
``prim``, and the bank compares the two pairs as 64-bit unsigned values with
the depth in the upper half:

================================ ======================
New pair against the stored pair Stored pair afterwards
================================ ======================
depth smaller                    the new pair
depth equal, ``prim`` smaller    the new pair
depth equal, ``prim`` equal      unchanged
depth equal, ``prim`` larger     unchanged
depth larger                     unchanged
================================ ======================

Both compares are unsigned. At the end of a tile each sample therefore holds
the smallest ``{depth, prim}`` among the pairs of its covering records and
the clear pair (``CLEAR_DEPTH``, ``CLEAR_ID``), whatever the order in which
the tile's records were accepted, provided the record with ``last`` stays
at the end. The clear pair takes part like any other pair, so a record at
depth ``CLEAR_DEPTH`` with a ``prim`` below ``CLEAR_ID`` replaces a cleared
sample.

This is the rule of release 1.2. Releases 1.0 and 1.1 replace the stored pair
only when the new depth is smaller, so at equal depths they keep the pair of
the earlier accepted record, and a tile's result can depend on the order of
its records where coplanar primitives cover one sample. Release 1.2 changes
nothing else. Hits on one sample in consecutive cycles, the drain, the
registers and all ports behave as in release 1.1.

Output word
-----------

After the tile ends, the resolver sends exactly 1,024 words on ``vis_data``,
one for each pixel, in raster order (``py`` from 0 to 31, and within a row
``px`` from 0 to 31). A word holds the four samples of its pixel:

========== ==================================
Bits       Field
========== ==================================
63:0       sample 0 as ``{depth, prim}``
127:64     sample 1
191:128    sample 2
255:192    sample 3
========== ==================================

``vis_valid`` falls only after a transfer. With ``vis_ready`` held high the
words leave one a cycle, with no gap, and ``vis_ready`` may be low for any
number of cycles with no word lost or repeated.

Tiles
-----

A tile opens at the first record accepted while no tile is open, and closes
when its last word has been read out of the banks and the banks have been
cleared behind it. After a record with ``last``, ``tri_ready`` stays low
until the tile closes. Records of the next tile can then be accepted before
the last words of the previous tile have left on ``vis_data``.

While a tile is open, and no drain or bank clear is running, the resolver
accepts one record every cycle without a pause, whatever the records'
footprints. ``tri_ready`` also stays low after a reset and during a bank
clear.

Configuration
-------------

Configuration is written over APB into ``PATTERN``, ``CLEAR_DEPTH`` and
``CLEAR_ID``. The writes have no effect on the core until ``COMMIT`` is
written. A commit copies all three registers to the core together as one
update, so the core never sees part of a change.

An update reaches the core a few ``clk`` cycles after the commit, and then
becomes the active configuration at one of two points:

* while a tile is open, when that tile's last record has acted and before its
  first word is read from the banks, so the clears behind its drain already
  carry the new clear values, and the next tile uses the new pattern;
* while no tile is open, at once; the core then drops ``tri_ready``, rewrites
  every sample with the new clear values (a bank clear of 128 cycles) and
  raises ``tri_ready`` again.

An update that reaches the core during a tile's drain waits until the tile
closes, and is then made active, followed by a bank clear, before the next
record is accepted. An update that reaches the core in the same cycle as a
record is accepted with no tile open belongs after that tile. If several
commits reach the core before the next point, the last one counts.

So a tile is resolved with the pattern, and starts from the clear values, of
the last update that reached the core before the tile opened.

After ``presetn`` the APB side makes an update of its reset values, and after
``rst_n`` the core asks for an update, so that the core and the APB registers
agree after either reset alone.

Registers
---------

The registers are 32 bits wide at word addresses. Writes honour
``apb_pstrb``. A write to ``COMMIT`` sends an update whatever its data and
strobes. A write to a read-only register completes normally and has no
effect. An access to any other address, or to an address that is not a
multiple of 4, completes with ``apb_pslverr`` high, reads 0 and has no
effect.

======= ============= ===== ============ ==========================================
Offset  Name          Type  Reset        Function
======= ============= ===== ============ ==========================================
0x000   PATTERN       rw    0xEAA26E26   sample offsets, byte ``k`` for sample
                                         ``k``: bits 3:0 ``ox``, bits 7:4 ``oy``
0x004   CLEAR_DEPTH   rw    0xFFFFFFFF   depth written by a clear
0x008   CLEAR_ID      rw    0xFFFFFFFF   primitive ID written by a clear
0x00C   COMMIT        rw    0            a write sends an update; reads bit 0
                                         high while an update is in flight,
                                         bits 31:1 read 0
0x010   STATUS        ro    core         bit 0 ``ready`` (the core's
                                         ``tri_ready``), bit 1 ``dropped``
                                         (a record was dropped since
                                         ``rst_n``), bit 2 ``pending`` (an
                                         update waits in the core), bits 31:3
                                         read 0
0x014   DROP_COUNT    ro    core         records dropped since ``rst_n``
0x018   TILE_COUNT    ro    core         tiles closed since ``rst_n``
======= ============= ===== ============ ==========================================

The reset pattern puts sample 0 at (6, 2), sample 1 at (14, 6), sample 2 at
(2, 10) and sample 3 at (10, 14) in 1/16 pixel.

Every access ends with ``apb_pready`` driven by a register, so a transfer has
at least one wait state. Reads of the registers at 0x000 to 0x00C, reads of
unmapped addresses and all writes take exactly one wait state. After
``presetn`` the port takes accesses from the third ``pclk`` edge after the
one at which ``presetn`` is first sampled high. Reads of the core's registers (``core``
in the table) are fetched from the ``clk`` domain and take several cycles.
While the core is in reset such a read ends with ``apb_pslverr`` high and
``apb_prdata`` 0. A write to ``COMMIT`` while an update is in flight is held
and sent as a new update after the first one ends.

Resets
------

Both resets are asserted and released synchronously to their clocks while the
clocks run. Each passes through a three-stage synchronizer. The ports of a
domain stop accepting transfers one cycle before the logic behind them enters
reset, and start one cycle after it leaves reset.

``rst_n`` alone
  The core drops ``tri_ready`` and ``vis_valid``. Records in flight, the open
  tile and undelivered words are lost. The APB registers keep their values.
  After release the core asks for an update, takes the APB registers' values
  as its active configuration, clears the banks and raises ``tri_ready``. The
  status registers restart from 0. A read of a core register that meets
  ``rst_n`` ends with ``apb_pslverr``, or with the register's value from
  before the reset if the core answered it before its logic entered reset.

``presetn`` alone
  The APB registers return to their reset values, and an APB transfer in
  progress is abandoned with ``apb_pready`` low. After release the APB side
  sends an update of the reset values, which the core makes active by the
  rules of `Configuration`_. The core's tiles continue untouched.

An access in the first cycle after a reset ends is served normally, except a
read of a core register in the first cycles after ``rst_n`` ends, which may
still end with ``apb_pslverr``; the outcome depends on the synchronizer and
either is correct.

Where requests meet
-------------------

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
same sample hit by records 1 to 4 apart     the same result as if the records acted one at a
                                            time in acceptance order
equal depths on one sample                  the smaller ``prim`` keeps the sample, in either
                                            order
equal ``{depth, prim}`` on one sample       no change
depth ``CLEAR_DEPTH`` on a cleared sample   the record wins if its ``prim`` is below
                                            ``CLEAR_ID``, and otherwise nothing changes
sample exactly on an edge                   covered only on a top-left edge
two edges of one triangle through a sample  covered only if both are top-left or ``e > 0``
update against a tile's ``last`` record     the update applies from the next tile either way
update during a drain                       active when the tile closes, then a bank clear
update against a record, no tile open       the record's tile uses the old configuration
writes during an update in flight           held, sent as one more update after it
drain against new records                   no record is accepted until the tile closes
``vis_ready`` low during a drain            the drain pauses; no word is lost
status read while the core is in reset      ``apb_pslverr``, read data 0
=========================================== ====================================================

Partition ports
---------------

The partition is hardened once and placed eight times. Every input and
output is registered inside it. Instance ``u_partitionN`` owns pixels with
``px mod 4 = N mod 4`` and ``py mod 2 = N div 4``, and keeps a pixel's samples
at address ``(py div 2) * 8 + (px div 4)`` of banks 0 to 3.

======================= ===== =========================================================
Port                    Dir   Function
======================= ===== =========================================================
``clk``                 in    core clock
``rst_n``               in    reset from the top's synchronizer, piped
                              inside; inputs are taken from the second rising
                              edge after the one at which ``rst_n`` is first
                              sampled high
``rec_valid``           in    a record is sent in this cycle
``rec_pixel_valid``     in    the record covers a pixel of this partition
``rec_last``            in    the record ends the tile
``rec_x[4:0]``          in    pixel x in the tile
``rec_y[4:0]``          in    pixel y in the tile
``rec_vertex[95:0]``    in    record bits 95:0
``rec_plane[95:0]``     in    record bits 191:96
``rec_prim[31:0]``      in    record bits 223:192
``rec_credit``          out   one pulse for each record taken out of the input FIFO
``drain_req``           in    read one pixel and clear it
``drain_addr[6:0]``     in    bank address of the read
``drain_valid``         out   read data valid
``drain_data[255:0]``   out   the pixel, as in `Output word`_
``drain_tile_done``     out   the tile's ``last`` record has acted; driven
                              low at the first rising edge after the one
                              that samples the first ``drain_req``
``cfg_pattern[31:0]``   in    active ``PATTERN``
``cfg_clear_depth``     in    active ``CLEAR_DEPTH``, 32 bits
``cfg_clear_id``        in    active ``CLEAR_ID``, 32 bits
``cfg_clear``           in    one pulse starts a bank clear
``cfg_clear_done``      out   no bank clear is running and one has ended since
                              reset; driven low at the first rising edge
                              after the one that samples ``cfg_clear``
``scan_en``             in    scan shift enable
``scan_mode``           in    scan mode
``scan_in[5:0]``        in    scan chain inputs
``scan_out[5:0]``       out   scan chain outputs
======================= ===== =========================================================

The top sends at most one record a cycle, and only while it holds a credit
for the partition. Its credit counter resets to 0 and is loaded with the FIFO
depth when ``cfg_clear_done`` first rises after reset. After that, each
record that the partition takes out of its FIFO returns one credit on
``rec_credit``. A record with
``rec_pixel_valid`` low only carries ``rec_last``, and needs a credit too.

``drain_tile_done`` rises once the record with ``rec_last`` has written the
banks and falls at the first ``drain_req``. The top sends ``drain_req`` only
while every partition has ``drain_tile_done`` high or the drain has started,
and sends no record during a drain. ``drain_req`` may come in every cycle, in
any order of addresses, each address once a tile, and the next tile's records
may follow from the cycle after the last ``drain_req``. ``drain_valid`` and ``drain_data`` follow
``drain_req`` after a fixed latency, and the addressed entry of every bank is
written with the clear values one cycle after it is read. The top sends
``cfg_clear`` only when no record is in the partition, and the configuration
inputs stay unchanged while records are in flight or a clear runs.

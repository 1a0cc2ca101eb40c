R04: partition routed to GDS
============================

The partition was synthesized again from the RTL in which each bank writes
its winner from the forward register, then taken through the clock tree,
global and detailed routing, the routed ECO, fill, GDS and the timing views.
Timing was judged at SS for setup and at FF for hold, on extracted
parasitics from detailed routing on. The outline is unchanged by the layout
work: a die of 122.472 x 82.080 um around a core of 121.392 x 81.000 um.

Scan chains
-----------

The forward registers raised the partition to 6,269 flops, so each of its
six chains needs 1,045 flops and the scan stitch stopped at the limit of
1,000. The top connects exactly six chains to each partition, so the limit
was raised to 1,100 in the partition's settings.

Clock tree
----------

The tree is balanced at SS, and the clock gates were RVT cells among LVT
buffers. At FF the gates speed up more than the buffers, so gated registers
arrived up to 35 ps before the free ones, and every input port and scan path
into them needed hold buffers. Every clock gate is now swapped to its LVT
twin before the tree is built::

   before: hold: cts added 3946 buffers, 82 at SRAM inputs, 1076 behind input ports, 2788 between registers
   after:  hold: cts added 1818 buffers, 46 at SRAM inputs, 786 behind input ports, 986 between registers

Clock nets may use M3 to M5. Inner tree nets and the SRAM branches take a
double-spacing rule. A double-width rule was tried first, and the router
wrote those wires back at the least width (DRT-9973), because ASAP7 vias
cannot be as wide, so width was dropped from the rule.

Global-route parasitics priced the tree worse than extraction did. At
global route the skew read 65 ps at SS, and the same tree read 31 ps once
routed and extracted. The tree builder's own repair made no change on
global-route parasitics (CTS-0902, 0 cells), so the SRAM branches are the
only part of the tree sized again there. On extraction, one gated branch per
run still landed late, each time a small leaf driven across 30 um or more of
M4 (a BUFx16f leaf buffer 31 um from its only register). The routed ECO now
moves the registers of such a leaf onto the nearest leaf of the same branch
and removes its buffer. It then resizes buffers on the branches of the
earliest and latest registers while that lowers the skew at both corners,
and routes and extracts again, for up to five passes.

=================== ============= ==============
Clock (SS, FF)      routed        after the ECO
=================== ============= ==============
mean latency SS     214.3 ps      214.9 ps
skew SS             43.3 ps       21.0 ps
mean latency FF     126.8 ps      127.0 ps
skew FF             42.0 ps       21.5 ps
=================== ============= ==============

These latencies include the clock port's driving cell. The timing views,
written without it, state a mean of 192.6 ps at SS, 144.8 ps at TT and
118.5 ps at FF, with the SRAM clock pins within 3 ps of the registers' mean.

Routing at the SRAM pins
------------------------

The first detailed route stopped at 166 to 169 markers, 148 of them spacing
against the obstruction of bank 0's SRAM on M4. Each SRAM pin is a 24 nm
square on the pin edge, and bank 0's pin column lay 16 nm off the M5 tracks.
The pair borders are now moved by a few sites, so that both pin columns of a
pair lie within 4 nm of an M5 track. That left 13 markers, all shorts and
spacing between a signal's M4 and the SRAM's M4 supply bars, which end 24 nm
from the pins. An M5 obstruction over each pin column now makes the router
reach the pins on M4 from the side, and detailed routing finishes with no
marker. The route stage had also passed with 13 markers left, because the
marker count came back empty. It now counts the markers in the router's
report and stops on any.

Other fixes
-----------

* Fill stopped with DPL-0050, because rows beside LVT and SLVT cells need
  fillers of their own implant. Each filler is now taken in all three
  flavours.
* The GDS merge's check for cells without a layout could never fail, because
  a cell read from LEF holds its abstract's pins and is never empty. It now
  checks every used LEF macro against the cells that the kit's GDS files
  bring. Without ``--allow-empty`` it fails as it should:
  ``gds: 1 cells have no layout: fakeregfile_128x64``.
* Sign-off's electrical group failed on ``drain_req``, which met an AND gate
  with no buffer between. The partition's input ports are now buffered at
  placement (348 BUFx3).
* Each timing view session now defines its one corner, which the clock
  report needs.

Results
-------

==================== =================
Figure               final
==================== =================
setup WNS (SS)       +2.9 ps
setup TNS            0
hold WNS (FF)        +3.0 ps
global route         no overflow
router markers       0
cell area            5,115 um2 (32,352 cells, no fill or taps)
design area          6,283 um2, 64% of the core
hold buffers         3,114
==================== =================

Of the hold buffers, 6 feed SRAM inputs, 737 lie behind input ports and
2,371 lie between registers, most of them on scan inputs, whose shift-mode
hold the functional repair also covers. Global routing added 440 of the
register ones against its pessimistic clock. Before repair at FF, input
paths missed hold by up to 24 ps (``cfg_clear_word``) against the budget of
0 ps after the mean arrival, and ``scan_in`` by 33 ps.

The remaining miss is clock skew, 1.0 ps over the 20 ps target at SS and
1.5 ps over at FF. The ECO's resizing finds no single change that lowers it
further.

Sign-off
--------

Sign-off ran on the final DEF and GDS, one group of checks at a time.

=========================================== ======= ==============================================
Checks                                      Verdict Figures or failing items
=========================================== ======= ==============================================
slack, electrical, clocks, parasitics,      pass    setup +1.6 ps (func, SS), hold +2.4 ps (FF),
corners                                             latency 213.2 ps, skew 21.4 ps, clock slew 32.4 ps
placement, routing, grid, macros, antenna   pass    antenna N/A (the kit has no antenna rules)
drc, lvs                                    pass    DRC on 36 of the die's 117 windows, SRAMs
                                                    as black boxes by their LEF pins
power, ir                                   pass    20.97 mW (6.17 mW in the SRAMs), static drop
                                                    1.29% (9.0 mV) against the partition's 1.4%
=========================================== ======= ==============================================

The first timing run, before the input ports were buffered, failed
``port_buffers`` on ``drain_req``. The first DRC run failed M4.S.2 (68
markers, 40 nm end-to-end spacing on M4) at the pin edge of bank 1's SRAM.
Both shapes of each marker were the SRAM's own, a pin and a supply bar of
its LEF abstract, which the GDS merge drew because it took cell geometry from
LEF. The merge now takes cells only from GDS, so the SRAM, which has no
layout, stays an empty black box.

Not checked in this run: the drop at each clock buffer against its 0.6%
share, equivalence of the routed netlist, the testbench on the netlist, and
the DRC windows that the deck did not draw. SRAM timing and power rest on the
typical-only view and are estimates.

.. image:: r04-partition-final.png
   :width: 450

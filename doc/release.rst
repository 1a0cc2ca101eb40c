Releases
========

Each release is named by the commit that adds its section to this note;
the repository carries no tags. Every result of a release can be rebuilt
with ``make signoff`` from a clean clone of that commit, and its hand-off
views with ``make handoff``.

Release 1.1
-----------

Release 1.1 is the visibility resolver as of commit ``ab25731``, which added this
section. Its layouts and figures come from commit ``504889d`` (runs R14 and
R15), and no later commit of the release changes a flow input. It recovers the partition's growth during
layout, which release 1.0 left untraced, and rebuilds the top and every
hand-off view on the new partition.

What changed
~~~~~~~~~~~~

- The partition's placed cells were traced by kind, group and the stage that
  added them (R13, ``make cell-groups``). Hold cells were the largest group
  (4,209 of 7,202 added cells), 2,719 of them on scan chain hops.
- The partition now restitches its scan chains after the tree by clock leaf
  and arrival, pads hold with the kit's delay cells and only where it
  misses, keeps no hold margin before the routed ECO and 6.5 ps in it (2 ps
  more at the SRAM inputs), sizes the SRAM hold zone for one buffer an input,
  and gives spare setup slack to area and power. Its sign-off configuration
  holds the release's targets as goals.
- The routed ECO repairs in up to three rounds while either margin is short.
- The top's clock tree has a skew limit of 60 ps, where 30 ps made the
  builder add depth and push insertion over its limit at global route. The
  top also gives spare setup slack to area and power.
- The top's west and east pins stay where release 1.0 put them (a pin map
  written from R12's layout); without it the placer had moved 581 of them.
- The hot-spot regions are timed in OpenSTA, whose reading agrees with
  sign-off's where the layout tool's timer read one input 5 ps apart.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ============== ==============
Figure                               Release 1.0    Release 1.1
==================================== ============== ==============
partition cells, placed              33,328 (R11)   29,535 (R14)
partition cell area                  5,187.4 um2    4,882.6 um2
partition power, virus run           21.22 mW       20.94 mW
partition setup at SS / hold at FF   +4.3 / +8.0 ps +5.5 / +5.1 ps
partition own drop, worse rail       0.42%          0.34% (VDD)
top cells, placed                    25,480 (R12)   25,102 (R15)
top setup at SS / hold at FF         +47.0 / +4.7   +67.1 / +5.2
                                     ps             ps
whole block cells, placed            292,104        261,382
whole block power, virus run         190.2 mW       187.5 mW
flat setup SS / FF                   +13.0 /        +24.1 /
                                     +232.5 ps      +235.5 ps
flat hold SS / FF                    +0.5 / +4.7 ps +10.2 / +2.7 ps
flat insertion SS / FF               535.2 /        525.8 /
                                     335.4 ps       330.0 ps
flat skew SS / FF                    55.3 / 47.6 ps 46.1 / 31.2 ps
top own drop, VDD / VSS              0.87% / 0.88%  0.92% / 0.86%
summed drop at 1.25x, cell / clock   1.62% / 1.62%  1.45% / 1.45%
==================================== ============== ==============

What is closed
~~~~~~~~~~~~~~

========================================= ===================================
Item                                      Result
========================================= ===================================
partition sign-off (R14)                  SIGNOFF PASS, the six goals passed
top sign-off (R15)                        SIGNOFF PASS, goals passed
release bars (``signoff run --release``)  SIGNOFF PASS at both levels, every
                                          recorded figure within 2%
project checks (``make signoff-checks``)  pass on both levels' outputs
bad inputs (``make checks-bad``)          every project check fails on its
                                          bad input, the cell count and the
                                          pin map among them
clean-clone ``make signoff``              commit ``1fb5207``, 34 minutes: both
                                          levels SIGNOFF PASS, every recorded
                                          figure within its bound, project
                                          checks passed, every figure equal
                                          to the release build's
hand-off                                  ``make handoff`` (26 views, runs R14
                                          and R15), ``make activity``,
                                          ``make hotspots``, ``make ir-maps``,
                                          integration notes
CI (``.ci/run``, fresh clone)             commit ``dfc4638``, passed in 536 s
pending items (``signoff/pending``)       none
========================================= ===================================

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

- Partition hold at FF is +5.1 ps against the release's +5 ps goal. The
  ECO's hold margin was set from two sign-off runs of this layout, where the
  sign-off's extraction read register and SRAM paths 1.3 and 2.8 ps worse
  than the flow's.
- The restitched scan chains lengthen the partition's wires by 13.5%
  (197,239 to 223,814 um). Power still fell, but a restitch that also keeps
  leaves of like arrival near each other was not tried.
- The ECO's delay cell in front of an end that hold repair leaves short has
  not yet put a cell in a layout.
- The trials of R13 were judged at global route and not routed; their power
  was not measured.
- The partition's pins moved inside the block with its new floorplan; the
  top's edge pins are held to release 1.0's, within 1 nm.
- The testbench and the model are those of release 1.0 (the lock holds
  them). No weakness of either was found in this release's work.
- The limits of release 1.0 below still hold: five surviving mutants, typical
  SRAM views, DRC on drawn windows, LVS without device extraction, one
  extraction rule set, random cycles for 745 partition compare points, the
  two simulators' random records, 1,045-flop partition chains.

Release 1.0
-----------

Release 1.0 is the visibility resolver as of commit ``66f0000``, the commit
that added its section: eight hardened partitions and the top, routed to GDS
in ASAP7 and signed off at both levels. Its layouts and figures come from
commit ``bfd1752``.

What is closed
~~~~~~~~~~~~~~

========================================= ===================================
Item                                      Result
========================================= ===================================
partition sign-off (R11)                  SIGNOFF PASS, goals passed
top sign-off (R12)                        SIGNOFF PASS, goals passed
release bars (``signoff run --release``)  SIGNOFF PASS at both levels, the
                                          top's 20 recorded figures within
                                          2% of the record
project checks (``make signoff-checks``)  pass: scan shift through all 6 + 58
                                          chains, Vt share, four-state reset,
                                          summed drop, SRAM power, flat
                                          timing at SS and FF, drop maps
bad inputs (``make checks-bad``)          every project check fails on its
                                          bad input
clean-clone ``make signoff``              commit ``fc5c9f4``, 37 minutes: both
                                          levels SIGNOFF PASS, every recorded
                                          figure within its bound, project
                                          checks passed with the README's
                                          figures
clean-clone ``make handoff``              the 26 views and their manifest;
                                          every view but the two GDS files,
                                          which carry their time of writing,
                                          has the checksum of the release
                                          build's
CI (``.ci/run``, fresh clone)             passed in 424 s
pending items (``signoff/pending``)       none
========================================= ===================================

The targets of the specification and their measured figures are tabled in
the README. The hand-off is the partition and top GDS, the virus activity,
the drop maps of both levels, the hot-spot records in ``runs/``, the views
that ``make handoff`` writes, and the integration notes.

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item is open. These are the limits of what was checked:

- Five mutants survive, two in the partition's draw and three in the top's.
  Each changes something that no port can see, for the reason given in the
  verification notes under Coverage and mutants. One of the arguments (a
  FIFO entry written on every input) holds only with four lanes.
- The SRAM has typical views only, so its timing and power are estimates.
  Every power and drop figure takes each SRAM at its stated 1.5 mW.
- DRC runs on the share of windows that the sign-off command draws, and LVS
  traces metal to the cells', SRAMs' and partitions' pins without device
  extraction.
- The kit has one set of extraction rules, so the SPEF of the three corners
  hold the same parasitics. The hand-off SPEF comes from the flow's own
  extraction, on which the timing views were written, not from the sign-off
  command's, and the two differed by up to 10% on the nets compared.
- The partition's RTL equivalence rests on random cycles for 745 of its
  19,651 compare points (the lane depth steps), where the proof is
  incomplete.
- The two simulators draw different random records from one seed where one
  call draws several values. Each simulator's records are checked against
  the model.
- Flat hold at SS is +0.5 ps at one record input. The top sizes its inputs'
  extra hold from the clock offset at FF (4.4 ps measured), while at SS its
  registers sit 14.5 ps after the mean over all sinks.
- The whole block holds 292,104 cells as placed, against the specification's
  first estimate of about 223,000.
- The partition's scan chains hold 1,045 flops, against the plan's target of
  about 1,000 (the flow's limit is 1,100). Capture mode is not timed, since
  the sign-off modes are functional and shift.

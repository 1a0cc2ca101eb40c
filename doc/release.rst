Release 1.0
===========

Release 1.0 is the visibility resolver as of the commit that adds this note,
tagged ``release-1.0``: eight hardened partitions and the top, routed to GDS
in ASAP7 and signed off at both levels. The layouts and their figures come
from commit ``bfd1752``, and no later commit changes a flow input. You can rebuild every
result with ``make signoff`` from a clean clone, and the hand-off views with
``make handoff``.

What is closed
--------------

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
-------------------------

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

Releases
========

Each release is named by the commit that adds its section to this note;
the repository carries no tags. Every result of a release can be rebuilt
with ``make signoff`` from a clean clone of that commit. Its hand-off views
come from ``make handoff`` (release 1.1), ``make handoff-eco`` (releases 1.2
to 1.2.3), ``make handoff-grade`` (releases 1.3 to 1.3.2) or ``make
handoff-narrow`` (releases 1.4 and 1.4.1).

The RTL of release 1.1 is frozen at commit ``877c760``. Releases 1.2 and
later change it only through ``eco/rtl.patch``, which make applies to a
copy; the testbench in ``tb/`` and ``eco/tb.patch`` are locked, and the
grade adds ``eco/tb_grade.patch``, locked too, for its bench only. A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit: commit ``509eeb7`` changed the top's
``resolver_apb.sv`` and ``resolver_control.sv`` for the two faults that the
tests ``held_commit`` and ``status_reset`` expose (design review T-1 and
T-2). The top synthesizes to about 17,400 cells with ``LANES`` at 4, which
the plan takes as its size.

Releases 1.2.3, 1.3.2 and 1.4.1: the mended top and the 50 um bump array
------------------------------------------------------------------------

These releases mend three faults that every top of releases 1.1 to 1.4
carries (design review T-1 to T-3), and lay each top out again. They are as
of commit ``8c297fb``, which completed this section. The first
signed-off layouts on the mended top (R39, R40, R42, R44) had their east
side pins reach 1 nm beyond the die (T-4) and were not released; every top
was laid out again with those pins on the edge and signed off (R45, R46,
R48, R49).

What changed
~~~~~~~~~~~~

- The top's RTL (commit ``509eeb7``, design review T-1 and T-2): a staged
  copy of the three configuration registers, loaded at the event that asks
  for an update, from which the holding register loads when the update
  starts, so a ``COMMIT`` held behind an update in flight sends the values
  of its own write; and the status answer and its acknowledge held through
  ``rst_n``, with the core reporting that it runs only once a read that met
  the reset has ended. The top synthesizes to 17,388 cells (17,057).
- ``eco/tb_crossing.patch``, applied after ``eco/tb.patch``, adds the runs
  ``held_commit`` and ``status_reset`` to the bench of the ECO, the grade
  and the derivative, each after a related run because the bench allows
  twelve runs; ``make crossing-tests-bad`` turns the RTL back and requires
  both to fail (verification notes, Configuration crossing tests).
- The bump stage lays one array of 50 um pitch with VDD and VSS in turn
  along every row and column (design review T-3): 22 and 22 bumps on the
  released die, 23 and 22 on the derivative's, where two offset grids gave
  44 and 40, 45 and 45. M8 is laid as 0.48 um straps on a 1.08 um pair
  pitch; the released die keeps M9 in groups, with four straps of both
  supplies under every bump column, and the derivative and the grade lay M9
  like M8 (``m9_fine``). The grade's feed points are its own
  (``signoff/resolver_1100mhz.sources.toml``).
- The pin stage moves each side pin shape that a pin map places 1 nm beyond
  the die back onto its edge and checks every pin with no tolerance
  (commit ``59457ce``).
- The routed ECO keeps 9.5 ps of hold on the released die (5 ps), and the
  grade's flow takes a stronger buffer at ``vis_ready``, routes on from
  global route at up to 45 ps, and at the routed ECO clocks late output
  buffer gates one buffer later, repairs setup to 12 ps and keeps that
  margin through hold repair, and times the core clock's outputs from a
  top register at the mean clock arrival over both levels as well as from
  the constraints' reference, with 10 ps more than their budget.
- The derivative's side pins are placed from release 1.4's map, so its pin
  table is release 1.4's; the released die keeps release 1.0's.
- The GDS merge writes no time stamp, so the same layout gives the same
  file and the same checksum.
- The grade pads both rows on the spine's outer rails, 1.4 um from the
  partitions' inner edges, by 10 sites at each side of their cells
  (``spine_row_padding``, commit ``5054b9b``), where it padded one row by 4.
- A layout stage's database depends on its content stamp alone (commit
  ``d05626c``), so a new checkout, whose files all have new dates, redoes
  no stage whose inputs' content is unchanged.

Verdicts
~~~~~~~~

- The four partitions were signed off again on this build machine, layouts
  unchanged, each SIGNOFF PASS with its record check passing.
- ``resolver_eco`` (R45, on R16's views): SIGNOFF PASS, 30 checks;
  ``--release`` 31 checks, record 20 of 20. Setup +52.4 ps at SS, hold
  +7.0 ps at FF, own drop 0.992% on VSS. ``make eco-signoff-checks`` on R16
  and R45 passes (flat setup +24.17 ps at SS, hold +5.54 ps at FF,
  insertion 528.9 ps, skew 40.9 ps, summed drop 1.480% at a cell and at a
  clock buffer), and ``make handoff-eco HANDOFF_RUN_PARTITION=R16
  HANDOFF_RUN_RESOLVER=R45`` wrote 28 views at commit ``76a08db``.
- ``resolver_narrow`` (R48, on R36's views): SIGNOFF PASS, 29 checks;
  ``--release`` 30 checks, record 20 of 20. Setup +45.5 ps at SS, hold +7.2 ps at FF, own drop 0.996% on
  VSS. ``make narrow-signoff-checks`` on R36 and R48 passes (flat setup
  +16.77 ps at SS, hold +5.71 ps at FF, insertion 503.7 ps, skew 44.5 ps,
  summed drop 1.248% at a cell and 1.217% at a clock buffer, the clock
  trunk as in R40), and ``make handoff-narrow HANDOFF_RUN_PARTITION=R36
  HANDOFF_RUN_RESOLVER=R48`` wrote 28 views at commit ``57a8f82``.
- ``resolver_1100mhz`` (R49, on R28's views): SIGNOFF PASS, 30 checks;
  ``--release`` 31 checks, record 20 of 20. Setup +10.5 ps at SS, hold +5.9 ps at FF, own drop 0.953% on
  VSS against the grade's 1.1% share. ``make grade-signoff-checks`` on R28
  and R49 passes (flat setup +12.58 ps at SS, hold +5.86 ps at FF,
  insertion 558.9 ps, skew 56.6 ps, summed drop 1.456% at a cell and at a
  clock buffer), and ``make handoff-grade HANDOFF_RUN_PARTITION=R28
  HANDOFF_RUN_RESOLVER=R49`` wrote 28 views at commit ``4255a06``. The
  grade's whole run before it (R47, the side pins' fix alone) failed the
  drop check at 1.165% on VSS, which commit ``5054b9b`` mends.
- Release 1.1's configuration ``resolver`` (R46, the top of R45 on release
  1.1's partition): SIGNOFF PASS, 29 checks; ``--release`` 30 checks, record 20 of 20; ``make
  signoff-checks`` passes (flat +24.14 / +5.54 ps, summed drop 1.444% at a
  cell, 1.414% at a clock buffer).
- Not released: R39, R40, R42 and R44, signed off whole (R39, R40, R42 and
  R44 each passing ``--release`` as well) but with the pin fault; R43, whose
  flat timing across both levels failed at -7.91 ps; and R47.
- ``make -k checks-bad`` in the build folder at commit ``57a8f82``, beside
  whole sign-off runs: every bad input failed its check as it must, but
  ``handoff-grade-bad`` stopped because the grade's sign-off folder had
  been emptied by the run then in progress; run again after that run, it
  passed. ``narrow-floorplan-tall-bad`` now finds the one fault that it
  requires.
- A clean clone of commit ``1f983f7`` (the release commit ``8c297fb`` and
  the README's and this note's marking of it), with an empty build folder,
  ran ``make signoff SIGNOFF_OPTIONS=--release`` in 2 h 48 min (10,071 s):
  it rebuilt release 1.1, the ECO, the grade and the derivative from
  synthesis, signed off the three later partitions before their tops'
  views were made, and signed off all eight configurations, each in
  SIGNOFF PASS with its record check passing (the lock check does not apply
  in a clone). Every recorded figure of the eight reports equals
  ``runs/signoff.csv``; every other figure but the simulation's run time
  equals that of the build folder's runs (the tops' ``--release`` runs of
  R45, R46, R48 and R49, the partitions' latest runs); every partition and
  top DEF and GDS and every partition timing view is the same file, byte
  for byte; and the project's checks in the same make wrote the same
  flat-timing, drop and Vt results as the build folder's, which give this
  section's figures. In the same clone, ``make handoff-eco``,
  ``handoff-grade`` and ``handoff-narrow`` (R16 with R45, R28 with R49,
  R36 with R48) wrote 28 views each, the same files as the build folder's
  hand-offs but the SPEF views' date line and the manifests' commit and
  SPEF checksums. After ``make grade-correlation`` there, ``make -k
  checks-bad`` passed: every bad input failed its check as it must.
- CI (``.ci/run``) on a fresh clone with an empty HOME passed on
  ``9c5717e``, whose flow and checks are those of this release, in 1,065 s,
  beside a whole sign-off run, and on ``ac4379b``, which records the clean
  clone, in 780 s.

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

- Thin margins: the 1.0 GHz top's own drop, 0.992% on VSS against 1.0%;
  the derivative's, 0.996% on VSS against 1.0%; the grade top's hold at FF,
  +5.9 ps against the +5 ps goal; flat hold at FF +5.54, +5.71 and +5.86 ps.
- The tops' own drop moved with the side pins' 1 nm shift, which changed
  only their placement: 0.952% to 0.992% on the released die and 1.083% to
  1.165% on the grade before its padding.
- With fine M9 (the derivative and the grade) the sign-off's drop check
  ends 2,004 to 2,160 s into a whole run (R48, R47, R49), against about 600 s
  with the released die's M9 groups (R45).

Release 1.4, the narrow derivative
----------------------------------

Release 1.4 lays release 1.2.2's design out again for a slot of at most
450 x 250 um: a square partition of the released area (100.008 x
100.440 um) and a top of 441.072 x 246.240 um, with the same function,
ports and edges, clocks, budgets, IR limits, Vt mix, skew and insertion,
bump pitch and layer rules. The plan's section on it gives the outline, and
the integration notes a section for the integrator. Release 1.4 is as of
commit ``458322a``, which completed this section. Both levels are signed
off, and a clean clone rebuilt and signed off all eight configurations.

What changed
~~~~~~~~~~~~

- Levels ``partition_narrow`` and ``resolver_narrow`` with configurations
  and locked limits of their own, built in ``build/narrow`` by
  ``narrow.mk`` from the ECO's synthesized netlists with the derivative's
  settings files; every stage script of both levels reads the settings file
  that the build names (design review N-1).
- The partition's input window is 240 ps (200 ps released), for the square
  partition's clock sinks up to 100 um from its clock pin.
- The grid stage shares a core strap where an SRAM's flank would meet it;
  the grid builder had dropped one flank of the derivative's partition
  without a message (R36). The released partition's grid is byte-identical,
  and ``partition_eco`` signed off again with its frozen check 6 of 6 and
  record 19 of 19.
- The flat check can run in OpenSTA as well as in the layout tool
  (``FLAT_TIMER``); ``make path-groups`` times the square partition's
  longer paths.

Verdicts
~~~~~~~~

- ``partition_narrow`` (R36): SIGNOFF PASS, 28 checks; ``--release`` 29
  checks, record 19 of 19. Setup +12.1 ps at SS, hold +5.7 ps at FF (goals
  +4.5 and +5 ps), die 10,044.8 um2.
- ``resolver_narrow`` (R38, on R36's views): SIGNOFF PASS, 29 checks;
  ``--release`` 30 checks, record 20 of 20. Setup +39.9 ps at SS, hold
  +5.4 ps at FF, throughput 1 record a cycle, die 108,610 um2.
- ``make narrow-signoff-checks`` on R36 and R38 passes: scan shift through
  6 and 58 chains, SLVT 0.0%, both equivalence proofs, four-state runs,
  flat timing (setup +16.8 ps at SS, hold +5.4 ps at FF; insertion 535.3
  and 319.8 ps, skew 55.8 and 36.5 ps), drop (top 0.931%, partition 0.363%,
  its clock buffers 0.338%, summed 1.232% and 1.201%), SRAM power, maps.
- ``make handoff-narrow HANDOFF_RUN_PARTITION=R36 HANDOFF_RUN_RESOLVER=R38``
  passes on commit ``458322a``, in the clean clone after its ``make
  signoff`` (its manifest names that commit, R36 and R38, 28 views; earlier
  on ``f5fddfc``), and ``make handoff-narrow-bad`` passes; the floorplan check and its bad
  inputs (``make narrow-floorplan``, ``narrow-floorplan-bad``,
  ``narrow-pins-bad``) pass.
- ``signoff/pending`` is empty and ``signoff lock`` passes.
- ``make hotspots-narrow`` compares the derivative's bank loops, SRAM clock
  buffers and north pass-through stage with release 1.2.2's (R16 and R30
  made again from this build: records 19 of 19 and 20 of 20), and
  ``make hotspots-narrow-fix`` the fourth SRAM's clock buffers before and
  after the fix (hot-spot records in ``runs/``).
- CI (``.ci/run``) on a fresh clone of ``21d3d1a`` with an empty HOME
  passed in 899 s; on a fresh clone of ``20f3040``, on a new build machine
  and beside the clean-clone ``make signoff`` below, in 996 s; on a fresh
  clone of ``458322a``, beside the bad-input checks below, in 899 s; on a
  fresh clone of ``1dc48e9``, which adds the clock tree's check, in 810 s.
- A clean clone of commit ``20f3040`` (the later commits change documents
  only), on a new build machine with an empty build folder, ran ``make
  signoff`` in 2 h 47 min (10,029 s): it rebuilt release 1.1, the ECO, the
  grade and the derivative from synthesis, signed off the ECO's, the
  grade's and the derivative's partitions before their tops' views were
  made, and signed off all eight configurations. Each
  ended in SIGNOFF PASS with its record check passing (19 figures for a
  partition, 20 for a top); every recorded figure of the eight reports
  equals ``runs/signoff.csv`` (R14, R15, R16, R30, R28, R29, R36, R38), and
  the project's checks gave this note's and the README's figures: the
  derivative's flat setup +16.77 / +221.65 ps and hold +24.05 / +5.41 ps
  at SS / FF, insertion 535.3 / 319.8 ps, skew 55.8 / 36.5 ps, own drop
  0.931% (top) and 0.363% (partition; clock buffers 0.338%), summed 1.232%
  at a cell and 1.201% at a clock buffer; flat setup at SS and hold at FF
  of release 1.2.2 +24.17 / +3.20 ps (summed drop 1.531%), of the grade
  +12.58 / +5.36 ps (1.619% / 1.618%) and of release 1.1 +24.14 /
  +2.73 ps.
- In that clone, after ``make signoff`` and ``make grade-correlation``,
  ``make -k checks-bad`` passed every bad-input check of every release in
  613 s (make's exit status 0).

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's clock tree is the tree builder's from the ``clk`` port.
  Commit ``de0e939``, after this release's commit, adds ``make
  narrow-clock-trunk`` (in ``make narrow-signoff-checks``) and its bad
  input (in ``make checks-bad``); on R38's DEF it finds a trunk of nine
  repeaters along the spine (y 118.3 to 124.7 um, inside the spine's 105.6
  to 140.7 um) and one tap per column, five repeaters from the port, that
  lies within its column and feeds that column's two partition clock pins
  and nothing else. The top's own registers hang from other branches of
  the trunk, not from the column's tap as the plan's section on clocking
  draws it; insertion and skew are within their limits across both levels.
  The same script, run once outside make on release 1.2.2's top, finds the
  same shape (eleven repeaters, six from the port to each tap).
- Thin margins: top hold +5.4 ps, partition hold +5.7 ps, flat hold at FF
  +5.4 ps, top's own drop 0.931% against 1.0%. Sign-off read the top's hold
  2.1 to 4.3 ps under the flow's after its ECO (R34 to R38), so the ECO
  keeps 9.5 ps.
- On the first signed-off pair (R33 with R35) the layout tool's flat timing
  read -3.54 ps of setup at SS, where OpenSTA read +23.5 ps; the cause in
  the tool was not found (R35 record).
- Release 1.0's limits stand: five surviving mutants, typical-only SRAM
  views, DRC on drawn windows, LVS without device extraction, one set of
  extraction rules.

Release 1.2.2
-------------

Release 1.2.2 is the 1.0 GHz release signed off and handed off from the
partition's sign-off extraction, as of commit ``ee40c55``, which
completed this section. Its layouts are release 1.2.1's: the ECO partition
of R16 and release 1.1's top, unchanged (R30). It supersedes releases 1.1,
1.2 and 1.2.1 at 1.0 GHz.

What changed
~~~~~~~~~~~~

- The ECO partition's Liberty view of each corner is made from
  ``partition_eco``'s sign-off extraction, one corner a session, by the
  same make template as the grade's and release 1.1's views; ``make eco``
  signs the ECO partition off before it writes them. Their mean clock
  latency reads 197.3, 147.8 and 120.3 ps at SS, TT and FF, against 198.6,
  148.5 and 120.7 ps from the flow's extraction (R30).
- ``resolver_eco`` is signed off against those views (R30). The top's flow
  timing with them kept setup +69.1 ps and hold +6.3 ps, so the top took
  no timing ECO and its layout is release 1.1's byte for byte.
- ``make handoff-eco`` and ``make handoff-grade`` share one recipe: each
  level's SPEF is its sign-off run's extraction, its DEF and GDS are the
  files that its run's report names, its netlists are written from that
  DEF, and the manifest stops on any mismatch or on a run that did not
  pass. Both hand-offs now give each level's DEF.
  ``make handoff-eco`` names R16 and R30 and no longer builds the layouts.
- ``make eco-view-shift`` compares the top's slack at every partition pin
  with the flow's and the sign-off extraction's views; ``make
  eco-flow-views-timing`` times the top with the flow's views in the
  sign-off command, as R18 did.
- The README is written for the integrator; the history of earlier
  releases is in this note.

Verdicts
~~~~~~~~

- ``resolver_eco`` (R30): SIGNOFF PASS with 30 checks; frozen 5 of 5 items
  with 0 changes; ``levels`` on ``partition_eco``; goals 2 of 2.
  ``--release``: SIGNOFF PASS with 31 checks, record 20 of 20.
- ``partition_eco``: R16 stands. Its inputs did not change; on the build
  machine of R30 its configuration ran whole again (its sign-off folder was
  empty) and ended in SIGNOFF PASS with record 19 of 19, every figure equal
  to R16's.
- Of the figures in ``runs/signoff.csv`` only ``resolver_eco``'s power moved,
  from 190.155 to 190.15 mW. Release 1.1's and the grade's configurations
  and figures did not move.
- ``signoff/pending`` is empty and ``signoff lock`` passes.
- ``make eco-signoff-checks`` on R16 and R30, ``make handoff-eco
  HANDOFF_RUN_PARTITION=R16 HANDOFF_RUN_RESOLVER=R30``, ``make
  handoff-eco-bad``, ``make handoff-grade`` with R28 and R29 and ``make
  handoff-grade-bad`` pass.
- A clean clone of commit ``dc3a618`` (the records of R30; the later
  commits change documents only) ran ``make signoff`` in 2 h 15 min
  (8,079 s): it rebuilt release 1.1, the ECO and the grade from synthesis,
  signed off the ECO partition inside ``make eco`` before the top's views
  were made, and signed off all six configurations. Each ended in SIGNOFF
  PASS with its record check passing (19 or 20 figures), every recorded
  figure equals ``runs/signoff.csv`` (R14, R15, R16, R30, R28, R29), and the
  project's checks gave this note's and the README's figures (flat timing
  of release 1.2.2 +24.17 / +235.95 ps setup and +10.15 / +3.20 ps hold,
  summed drop 1.531% at a cell and at a clock buffer; the grade's +12.58 /
  +172.61, +17.29 / +5.36 ps, 1.619% and 1.618%).
- CI (``.ci/run``) on a fresh clone of ``dc3a618`` with an empty HOME
  passed in 854 s, beside that ``make signoff``.

Timing of the top with each set of views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst slack, in ps; the flow's views as R18 timed them (``make
eco-flow-views-timing``), the sign-off extraction's as R30 did:

=============== ============= ============= ======
Mode, check     Release 1.2.1 Release 1.2.2 Change
=============== ============= ============= ======
func, setup SS  +67.1         +67.1         0
func, hold FF   +5.2          +5.2          0
func, hold SS   +18.7         +18.7         0
func, setup FF  +257.8        +257.8        0
shift, setup SS +4,104.2      +4,107.5      +3.3
shift, setup FF +4,488.8      +4,488.2      -0.6
shift, hold SS  +18.7         +18.7         0
shift, hold FF  +5.2          +5.2          0
=============== ============= ============= ======

The worst paths lie inside the top. At the partitions' pins the drain
outputs moved most: ``drain_data[55]`` of every copy gained up to 10.2 ps
of setup at SS and lost up to 4.0 ps of hold at FF, and the worst partition
pin at FF, ``u_partition2/drain_data[175]``, went from +17.6 to +14.9 ps
(the project's own timing, R30). Across both levels (``make
eco-flat-timing``) setup keeps +24.2 ps at SS and +236.0 ps at FF and hold
+10.2 ps and +3.2 ps, as with R18: flat timing reads both levels' sign-off
netlists and extraction and no view.

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing is open at either level.
- In the clean clone, after ``make signoff`` and ``make grade-correlation``,
  ``make -k checks-bad`` passed every bad-input check but one:
  ``eco-view-shift-bad`` stopped because no run of ``eco-view-shift`` had
  written the slack files it breaks. Commit ``cf69dd5``, after this
  release's commit, makes it run ``eco-view-shift`` first; it then passed
  in that clone with the figures of R30. ``grade-correlation-bad`` still
  needs ``make grade-correlation`` first.
- ``make eco-latency`` now compares views made from two extractions (the
  ECO's from sign-off's, release 1.1's from the flow's); it passes with
  -0.9 ps at SS against its 1 ps bound, of which about 1.3 ps is the
  extraction's share.
- The virus activity, drop maps and hot spots of release 1.2.2 are release
  1.2's, since the top did not change (R17's drop maps, R14 beside R16 for
  the bank loops); the hand-off's activity was simulated again on the
  netlists written from the signed-off DEF files.
- Release 1.1's ``make handoff`` is kept as released: its SPEF and
  Liberty rest on the flow's extraction, and release 1.2.2 supersedes it at
  1.0 GHz. Release 1.2's hand-off manifest named R17, the open run; release
  1.2.2's names R16 and R30.
- Release 1.0's limits stand: five surviving mutants, typical-only SRAM
  views, DRC on drawn windows, LVS without device extraction, one set of
  extraction rules.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 signed off at both levels, as of commit
``3c5997c``, which completed this section. Its layouts and hand-off
views are release 1.3's (R22, R25; layouts of commit ``79abab1``): no RTL,
constraint, flow script or setting changed. What changed is the grade's
testbench.

What changed
~~~~~~~~~~~~

- R26 proved why the locked ``idle_update`` run missed its edge case at
  0.909 ns: the sweep counted ``clk`` edges from a ``pclk`` edge whose phase
  against ``clk`` changes from trial to trial, so the update's arrival moved
  between edges 22 and 23 of the trial and the one offset on the update's
  edge was stepped over (23, 0 and 18 outcomes). Every trial's outcome
  followed one rule; the design was not at fault.
- ``eco/tb_grade.patch``, applied after ``eco/tb.patch`` to the grade's copy
  of the bench (``make grade-sources``), counts each record's offset from the
  first rising ``clk`` edge after the ``pclk`` edge that completes the
  commit's write, and sweeps each phase bin that the clock ratio gives. The
  grade's two design files name that copy. ``tb/`` and ``eco/tb.patch`` are
  unchanged, and the released levels keep their bench and figures.
- ``make grade-sweep`` runs the patched sweep at 0.909 ns, 1.0 ns, a second
  ``pclk`` phase and 0.8 ns (R27): the record meets the update's edge at
  offset +3 in every phase bin. ``make grade-sweep-bad`` shows the locked
  bench failing at 0.909 ns, and ``make grade-sources-bad`` a stale test
  patch stopping the copy.
- ``signoff/pending`` is empty: the ten rows of the locked sweep are gone.
- CI runs the grade's bench with ``signoff run
  signoff/partition_1100mhz.toml --only bench`` and ``make grade-sweep
  grade-sweep-bad``; ``.ci/run`` on a fresh clone of ``3c5997c`` with an
  empty HOME passed in 648 s.

Verdicts
~~~~~~~~

- ``partition_1100mhz`` (R28): SIGNOFF PASS, 29 checks; goals 3 of 3 (setup
  +6.5 ps, hold +8.6 ps). ``--release``: SIGNOFF PASS, 30 checks, record 19
  of 19.
- ``resolver_1100mhz`` (R29): SIGNOFF PASS, 30 checks; goals 4 of 4 (setup
  +21.7 ps, hold +5.4 ps), own drop 0.97% on VDD and 1.02% on VSS within
  1.1%, ``levels`` on R28. ``--release``: SIGNOFF PASS, 31 checks, record 20 of
  20.
- Every figure of both reports equals R22's and R25's; no figure in
  ``runs/signoff.csv`` moved.
- Coverage and mutants of the grade, now judged at 0.909 ns: the partition
  covers 100% of lines and branches and catches 29 of 30 mutants and 19 of
  20 control mutants, the same draw, verdicts and two survivors as
  ``partition_eco``; the top covers 99.7% of lines and 99.3% of branches and
  catches 27 of 30 and 20 of 20, the same coverage, draw, verdicts and three
  survivors as ``resolver_eco``. No mutant survives the grade's bench that
  release 1.2's bench catches, so the grade's patch needed no further test.
- A clean clone of commit ``ee6b5b2`` (the records of R29; the later
  commits change documents and the hand-off manifest's title only) ran
  ``make signoff`` in 1 h 48 min: it rebuilt release 1.1, the ECO and the
  grade from synthesis and signed off all six configurations, each ending in
  SIGNOFF PASS with its record check passing (19 or 20 figures). Every
  recorded figure of the six reports equals ``runs/signoff.csv`` (R14, R15,
  R16, R18, R28, R29), the grade's ``idle_update`` runs used the grade's
  bench and the released levels the locked one, and the project's checks on
  each release gave the figures of this note.
- ``make grade-signoff-checks`` on R28 and R29's outputs, ``make
  handoff-grade`` with ``HANDOFF_RUN_PARTITION=R28 HANDOFF_RUN_RESOLVER=R29``
  and ``make handoff-grade-bad`` pass, with release 1.3's figures below.

Release 1.3
-----------

Release 1.3 is the 1.1 GHz grade of release 1.2's design, as of commit
``05c8954``, which completed this section (release 1.3.1, above, signs its
layouts off); its layouts are those of commit
``79abab1``. An earlier marking, ``2bbe154``, had the grade top of R24. It is built again from synthesis of the patched
sources at 909 ps, beside the released builds (``make grade``), in release
1.1's outlines, pin maps, SRAM places, partition places, channels and bumps.
Its layouts come from runs R22 (partition) and R25 (top). It is not signed
off; what is open is listed below and in ``signoff/pending``.

What changed
~~~~~~~~~~~~

- The constraints take the core period from the configurations' mode
  variable ``CORE_PERIOD_PS`` (909 ps), and the partition's input window
  from ``PARTITION_INPUT_PS`` (220 ps at 909 ps, against 200 ps released),
  with release values by default. Released layouts rebuilt with the new
  scripts and constraints came out byte for byte the same, stage by stage.
- Synthesis and repair may use SLVT; repair may size scan flops; the layout
  tool runs at high effort (``tools/hooks/grade``).
- The grade partition keeps release 1.1's pin map (``flow/partition/pin_map.tcl``)
  and core; its routed ECO carries the margins of the correlation run R19
  (9 ps hold, 3 ps setup), bounds slew at 300 ps, moves registers whose
  clock pin is over 60 ps, and repairs the mode ports' nets.
- The grade top's routed ECO also repairs hold on the scan shift
  constraints.
- The grade top keeps four free sites at each side of every movable cell
  within 4.6 um of the core's north or south edge, from the clock tree on,
  so that the edge pins' port buffers no longer fill the two outermost rows
  alone (R25; in R24 those rows' rails put the top's own drop at 1.20% on
  VDD and 1.10% on VSS). Release 1.1's top, rebuilt with the changed
  scripts, is byte for byte the same.
- The partition's timing views, which the top reads, come from the
  partition sign-off run's extraction of each corner.

Verdicts
~~~~~~~~

- ``partition_1100mhz`` (R22): SIGNOFF OPEN, 25 checks pass, goals 3 of 3
  (setup +6.5 ps, hold +8.6 ps), frozen pins, pin order and outline kept.
  Open: the locked testbench's ``idle_update`` run at 0.909 ns (bench, gate
  simulation, coverage, mutants).
- ``resolver_1100mhz`` (R25): SIGNOFF OPEN, 25 checks pass, goals 4 of 4
  (setup +21.7 ps, hold +5.4 ps at FF in both modes), the top's own drop
  0.97% on VDD and 1.02% on VSS within the grade's 1.1% share, frozen pins,
  pin order and outline kept. Open: the same testbench run, and ``levels``
  because the partition's run is OPEN. R24, before the edge rows were
  spread, failed on the drop (1.20% and 1.10%).
- ``--release`` was not run for either grade level: each has open items.
- A clean clone of commit ``79abab1`` ran ``make signoff`` in 2 h 17 min:
  it rebuilt release 1.1, the ECO and the grade from synthesis and signed
  off all six configurations. partition, resolver, partition_eco and
  resolver_eco end in SIGNOFF PASS; partition_1100mhz and resolver_1100mhz
  end in SIGNOFF OPEN on the same items as R22 and R25. Each run's record
  check passed (19 or 20 figures within their bounds). Every figure of the
  six reports equals that of R14, R15, R16, R18, R22 and R25, and the
  project's checks on each release gave the figures of this note.

Project checks on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on R22 and R25's sign-off outputs:

- ``make grade-flat-timing``: setup at SS +12.58 ps, at FF +172.61 ps; hold
  at SS +17.29 ps, at FF +5.36 ps; insertion 543.5 ps at SS and 334.8 ps at
  FF (limit 590 ps), skew 46.5 ps and 34.6 ps (limit 100 ps). PASS.
- ``make grade-ir-check``: summed at 1.25 times the virus power, 1.619% at a
  partition cell and 1.618% at a partition clock buffer (VSS; limits 3% and
  2%), 1.278% at a top cell; the partition's own 0.337% (1.3%) and at its
  clock buffers 0.336% (0.5%), the top's own 0.972% VDD and 1.022% VSS
  (1.1%) pass. PASS. (On R24 the top's own 1.203% and 1.103% failed.)
- ``make grade-sram-power-check``: every SRAM counts 1.65 mW. PASS.
- ``make grade-vt-share``: SLVT 10.5% of the partition's cells, 4.6% of the
  top's, 10.0% of the block's (limit 32%). PASS.
- ``make hotspots-grade`` sets the grade's bank loops, SRAM clock buffers
  and north pass-through stage beside release 1.2's, drop and timing, in the
  hot-spot record (R16 and R18 beside R22 and R25, and R24's north stage).
- ``make grade-scan``: shift through the partition's 6 chains and the
  top's 58 on the final netlists. PASS.
- ``make grade-equiv``: the grade partition's final netlist, scan stitched,
  and the grade top's synthesized netlist are equivalent to the patched RTL
  (the equivalence checker, exit 0). PASS.
- ``make eco-four-state``: no unknown control output after either reset, on
  the patched RTL that the grade takes. PASS.
- ``make handoff-grade`` wrote the grade's 26 views with a manifest into
  ``build/handoff_grade``: GDS, LEF, Liberty a corner, netlists, SPEF a
  corner copied from the sign-off extraction, SDC a mode (909 ps, the
  partition's inputs at 659 ps) and the virus activity (the bench at
  0.909 ns, 272.545 to 3,001.635 ns, every pin annotated). It stops unless
  each sign-off report names the handed-off DEF and GDS as they are;
  ``make handoff-grade-bad`` shows it and the manifest failing. Give the
  runs as ``HANDOFF_RUN_PARTITION=R22 HANDOFF_RUN_RESOLVER=R25``.
- CI (``.ci/run``, fresh clone of ``a23c262``, empty HOME) passed in
  1,062 s, beside the clean-clone ``make signoff`` (on ``43e2c89`` alone,
  810 s), with the grade's synthesis, placement, floorplan check and early
  sign-off of both levels.
- ``make grade-correlation`` on R22: the flow reads hold at FF up to 3.7 ps
  above sign-off and setup below it but for one endpoint.

Figures, release 1.2.1 beside release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ================ ================
Figure                               1.2.1 (R16, R18) 1.3 (R22, R25)
==================================== ================ ================
period                               1,000 ps         909 ps
partition setup SS / hold FF         +6.5 / +6.4 ps   +6.5 / +8.6 ps
top setup SS / hold FF               +67.1 / +5.2 ps  +21.7 / +5.4 ps
bank loop setup at SS, banks 0-3     +45.2, +48.0,    +109.8, +104.7,
                                     +26.3, +55.6 ps  +106.9, +121.5 ps
bank loop hold at FF, banks 0-3      +27.7, +40.7,    +33.9, +38.0,
                                     +38.3, +38.6 ps  +44.0, +39.5 ps
partition cells synth. / placed      26,450 / 30,239  25,952 / 29,322
top cells synth. / placed            17,057 / 25,102  17,093 / 25,287
whole block cells                    267,014          259,863
SLVT share partition / top / block   0.0 / 0.0 / 0.2% 10.5 / 4.6 / 10.0%
partition virus power / leakage      21.26 / 0.020 mW 23.22 / 0.057 mW
whole block virus power              190.2 mW         208.2 mW
partition own drop                   0.35%            0.34%
top own drop, VDD / VSS              0.92 / 0.88%     0.97 / 1.02%
partition clock latency / skew       219.3 / 19.9 ps  226.6 / 20.1 ps
flat setup SS / FF                   +24.2 / +236.0   +12.6 / +172.6
flat hold SS / FF                    +10.2 / +3.2 ps  +17.3 / +5.4 ps
flat insertion SS / FF               525.8 / 330.0 ps 543.5 / 334.8 ps
flat skew SS / FF                    45.4 / 30.8 ps   46.5 / 34.6 ps
summed drop x1.25, cell / clock buf. 1.53 / 1.53%     1.62 / 1.62%
==================================== ================ ================

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 signed off at both levels, as of commit
``e112258``, which added this section. Its layouts are release 1.2's: the ECO partition
of R16 and release 1.1's top, which the ECO partition's views did not
change. No flow script, setting or design file changed.

What changed
~~~~~~~~~~~~

- The top's frozen check starts from release 1.1's own top database, a file
  of its own, rather than from a DEF that equalled the final DEF byte for
  byte, which the check refuses (review row ECO-5). The layout tool's
  database can't serve as that start, because the check's OpenROAD stops on
  its newer schema; make writes release 1.1's top from its final DEF as a
  database that the check reads (``build/eco/resolver/start.odb``).
- The ``tool:`` row ``resolver_eco:frozen`` is gone from ``signoff/pending``.
  ``make eco-top-kept`` stays as a build check.

Verdicts
~~~~~~~~

- ``resolver_eco`` (R18): SIGNOFF PASS with 30 checks; frozen 5 of 5 items,
  0 changes of logic, placement, pins, pin order and outline; and
  ``signoff run --release`` PASS with 31 checks, 20 of 20 recorded figures
  within their bounds. Its figures equal R17's.
- ``partition_eco``, run again whole because its GDS had been written again
  since R16 (a GDS holds its write time): SIGNOFF PASS, every recorded
  figure within its bound.
- Release 1.1's configurations are unchanged; the release 1.1 partition,
  rebuilt in a folder of its own with the flow of release 1.3, gave every
  stage's DEF byte for byte, and so did the release 1.1 top.

Release 1.2
-----------

Release 1.2 is the visibility resolver as of commit ``992a3a8``, which
added this section. It makes each bank keep the smaller ``{depth, prim}`` pair, so
that equal depths go to the lower primitive ID whatever the order of a
tile's records (interface document, section Bank update). It is an ECO on
release 1.1's layouts, whose sources stay as they were: ``eco/`` holds the
RTL and testbench patches, which make applies to a copy, and a scripted
stage patches release 1.1's routed partition. Its layouts and figures come
from commit ``0d772db`` (runs R16 and R17).

What changed
~~~~~~~~~~~~

- Each bank's compare takes the whole ``{depth, prim}`` pair. The
  testbench's model follows, and its twelfth run (``equal_depths``) tests
  equal depths at every forwarding distance, the clear pair, and one tile
  in three orders. The virus run now fails unless every covered sample
  wins.
- The ECO finds each bank's compare outputs in the routed netlist (5, 4, 1
  and 2 nets), inserts 688 cells of two to four inputs, places them alone by
  timing with every old cell locked, and reroutes the nets whose pins
  changed. It added 704 cells, swapped three to SLVT, and moved or removed
  none.
- The top's layout is release 1.1's. Timed against the ECO partition's
  views it needed no change.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ================ ================
Figure                               Release 1.1      Release 1.2
==================================== ================ ================
bank loop setup at SS, banks 0 to 3  +100.0, +111.0,  +45.2, +48.0,
                                     +91.8, +104.1 ps +26.3, +55.6 ps
bank loop hold at FF, banks 0 to 3   +22.9, +35.9,    +27.7, +40.7,
                                     +33.1, +31.3 ps  +38.3, +38.6 ps
partition cells, placed              29,535 (R14)     30,239 (R16)
cells added by the ECO               n/a              704 (goal 860)
partition cell area                  4,882.6 um2      4,968.3 um2
partition power, virus run           20.94 mW         21.26 mW
partition setup at SS / hold at FF   +5.5 / +5.1 ps   +6.5 / +6.4 ps
partition own drop, VDD / VSS        0.34% / 0.30%    0.34% / 0.35%
partition clock latency, SS / FF     198.2 / 120.5 ps 198.6 / 120.7 ps
top setup at SS / hold at FF         +67.1 / +5.2 ps  +67.1 / +5.2 ps
whole block cells, placed            261,382          267,014
whole block power, virus run         187.5 mW         190.2 mW
flat setup SS / FF                   +24.1 / +235.5   +24.2 / +236.0
                                     ps               ps
flat hold SS / FF                    +10.2 / +2.7 ps  +10.2 / +3.2 ps
flat insertion SS / FF               525.8 / 330.0 ps 525.8 / 330.0 ps
flat skew SS / FF                    46.1 / 31.2 ps   45.4 / 30.8 ps
top own drop, VDD / VSS              0.92% / 0.86%    0.92% / 0.88%
summed drop at 1.25x, cell, VDD /    1.39% / 1.45%    1.40% / 1.53%
VSS
summed drop at 1.25x, clock buffer,  1.36% / 1.45%    1.38% / 1.53%
VDD / VSS
SLVT share, whole block              0.0%             0.2%
==================================== ================ ================

The loop figures are the sign-off command's, worst over each bank's 64
forward register inputs. The latency is the mean that the partition's views
state. The own drops per rail are the ``ir`` items of each sign-off report,
and the summed drops come from ``make ir-check`` and ``make eco-ir-check``
on each release's sign-off outputs.

What is closed
~~~~~~~~~~~~~~

========================================= ===================================
Item                                      Result
========================================= ===================================
ECO partition sign-off (R16)              SIGNOFF PASS, the five goals passed,
                                          frozen: no change of ports, pins,
                                          pin order, outline, placement or
                                          clock tree
ECO partition release bars                SIGNOFF PASS, 19 of 19 recorded
                                          figures within 2%
top sign-off with the ECO partition (R17) SIGNOFF OPEN, 29 checks passed,
                                          the frozen check open (see below)
release 1.1's configurations              unchanged, rebuilt by ``make``
project checks                            ``make eco-signoff-checks`` passes:
                                          scan through all 6 + 58 chains,
                                          four-state on the patched RTL, Vt
                                          share, equivalence with the patched
                                          RTL, latency within 1 ps, the top
                                          kept, flat timing, summed drop,
                                          SRAM power, drop maps
bad inputs                                the new checks fail on theirs: a
                                          stale patch, the finder on the
                                          patched partition, a late view, a
                                          moved cell, release 1.1's
                                          partition against the patched RTL
CI (``.ci/run``, fresh clone)             commit ``228ba6c``, passed in 466 s,
                                          the ECO partition's lock, design,
                                          bench and mutants among its checks
clean clone, ``make signoff``             commit ``d292e33``, 72 minutes: the
                                          four runs ended as recorded (PASS,
                                          PASS, PASS, OPEN on the frozen check
                                          alone), the 70 figures of
                                          ``runs/signoff.csv`` and the bank
                                          loops' slack came out equal, and
                                          both sets of project checks passed
hand-off                                  ``make handoff-eco`` writes the 26
                                          views of release 1.2 with their
                                          manifest, and ``make handoff-eco-bad``
                                          fails them on an empty view and on
                                          swapped corners
========================================= ===================================

What is open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top is not signed off. Its frozen check stops with "frozen.start is
  the final layout itself", since the ECO left the top's layout as release
  1.1's and the check compares files. The item stands in
  ``signoff/pending`` as the sign-off command's, ``make eco-top-kept``
  compares the two layouts in its place, and the top's run with
  ``--release`` was not made, since an open item fails it.
- The router changed the wires of 931 nets whose pins did not change, 48
  clock nets among them. No clock cell or sink changed, and the
  latency moved by 0.4 ps at most, but no setting of the stage holds those
  wires.
- The sign-off command's rtl check rests on random cycles for 749 of 19,651
  compare points, the forward registers' inputs among them. Its equiv check
  and ``make eco-equiv-partition`` prove them.
- Each loop lost 36 to 65 ps at SS, more than the one joining gate that the
  plan budgeted, because the patch's stored ``prim`` select and compare
  lengthen the nets that the old compare reads. The tightest loop (bank 2)
  keeps +26.3 ps.
- Release 1.1's open items and the limits of release 1.0 still hold.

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

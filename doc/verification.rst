Verification
============

The resolver is verified at its ports by one self-checking testbench,
written from the interface document, against a reference model in
SystemVerilog. The same testbench serves the partition, which is tested
where it stands inside the top. The sign-off command runs it on the RTL and
draws mutants, and the project's own scripts cover scan, four-state
behaviour and the targets that the sign-off command does not measure.

Testbench
---------

The model (``tb/resolver_model.sv``) takes every accepted record, register
write, commit and reset, and gives the 1,024 words of each tile, every
register read and the counters. The testbench (``tb/resolver_tb.sv``)
compares every output word and every APB read with it exactly, and checks in
every run that no word is lost or repeated, that ``vis_valid`` holds its word
until a transfer, that ``tri_ready`` stays high for the whole of an open
tile, that a drain with ``vis_ready`` high takes exactly 1,024 cycles, that
the pass-through bus repeats its input two cycles later, and that the ports
are closed during each reset. A watchdog ends a run that hangs.

===================================== ============================================================
Run (``+test=``)                      What it covers
===================================== ============================================================
``random`` (seeds 1 to 3)             random legal records over several tiles with stalls on both
                                      streams, crowded tiles, a configuration changed between tiles
``hazards``                           hits on one sample 1 to 4 cycles apart with falling, rising
                                      and equal depths, two hits 1 to 4 cycles apart on one pixel
                                      of every partition with the second not nearer, every group
                                      of four partitions busy every cycle, samples on edges and
                                      vertices, zero and negative area
``contract``                          oversize records, one that ends a tile, empty footprints,
                                      legal and oversize records over the whole coordinate range in
                                      every vertex order, ``DROP_COUNT`` and ``STATUS``
``drain``                             drains with ``vis_ready`` high, random and long stalls
``config``                            programming after reset, three registers moved by one commit,
                                      writes and commits during an update, a commit during a drain,
                                      strobes, unmapped and read-only addresses
``reset_core``                        ``rst_n`` during records, during a drain and during an update,
                                      core reads in reset, accesses in the first cycle after it
``reset_apb``                         ``presetn`` during a waiting write, accesses in the first cycle
                                      after it, reset values reaching the core
``workload``                          the power virus: 3,000 records of full 2x2 footprints, one a
                                      cycle, every covered sample winning, the pass-through bus
                                      toggling
``idle_update``                       a tile's first record swept over the moment an idle update
                                      reaches the core, and full-rate traffic after four idle clears
===================================== ============================================================

The eleven runs take about 4 s in Verilator, after a build of about two
minutes, and 5 s in the team's simulator. All of them pass in both on the RTL
and testbench of commit ``a5966a1``. The virus run accepts 3,000 records in
3,000 cycles (``records_per_cycle`` 1.0) and prints the window of its records
for the power run.

Note that the two simulators do not send the same random records. One cause
is that they evaluate the arguments of a function call in different orders,
and some calls draw several random values. Each simulator's records are
checked against the model. The hazard pairs draw each value in a statement
of its own, and are the same records in both.

Coverage and mutants
--------------------

These figures come from commit ``a5966a1``, through the sign-off command's
lock, design, bench, coverage and mutants checks at each level, with the
mutant draw of the configuration. Before the hazard pairs were added, the
top caught 26 of its 30 mutants (86.7%).

========================= ============ ============ =========================
Figure                    Top          Partition    Limit
========================= ============ ============ =========================
lines covered             99.7%        100%         90%
branches covered          99.3%        100%         90%
mutants caught            90% of 30    96.7% of 30  85%
control mutants caught    100% of 20   95% of 20    70%
========================= ============ ============ =========================

One mutant of the top's draw survived until the ``hazards`` run hit one pixel
of every partition twice at each distance. It stopped bank 3 of
``u_partition0`` from forwarding the update one cycle ahead
(``rtl/partition_bank.sv``, ``update_write`` stuck at 0 in
``update_forward``), so a second hit that is not nearer read the SRAM before
the first hit's winner was written, and won. The run had chosen its pixels at
random and seldom gave that partition a rising or equal pair one cycle apart.
With the mutation built by hand in a copy of the RTL, ``hazards`` now fails
on bank 3 of partition 0 in both of its tiles, and the sign-off command
catches the mutant in that run.

Five mutants survive, two in the partition's draw and three in the top's.
They make four kinds of change, because both draws hold a FIFO entry that is
written on every input. Each was built by hand in a copy of the RTL and
passed every run with logs identical to those of the unchanged RTL, apart
from the simulator's timing lines. Each is unobservable at the ports for the
reason given:

``rtl/resolver_axis_span.sv``, maximum pixel bit 6 stuck at 0
  The affected input is chosen only when the three vertices are strictly
  ordered, so the record spans at least three pixels and is dropped, and the
  changed bit is never used.

``rtl/partition_control.sv``, ``cfg_clear_done`` of ``u_partition2`` set one cycle into a clear
  The top waits for all eight partitions, and the two partitions of a column
  clear on the same cycles, so the unchanged partner holds the AND until the
  clear ends.

``rtl/partition_fifo.sv``, one FIFO entry written on every input
  Entry 2 in the partition's draw and entry 7 of ``u_partition2`` in the
  top's. With four lanes the FIFO pops in every cycle in which it holds a
  record, so it never holds two, and the extra write never overwrites a
  waiting record. A two-lane partition would expose it.

``rtl/partition.sv``, ``cfg_clear_done`` reset by the first reset stage only
  The flag changes only after a core reset one cycle long that ends as a
  bank clear writes its last address. The flag then stays high until the
  next clear, where the RTL holds it low. The top was reset by the same
  pulse, and it takes a clear as finished only after it has seen every
  partition's flag low since its own ``cfg_clear``, so the stale flag is
  never used. One-cycle core resets swept across the end of a bank clear, in
  a copy of the testbench, left the flag high in each column in turn, and
  the ports behaved exactly as with the unchanged RTL.

Project checks
--------------

Each check below runs from ``make`` and has a target of the same name with
``-bad`` that runs it on a broken input and passes only if the check fails
there. ``make checks-bad`` runs all of them.

========================================== ================================================== ========================
Check (``make``)                           What it shows                                      Bad input that fails
========================================== ================================================== ========================
``partition-check``, ``resolver-check``    floorplan, pins, SRAM orientation and keep-outs,   a turned SRAM, a pin on
                                           scan chains and layers hold the plan's targets     M4, a cut chain
``scan-partition``, ``scan-resolver``      every chain shifts a pattern through in exactly    a cut link, two swapped
                                           its length                                         links
``four-state``                             no control output is unknown after both resets     a register without reset
``vt-share``                               SLVT cells at most 32% of standard cells           a netlist at 43% SLVT
``equiv-partition``, ``equiv-resolver``,   each netlist is proved equal to its RTL, the       a changed gate
``equiv-partition-placed``                 placed partition with the scan inputs held in
                                           functional mode
``resolver-route``                         the routed top has no router marker left           a moved clocked cell
``resolver-cts``, ``resolver-final``       every signal net of the top has exactly one        a port buffer tied onto
(``resolver-drivers-bad``)                 driver                                             its own input net
``partition-gds``, ``resolver-gds``        every DEF master has a LEF, and every hardened     an SRAM missing from
(``gds-merge-bad``)                        block stands at its DEF outline in the GDS         the LEF
``ir-check``                               drop at 1.25 times the virus power, both levels    a partition clock buffer
                                           summed at each partition cell and clock buffer,    at 0.7% of its own
                                           and each level's own share
``sram-power-check``                       each SRAM at 1.5 mW in the power report            an SRAM view that counts
                                                                                              its clock-pin energy
``flat-timing``                            setup and hold at SS and FF, skew and insertion    a partition clock made
                                           delay across both levels' final netlists           late
``handoff``                                every view of both levels is there and not empty,  an empty SPEF, swapped
                                           and each timing view is fastest at FF              corners
``activity``                               the virus activity annotates 95% of each level's   the net activity alone
                                           pins on its final layout
``pin-table``                              every bump feed point lies in a bump of its own    a moved feed point
                                           supply
``hotspots``                               every placed cell has a voltage on both rails      a cell without a
                                                                                              voltage
``cell-groups``                            the stage list reads every DEF's components, and   a DEF without
                                           every counted cell has its stage                   components, an empty
                                                                                              stage list
``resolver-floorplan``                     the released pin map names every west and east     a map without one port
(``resolver-pins-bad``)                    port and no other
``eco-sources``                            both patches of release 1.2 apply to release       a patch whose context
                                           1.1's sources exactly, with no offset or fuzz      line was changed
``eco-locate``                             the routed partition follows release 1.1's rule,   the ECO partition, which
                                           and the compare outputs found carry the new rule   follows the new rule
                                           to every result bit
``eco-latency``                            the ECO partition's mean clock latency at SS and   a view 2.1 ps later at
                                           FF is within 1 ps of release 1.1's (since release  FF
                                           1.2.2 the ECO's views come from the sign-off
                                           extraction and release 1.1's from the flow's)
``eco-top-kept``                           release 1.2's top layout is release 1.1's, file    a layout with one cell
                                           for file                                           moved by one site
``grade-correlation``                      every one of sign-off's worst endpoints has the    an endpoint file without
                                           flow's slack, and every line of both is read       one endpoint
``grade-pins-bad``                         the grade partition's pin stage places every port  a pin map without
                                           from the released pin map and stops otherwise      ``rec_valid``
``grade-sources``                          the grade's test patch applies to the ECO's bench  a patch whose context
                                           exactly, with no offset or fuzz                    line was changed
``grade-sweep``                            the ``idle_update`` run passes at 0.909 ns and     the locked bench, which
                                           1.0 ns, at a second ``pclk`` phase and at 0.8 ns,  fails at 0.909 ns
                                           with each run's outcome counts
``handoff-eco``, ``handoff-grade``         each level's DEF and GDS are the files that its    a missing sign-off run;
(``handoff-eco-bad``,                      sign-off report names, its SPEF are the run's      a report naming another
``handoff-grade-bad``)                     extraction, the run passed, and the partition's    DEF; the flow's SPEF in
                                           views were made from that extraction               place of sign-off's; a
                                                                                              DEF with a cell moved
``eco-view-shift``                         the top's slack at every partition pin is read     a slack file without
                                           with both sets of the ECO partition's views, for   one pin
                                           the same pins
========================================== ================================================== ========================

The run records in ``runs/`` say which of these ran on which layout.

Release 1.2
-----------

Release 1.2 is verified on the patched copy of the sources that
``make eco-sources`` writes. The testbench patch changes the model's bank
rule to the 64-bit compare of ``{depth, prim}`` and adds a twelfth run:

===================================== ============================================================
Run (``+test=``)                      What it covers
===================================== ============================================================
``equal_depths``                      in every bank of every partition, equal depths against a
                                      lower, a higher and an equal ``prim`` at distances 1 and 2
                                      (both forward registers) and 3 and 4 (the SRAM), records at
                                      ``CLEAR_DEPTH`` with ``prim`` below, equal to and above
                                      ``CLEAR_ID``, one tile's records in three orders with the
                                      drains compared word for word, and the reset clear values
===================================== ============================================================

The ``workload`` run also fails now unless every covered sample wins; it
reports 24,000 of 24,000. All twelve runs pass on the patched RTL in both
simulators. On release 1.1's RTL the patched testbench fails seven runs,
``equal_depths`` among them, which shows that the new tests see the old rule.
The sign-off command's run of the ECO partition (R16) passes the bench in 15
of 15 items, covers 100% of the partition's lines and branches, and catches
29 of 30 mutants (96.7%) and 19 of 20 control mutants (95%). The mutant in
the new compare that it drew (the depth equality inverted) is caught. The
two survivors are the FIFO entry written on every input and
``cfg_clear_done`` reset by the first reset stage, both explained above.

The project's checks run on the ECO layouts with ``make eco-signoff-checks``:
scan shift through every chain of the ECO partition and of the top with the
ECO partition behind each instance, the four-state reset run on the patched
RTL, the Vt share, equivalence of the ECO partition's netlist with the
patched RTL, flat timing at SS and FF, the summed drop and the drop maps.
They reuse the checks of release 1.1 and their bad inputs. The sign-off
command's equiv check proves the ECO partition against synthesis of the
patched RTL. Its rtl check rests on random cycles for 749 of 19,651 compare
points, the forward registers' inputs among them.

Release 1.3.1: the grade's idle-update sweep
--------------------------------------------

The grade runs the testbench at a 0.909 ns ``clk`` against the 5 ns
``pclk``. The locked ``idle_update`` run counted each record's offset in
``clk`` edges from a falling ``pclk`` edge; at that ratio the edge's phase
against ``clk`` changes from trial to trial, so the update's arrival moved by
an edge between trials and the sweep stepped over the one offset on the
update's edge (R26's diagnosis). The grade's bench is the ECO's with
``eco/tb_grade.patch`` on top (``make grade-sources`` writes it to
``build/grade/src/tb``); the grade's design files name that copy. ``tb/`` and
``eco/tb.patch`` are unchanged, and the released levels keep their bench.

The patch changes only the sweep and what it needs:

* The sweep's reference is the first rising ``clk`` edge after the rising
  ``pclk`` edge on which the commit's write completes, the edge from which the
  update crosses. A record's offset counts from it, so the update's arrival
  lies at one offset whatever the ratio and phase.
* Offsets below zero are offered before the reference exists. Each trial
  takes the time of its last configuration write, from the call to the
  completion, as the commit's, and places the record from the measured
  ``clk`` period. After the trial it checks that the reference came on the
  edge it placed, and that a record that went in did so on its offset.
* The ratio of the periods gives the phase bins: as many as the fewest
  ``pclk`` periods that lie within 0.05 of whole ``clk`` periods, up to four
  (one at 1.0 ns, two at 0.909 ns, four at 0.8 ns). Each trial aims its
  commit's ``pclk`` edge into its bin by calling the commit up to a few
  ``pclk`` periods later, and checks where the edge fell. The first bin
  sweeps offsets -18 to +22 (41 trials); each further bin sweeps the eleven
  offsets within five of the first offset that was not record first.
* Kept from the locked run: each trial is decided from ``tri_ready`` one cycle
  after the record went in; every trial must be decided; each of the three
  outcomes must be seen, now in each bin as well as in total; every record
  and word is compared with the model, and so are the register reads at the
  run's end; four idle commits with one bank clear each; 400 full-rate
  records after the idle clears, one a cycle. The seed and the list
  of runs are unchanged.
* Added: in each bin the outcomes must step in order, record first, on the
  edge, update first, with at most one trial on the edge.

``make grade-sweep`` runs the ``idle_update`` test of the grade's bench at
0.909 ns and 1.0 ns with seed 10, at 1.0 ns with seed 11 (another phase) and
at 0.8 ns; R27 gives each bin's counts. In every bin the edge falls at offset
+3.

Configuration crossing tests
----------------------------

Two runs test the rules of the interface document for a commit held behind
an update in flight and for a read of a core register that meets ``rst_n``.
``eco/tb_crossing.patch`` adds them to the patched copy after
``eco/tb.patch``, so that the ECO, the grade and the derivative run them.

===================================== ============================================================
Run (``+test=``)                      What it covers
===================================== ============================================================
``held_commit``                       16 trials of a commit held behind an update in flight,
                                      followed after 0 to 3 idle ``pclk`` cycles by writes of
                                      ``PATTERN`` and ``CLEAR_DEPTH`` (and ``CLEAR_ID`` in half of
                                      them) with no commit, every other transfer back to back; in
                                      four trials ``PATTERN`` is also written between the commits.
                                      Each tile of 100 records is checked against the model, and
                                      its first word, a probe whose depth plane encodes each
                                      sample's offsets, names the pattern that resolved it
``status_reset``                      reads of ``STATUS``, ``DROP_COUNT`` and ``TILE_COUNT`` with
                                      ``rst_n`` low 0 to 23 ``clk`` cycles after the read's setup
                                      edge and released 20 to 40 cycles after the read ends, at
                                      three phases of ``pclk`` against ``clk``, with the counters
                                      non-zero before each read. A read must end with
                                      ``apb_pslverr`` and data 0, or without it and with the value
                                      from before the reset
===================================== ============================================================

The phase of ``status_reset`` is moved within the run by stretching one low
half of ``clk`` by a third of its period before each sweep, because the
testbench's ``pclk`` keeps one period from the start. A ``STATUS`` read
answered in the cycle before the logic enters reset may read ``ready`` low,
since ``tri_ready`` falls one cycle earlier, and that is accepted.

The sign-off bench allows twelve runs and already has twelve, so in the design
files of the ECO, the grade and the derivative each new test follows a related
run: ``+test=config +seed=6 +next_test=held_commit +next_seed=13`` and
``+test=reset_core +seed=7 +next_test=status_reset +next_seed=14``. The second
test starts from its own seed. ``tb/run.sh`` in the patched copy runs the two
tests on their own with seeds 13 and 14. ``status_reset`` takes about 145,000
cycles (1.9 s in Verilator), most of them in the 72 tiles that ``TILE_COUNT``
needs closed before its reads.

On the RTL before the crossing mend both runs fail in both simulators at
1.0 ns. With the error limit raised in a copy of the testbench, Verilator
shows ``held_commit`` resolving 6 of its 12 trials without a write between
the commits with the later pattern (those with 0 or 1 idle cycles), and every
sweep of ``status_reset`` ending the reads with ``rst_n`` low 9 to 17 cycles
after the setup edge with ``apb_pslverr`` 0 and data 0. With the mend, every
run passes in both simulators at 1.0 ns and 0.909 ns, and each sweep gives
``apb_pslverr`` up to a delay of 8 (9 or 10 at 0.909 ns) and the value from
before the reset after it. ``make crossing-tests-bad`` turns the mended RTL
back with ``tests/cases/rtl_before_crossing_mend.patch`` and requires both
runs to fail on their own checks.

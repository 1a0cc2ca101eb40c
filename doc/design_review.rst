Design review
=============

The plan was reviewed by reading and calculation before design work began,
and a second time for hazards at mode changes and resets. Each finding below
came with a failing case, and the plan was changed as stated. Findings
P-1 and P-2 came from the layout runs and changed the partition's
architecture, and P-3 and P-4 came from the sign-off of both levels and
changed the top's grid and hold repair. They were reviewed the same way. The last column names the
testbench run (``+test=NAME``) or flow run that covers the finding.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
DR-1   An IR split of 1.6% for the top and 0.8% for the   high     Top 1.0%, partition 1.4%. Partition clock buffers at     IR script at both levels
       partition adds up to 2.4% at a partition clock              most 0.6% of their own, 1.6% in all, checked from both
       buffer, where 1.6% is allowed at the virus power.           levels' voltage files.
       A buffer with 1.4% from the top and 0.5% of its
       own passes both locked limits and fails the
       requirement.
DR-2   The shipped SRAM Liberty gives 1.345 pJ per clock  high     A run-time copy of the Liberty view without internal and partition power report
       edge on ``rclk`` and ``wclk``, 5.4 mW per SRAM              leakage power, pins and timing unchanged. The
       before data pins, on top of the 1.5 mW that the             partition's limits add 1.5 mW per SRAM.
       limits add.
DR-3   A configuration write lands in the ``clk`` cycle   high     A ``pclk`` holding register, loaded at the update and    ``config``, ``reset_core``,
       that copies the registers, so the copy samples              kept until the acknowledge returns. Writes during an     ``reset_apb``
       changing bits. Either reset alone leaves the                update raise one more update. An update after
       copies and the APB registers disagreeing.                   ``presetn``, and a request from the core after
                                                                   ``rst_n``.
DR-4   ``rst_n`` falls just before an edge while          high     Synchronous assertion and release. The synchronizer's    ``reset_core``, credit
       ``tri_ready`` is a registered 1, so a transfer              stages 2 and 3 hold the ports inactive a cycle early.    counter assertions
       completes as the input register resets. A late              Credit counters reset to 0 and are loaded once when the
       credit from a partition reset a cycle later leaves          first bank clear ends.
       a counter at depth + 1.
DR-5   The last record of a tile breaks the contract (x   high     Drop only the geometry, and still send the tile end to   ``contract``
       of 10.0, 12.5 and 11.2). Dropping it whole loses            all eight partitions.
       the tile end, so the tile never drains.
DR-6   Spine registers are clocked about 165 ps before    high     The partition states its clock latency (about 220 ps at  flat timing at SS and FF,
       the partition registers that they feed. At FF               SS, within 20 ps) and the top balances its registers to  skew and insertion script
       about 75 ps of hold is missing on about 2,700               it.
       paths.
DR-7   A drain that reads whenever the output buffer has  high     A credit counter at the sequencer set to the buffer      ``drain``
       a free entry loses nine pixels when ``vis_ready``           depth, taken per read and returned per word sent.
       falls with nine reads in flight.
DR-8   After ``rst_n`` the bank clear writes the reset    high     The pending update becomes active at tile-done before    ``config``
       clear values, and a value programmed afterwards             the drain, so the drain's clears carry the next tile's
       reaches the banks a tile late.                              values. An update while no tile is open is followed by a
                                                                   clear.
R2-1   A bank clear after an idle update returns the FIFO high     The credits are loaded once after ``rst_n``, when the    ``idle_update`` (idle
       credits again, so a counter holds twice the depth,          first clear ends. Later clears return none, and issue    clears, then full-rate
       or wraps and hangs.                                         and ``tri_ready`` stay low until every                   traffic), credit counter
                                                                   ``cfg_clear_done``.                                      assertions
R2-2   An update during a drain either erases undrained   medium   A tile stays open until its last drain clear is written. ``config``
       pixels with an immediate clear, or waits a whole            An update that arrives during the drain becomes active
       tile.                                                       then, followed by a bank clear before issue resumes.
R2-3   A record accepted on the edge at which an idle     high     The decision to take an idle update and the acceptance   ``idle_update`` (record
       update is taken is later erased by the bank clear.          of a record are made in one place: a record accepted in  swept over the update)
                                                                   the same cycle opens the tile, and the update waits for
                                                                   its end.
R2-4   The first synchronizer stage releases the ports    high     Three stages. The first only feeds the second, the logic ``reset_apb``,
       one cycle before the logic leaves reset, so a               resets from the third, and the ports are held while the  ``reset_core``
       waiting APB write completes into registers still            second or third stage is low.
       in reset, and the stage may be metastable.
R2-5   A configuration of several registers can take      medium   A ``COMMIT`` register. Writes to the other registers do  ``config``
       effect in part when an update from the first write          not start an update, and a commit transfers all three
       reaches the core before the last write.                     together.
P-1    The SRAM needs 50 ps of hold on its write data at  high     The winner goes into the forward register and is written ``hazards`` (hits 1 to 4
       every corner. With the winner written straight              from it one cycle later, outside the loop. Hits one and  apart on every sample),
       from the compare, hold repair puts about 150 ps of          two cycles apart take the forwarded words, the nearer    partition runs R04 and later
       buffers on the write-data pins, inside the one-             first.
       cycle loop, and the partition misses setup by 42.6
       ps at global route.
P-2    ``rec_valid`` enabled the clock gate of the        medium   The input register loads by an enable on the ungated     partition runs R04 and later
       partition's input register. The gate is clocked             clock.
       about 100 ps ahead of the registers, so that path
       lost 100 ps of the 200 ps that the partition keeps
       of its input budget, and missed by 4 to 16 ps.
P-3    One M7 strap pair a 10.8 um pitch leaves some      high     M7 straps in close VDD and VSS pairs, twelve to a        top runs R09 and later
       channels with one stack of each net, so channel             column step, with a pair inside both halos of every
       cells are fed along up to 7 um of rail. The top's           channel.
       own drop reached 1.64% against its 1.0% share.
P-4    The top's input budgets count from the mean clock  medium   The top's ECO asks every core-clock data input for 15 ps flat timing of R09
       arrival at the top's own registers. At FF the               more hold than its budget.
       partitions' registers arrive about 12 ps earlier,
       so flat timing of both levels counts the same
       budgets from an earlier clock, and 38 inputs
       missed hold by up to 10.6 ps.
====== ================================================== ======== ======================================================== ============================

Release 1.2
-----------

The section of the plan on release 1.2, the bank minimum as an ECO on
release 1.1's layouts, was reviewed once in the same way, by reading and
calculation only. Each finding came with a failing case, and the plan was
changed as stated. The last column names the sign-off configuration, run
record or check that covers the finding.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
ECO-1  At SS the gate that joins the new compares drives  high     The gate is budgeted from the kit's SS Liberty, and the  partition ECO run record:
       the select's fanout and takes 30 ps or more in              loop budget is 664 ps before OCV. Each bank's loop slack each bank's loop slack
       LVT, where 10 to 15 ps was first planned. With the          is read before the patch is built (R14, +90.4 ps or more before and after at SS and
       +25.8 ps first assumed for banks 0 and 1, those             at SS), which replaces the estimate. The equality uses   FF; Vt share on the ECO
       loops fall below zero. A 32-bit equality built              gates of two to four inputs. The ECO stage alone may     netlist (``make eco-vt-share``)
       from five-input gates needs three levels of 71 to           swap loop cells to SLVT, with its reason in the script
       160 ps each, slower than the depth compare. The             and the share checked. Structure is the fallback where
       loop budget of 700 ps left out OCV and the SRAM             Vt is not enough.
       derate, and the frozen flow settings give repair
       no SLVT.
ECO-2  Upsizing a placed cell (AO21x1 at 0.324 um to      medium   Setup is recovered by threshold-voltage swaps, which     ``partition_eco`` sign-off:
       AO21x2 at 0.378 um) beside a locked neighbour               keep each footprint. Drive is added as new cells. Every  frozen check, goals on added
       makes legalization shift it, and sweeping the old           old compare cell stays and drives only its joining gate. and moved cells
       compare's dead gates removes start cells. Either            A cell that must change anyway gets an ``except`` entry
       fails the frozen placement check, which allows no           with its reason.
       start cell to move or go.
ECO-3  The top's frozen table kept its netlist and clock  medium   The top keeps logic, placement, pins, pin order and      ``resolver_eco`` sign-off;
       tree. Flat hold at FF is +2.7 ps (R15) on a top             outline, against release 1.1's top database kept as a    flat timing at SS and FF on
       input path whose budget counts from the mean                separate file. The ECO partition's clock latency at SS   the ECO views; latency check
       arrival over all sinks, about 95% of them in the            and FF stays within 1 ps of R14's, checked before the    against R14
       partitions. A 3 ps fall of the partition's latency          top is signed off.                                       (``make eco-latency``)
       at FF takes that path to about -0.2 ps, and its
       only fix, a hold buffer in the top, fails the
       netlist keep. A start file that is the final
       layout itself checks nothing.
ECO-4  The ECO removes and refills the fill beside        medium   No exception for fill. An ``except`` entry only for a    ``partition_eco`` sign-off:
       bank 0. The placement check compares only cells             cell that really changes.                                frozen check, with no fill
       with signal pins, so an ``except`` entry for the                                                                     exception
       fill matches no change, and an entry that matches
       nothing fails the check on every run.
====== ================================================== ======== ======================================================== ============================

Found by the run rather than the review: the plan's top table for release
1.2 took as its start a DEF written from release 1.1's top database. The ECO
partition's views needed no change of the top, so that start equalled the
final DEF byte for byte and the frozen check refused it (R17).

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
ECO-5  The top takes no ECO, so its start DEF and final   medium   The start is release 1.1's own top database, a file of   ``resolver_eco`` sign-off
       DEF are the same bytes, and the frozen check                its own of the same layout. The layout tool's database   (R18): frozen, 5 of 5 items,
       stops with "frozen.start is the final layout                can't serve, because the check's OpenROAD stops on its   0 changes
       itself". The top then ends in SIGNOFF OPEN on a             newer schema (R18's first attempt), so make writes that
       check that had a real comparison to make.                   layout from release 1.1's final DEF as a database the
                                                                   check reads (``build/eco/resolver/start.odb``).
====== ================================================== ======== ======================================================== ============================

Release 1.2.2
-------------

Found in the plan's section on release 1.2.2 rather than by a run: release
1.2.1's top was signed off against partition views that the layout flow
wrote from its own extraction, and its hand-off gave the flow's SPEF and
Liberty under a manifest that named the open run R17.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
ECO-6  The flow reads the partition's setup pessimistic   medium   The ECO partition's views are made from its sign-off     R30 (``resolver_eco`` sign-
       and its FF hold optimistic against sign-off (R19),          extraction, one corner a session, by the template that   off and ``--release``);
       so a top timed through the flow's views can pass            makes the grade's; the top is signed off against them;   ``make eco-view-shift``;
       hold at a partition output that the sign-off                the hand-off of both releases comes from the sign-off    ``make handoff-eco`` and
       extraction would fail, and an integrator timing             runs and its manifest stops on any file those runs did   ``handoff-eco-bad``
       with the handed-off views does not reproduce the            not judge.
       sign-off.
====== ================================================== ======== ======================================================== ============================

R30 found the top's worst paths inside the top, so its worst slack did not
move; the partitions' drain outputs lost up to 4.0 ps of hold at FF and
gained up to 10.2 ps of setup at SS with the sign-off extraction's views.

Release 1.3
-----------

The plan's section on the 1.1 GHz grade was reviewed once, by reading and
calculation against the released run records, looking for faults against
the budgets. Each finding came with a failing case, and the plan was changed
as stated.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
G-1    The top's own drop is 0.916% on VDD at an          high     The grade's limits split the same totals as top 1.1%     ``resolver_1100mhz`` and
       ``l2_north`` port buffer (R15). Leakage at the              and partition 1.3% (partition clock buffers 0.5%); the   ``partition_1100mhz``
       typical corner is negligible, so every current              sums stay 2.4% and 1.6% at the virus power. The top's    sign-off, ir (R22; the top
       scales by 1,000/909 = 1.10 and the drop becomes             grid may be strengthened at its hot spots. R24 missed    missed in R24 and passes in
       1.008%, over the released 1.0% top share.                   at the edge rows (1.20%, 1.10%), packed by the port      R25, 0.97% and 1.02%)
                                                                   buffers; the grade top pads the cells of those rows.
G-2    The loop budget took the SRAM as 276 ps, but the   medium   Budget from R16's measured slack; read the cell and      ``make grade-loops`` at
       constraints' 10% late derate replaces the 5% OCV            wire split of each loop first; allow one restructure of  placement, global route and
       (218 ps typical, 240 ps derated), so the loop has           the bank compare, proved equivalent, only if SLVT is     the final layout (R19, R22);
       609 ps, not 573. R16's loop slack less 91 ps is             not enough.                                              equivalence of the grade
       -35 to -65 ps, and SLVT alone recovers it only if                                                                    netlist to the patched RTL
       about three quarters of the loop is in cells.
G-3    R16 shows the command reading the partition's      medium   Compare flow and command on the worst endpoints per      R19's correlation
       setup better than the flow and its hold worse; the          level, setup and hold apart, at SS and FF, and carry      (``make grade-correlation``)
       top reads worse in both. Margin carried on setup            margin only where the flow reads optimistic.
       everywhere would over-repair the partition.
G-4    The top's worst path in R17 runs from              medium   Read that path's cells and the gate's early clock        ``resolver_1100mhz``
       ``vis_ready`` to the enable of an output buffer             before any change; listed among the paths to read        sign-off, slack and clocks
       entry's clock gate at +67.1 ps; at 909 ps it is             first.                                                   (R23 to R25)
       about -24 ps. The bar on port registers' clock
       arrival also tightens from 50 to 45.5 ps.
G-5    At 0.909 ns the ``idle_update`` sweep decides 23   high     Prove the cause on the unchanged bench first. Make the   R26 (diagnosis); R27 (the
       trials as record first, none on the update's edge           sweep independent of the clock ratio in a grade test     patched bench at 0.909 ns,
       and 18 as update first (R19). Its offset counts             patch of its own, keeping every check; a design fault    1.0 ns, a second phase and
       ``clk`` edges from a ``pclk`` edge whose phase              found on the way is listed, not worked round.            0.8 ns); R28 and R29
       against ``clk`` changes between trials, so the                                                                       (``partition_1100mhz`` and
       update's arrival moves by a cycle between                                                                            ``resolver_1100mhz`` sign-off
       consecutive trials and the sweep steps over the                                                                      with ``--release``)
       edge. The hazard of R2-3 (a record accepted on the
       edge of an idle update) is then untested at
       1.1 GHz.
====== ================================================== ======== ======================================================== ============================

G-5 did not come from that reading: it came from the sign-off runs of
release 1.3 (R19, R22, R25), whose ``idle_update`` run missed the edge case.
R26 proved the cause on the unchanged bench and found no fault of the
design; the fix is the grade's test patch (the verification notes' section
on release 1.3.1).

Release 1.4
-----------

The plan's section on the narrow derivative was reviewed once, by reading
the released flow scripts, settings, sign-off configurations and run
records, and by calculation, looking for faults across the outlines, the
flow's settings, the budgets and the IR check. Each finding came with a
failing case, and the plan was changed as stated. The last column names the
check, make target or sign-off configuration that covers the finding.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
N-1    The top's floorplan, macros, pins and bump stages  high     Every stage script of both levels reads the settings     the derivative top's pin
       read the released settings file directly, and only          file that the build names, the released one by default.  stage and floorplan check;
       the grid reads the one that the build names. The            The derivative's settings name no side pin map, and the  ``make narrow-pins-bad``
       released settings name release 1.0's side pin map,          top's pin stage stops on any pin that is not on its die  (one east pin off its edge);
       which on the derivative's 441.072 um die puts the           edge.                                                    ``resolver_narrow`` sign-off
       316 east pins at x = 530.9 um, 89.8 um outside the                                                                   (layout)
       die, and ``clk`` at y = 103.5 um beside
       ``u_partition4`` instead of in the spine. The pin
       stage reports no error. The derivative can't set
       its spine height or M7 pair count either, and the
       pin stage would clear pass-through tracks for a
       pair count that the grid does not draw.
N-2    Every top configuration includes                   high     One bump-source file per outline. The derivative's bump  ``resolver_narrow`` sign-off
       ``signoff/resolver.sources.toml``, the 537 M9 feed          stage writes its own                                     (ir); the released
       points of the released die, which the hot-spot              (``signoff/resolver_narrow.sources.toml``), which its    configurations' figures
       runs and the hand-off also name. 86 of them lie             configuration, its hot-spot runs and its hand-off name.  unchanged in the clean-clone
       beyond the derivative's die and none lies on one            The released file stays as it is.                        ``make signoff``
       of its M9 straps, so the derivative's IR check
       can't run. Writing the file again for the
       derivative breaks the three released
       configurations.
N-3    The plan's partition core of 98.9 x 99.4 um is     medium   A fixed core of 98.928 x 99.360 um (229 steps, 368 rows) ``partition_narrow``
       228.94 M5 steps by 368.15 rows, which the                   in the derivative's settings gives a die of 100.008 x    sign-off (goals: die area);
       floorplan refuses. Sized from the ECO's                     100.440 um and 10,044.8 um2. The patched netlist's       the floorplan check
       synthesized netlist (26,454 cells) instead, the             utilization at the floorplan (53.4%) is reported.
       core takes 230 steps by 370 rows, a die of 100.440
       x 100.980 um and 10,142 um2, over the
       specification's 10,053 um2.
N-4    The requirements ask for a partition of about 3:2  medium   The specification's section on the derivative states     the floorplan check (aspect
       at 53%. Four columns within 450 um allow at most            that, for this derivative only, the slot and a square of 0.95 to 1.05); the
       102.5 um of partition width, and a 3:2 partition            the released area replace the top's released outline and specification's section on
       of that width is about 68 um tall, about 76%                the partition's 3:2 outline, and that every other        the narrow derivative
       utilization. No floorplan meets both, and the plan          requirement holds. The floorplan check holds the
       dropped the 3:2 rule without saying so.                     derivative to its own outline.
N-5    The plan let the spine grow to 38.9 um, but the    low      The spine grows to 38.34 um at most, a die 249.48 um     the floorplan check; ``make
       floorplan snaps the spine and the die height up to          tall. The project's check holds the die's width and      narrow-floorplan-bad`` (a
       0.54 um. A spine of 38.9 um gives a die 250.56 um           height, not its area alone.                              die one row over the slot)
       tall, over the slot, while the area goal still
       passes (110,515 um2).
====== ================================================== ======== ======================================================== ============================

Releases 1.2.3, 1.3.2 and 1.4.1
-------------------------------

Two faults of the top's RTL and one fault of the top's bump stage were found
after release 1.4 by directed inputs against the released design, each with
a failing case; a fault of the top's pin stage (T-4) was then found in the
layouts laid out for them, by the derivative's floorplan check. Every top configuration carried them, since all share
release 1.1's top RTL and bump stage. The plan was changed as stated, and
each top was laid out and signed off again.

====== ================================================== ======== ======================================================== ============================
ID     Failing case                                       Severity Fix                                                      Covered by
====== ================================================== ======== ======================================================== ============================
T-1    A ``COMMIT`` held behind an update in flight       high     A staged copy of the three registers, loaded at the      ``held_commit`` in the
       loaded the holding register from the live                   event that asks for an update (a ``COMMIT`` write,       benches of R45, R48, R49;
       registers when it was sent, so writes made after            ``presetn``, the answer to the core's request), from     ``make crossing-tests-bad``
       it reached the core without a commit: a tile was            which the holding register loads when the update
       resolved with a pattern never committed beside              starts.
       the old clear values.
T-2    A status read that met ``rst_n`` could end         high     The core answers only while it runs, the answer and its  ``status_reset`` in the
       without ``apb_pslverr`` and with 0, because the             acknowledge have no reset, and after ``rst_n`` the core  benches of R45, R48, R49;
       reset cleared the acknowledge while the request             reports that it runs only once a read that met the       ``make crossing-tests-bad``
       stayed high and ``status_value`` was loaded again           reset has ended.
       on every ``clk`` edge of the reset while the APB
       side could sample it.
T-3    The bump stage put each supply on its own 50 um    high     One array of 50 um pitch, VDD and VSS in turn along      the tops' sign-off (ir): R45,
       grid, the two offset by 25 um, so neighbouring              every row and column, with M9 of both supplies under     R48, R49; the summed
       bumps stood 25 um apart: 84 supply bumps on the             every bump column and M8 in narrow straps; fine M9 for   drop checks
       released die, where a 50 um array holds 44.                 the grade and the derivative.
T-4    The pin maps give each side pin's centre to 1 nm,  medium   The pin stage moves each mapped shape that reaches       the pin stage's check, which
       and a 69 nm M6 shape centred between two                    beyond the die back onto its edge and checks every       stops the stage; ``make
       database units was placed 1 nm off it, so on                signal pin with no tolerance (commit ``59457ce``).       narrow-floorplan-resolver``;
       every top's east edge those pins reached 1 nm                                                                        R45, R48, R49
       beyond the die (136 on the released die, 133 on
       the derivative's); the pin stage's check allowed
       1 nm.
====== ================================================== ======== ======================================================== ============================

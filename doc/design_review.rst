Design review
=============

The plan was reviewed by reading and calculation before design work began,
and a second time for hazards at mode changes and resets. Each finding below
came with a failing case, and the plan was changed as stated. The last column
names the testbench run (``+test=NAME``) or flow run that covers the finding.

=========== ======================================================= ======== ============================================================ ==============================
ID          Failing case                                            Severity Fix                                                          Covered by
=========== ======================================================= ======== ============================================================ ==============================
DR-1        An IR split of 1.6% for the top and 0.8% for the        high     Top 1.0%, partition 1.4%. Partition clock buffers at most    IR script at both levels
            partition adds up to 2.4% at a partition clock buffer,           0.6% of their own, 1.6% in all, checked from both levels'
            where 1.6% is allowed at the virus power. A buffer with          voltage files.
            1.4% from the top and 0.5% of its own passes both
            locked limits and fails the requirement.
DR-2        The shipped SRAM Liberty gives 1.345 pJ per clock edge  high     A run-time copy of the Liberty view without internal and     partition power report
            on ``rclk`` and ``wclk``, 5.4 mW per SRAM before data            leakage power, pins and timing unchanged. The partition's
            pins, on top of the 1.5 mW that the limits add.                  limits add 1.5 mW per SRAM.
DR-3        A configuration write lands in the ``clk`` cycle that   high     A ``pclk`` holding register, loaded at the update and kept   ``config``, ``reset_core``,
            copies the registers, so the copy samples changing               until the acknowledge returns. Writes during an update raise ``reset_apb``
            bits. Either reset alone leaves the copies and the APB           one more update. An update after ``presetn``, and a request
            registers disagreeing.                                           from the core after ``rst_n``.
DR-4        ``rst_n`` falls just before an edge while ``tri_ready`` high     Synchronous assertion and release. The synchronizer's        ``reset_core``, FIFO
            is a registered 1, so a transfer completes as the input          stages 2 and 3 hold the ports inactive a cycle early.        overflow assertion
            register resets. A late credit from a partition reset            Credit counters reset to 0 and are loaded once when the
            a cycle later leaves a counter at depth + 1.                     first bank clear ends.
DR-5        The last record of a tile breaks the contract (x of     high     Drop only the geometry, and still send the tile end to all   ``contract``
            10.0, 12.5 and 11.2). Dropping it whole loses the tile           eight partitions.
            end, so the tile never drains.
DR-6        Spine registers are clocked about 165 ps before the     high     The partition states its clock latency (about 220 ps at SS,  flat timing at SS and FF,
            partition registers that they feed. At FF about 75 ps            within 20 ps) and the top balances its registers to it.      skew and insertion script
            of hold is missing on about 2,700 paths.
DR-7        A drain that reads whenever the output buffer has a     high     A credit counter at the sequencer set to the buffer depth,   ``stalls``
            free entry loses nine pixels when ``vis_ready`` falls            taken per read and returned per word sent.
            with nine reads in flight.
DR-8        After ``rst_n`` the bank clear writes the reset clear   high     The pending update becomes active at tile-done before the    ``config``
            values, and a value programmed afterwards reaches the            drain, so the drain's clears carry the next tile's values.
            banks a tile late.                                               An update while no tile is open is followed by a clear.
R2-1        A bank clear after an idle update returns the FIFO      high     The credits are loaded once after ``rst_n``, when the first  ``config`` (idle commits then
            credits again, so a counter holds twice the depth, or            clear ends. Later clears return none, and issue and          full-rate traffic), FIFO
            wraps and hangs.                                                 ``tri_ready`` stay low until every ``cfg_clear_done``.        overflow assertion
R2-2        An update during a drain either erases undrained        medium   A tile stays open until its last drain clear is written. An  ``config``
            pixels with an immediate clear, or waits a whole tile.           update that arrives during the drain becomes active then,
                                                                             followed by a bank clear before issue resumes.
R2-3        A record accepted on the edge at which an idle update   high     The decision to take an idle update and the acceptance of a  ``config``
            is taken is later erased by the bank clear.                      record are made in one place: a record accepted in the same
                                                                             cycle opens the tile, and the update waits for its end.
R2-4        The first synchronizer stage releases the ports one     high     Three stages. The first only feeds the second, the logic     ``reset_apb``,
            cycle before the logic leaves reset, so a waiting APB            resets from the third, and the ports are held while the      ``reset_core``
            write completes into registers still in reset, and the           second or third stage is low.
            stage may be metastable.
R2-5        A configuration of several registers can take effect    medium   A ``COMMIT`` register. Writes to the other registers do not  ``config``
            in part when an update from the first write reaches              start an update, and a commit transfers all three together.
            the core before the last write.
=========== ======================================================= ======== ============================================================ ==============================

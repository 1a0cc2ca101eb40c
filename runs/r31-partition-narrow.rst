R31: first sign-off of the narrow derivative's partition
=========================================================

The derivative's square partition (core 98.928 x 99.360 um, die 100.008 x
100.440 um) laid out from the ECO's synthesized netlist with the released
settings and a fixed core, then signed off whole with
``signoff/partition_narrow.toml``. The verdict lines are in
``r31-partition-narrow-signoff.txt``. Every check but the goals passed::

    FAIL  goals        1 of 3 items passed
            fail setup_slack_ns: 0.000929 (at least 0.0045)
            fail hold_slack_ns: 0.004908 (at least 0.005)
    SIGNOFF FAIL partition_narrow (not signed off): 27 passed; failed: goals, record

The first layout kept the released 200 ps from input pin to register. Its
routed ECO ended at +1.0 ps of setup and -5.5 ps of hold in the flow, on the
FIFO's input registers, and its sign-off run was not made. The layout of
R31 keeps 220 ps.

Cause
-----

The port budgets follow the register clocked nearest the mean arrival at
every corner. In the square partition the FIFO's input registers, next to
the clock pin at the south edge, were clocked up to 32 ps before that
register at SS and up to 25 ps after it at FF, behind chains of lightly
loaded buffers that scale less from SS to FF than the gated branches that
most sinks hang on. Their window therefore shrank at both corners. Hold
repair before extraction had put up to 105 ps of delay cells on some input
paths (an HB3xp67 and a BUFx2 on ``rec_prim[31]``), which sign-off then read
at +0.9 ps of setup with +16.6 ps of hold to spare. The worst hold, +4.9 ps
at ``g_bank[0]``'s SRAM write data, was 1.6 ps under what the flow's guard
of 2 ps had allowed.

================================================ =========== ===========
Worst slack, sign-off                            setup SS    hold FF
================================================ =========== ===========
``rec_prim[31]`` to ``u_fifo.input_word[223]``   +0.9 ps     +16.6 ps
``forward_word[21]`` to SRAM ``wdata_in[21]``    n/a         +4.9 ps
================================================ =========== ===========

The next layout (R32) keeps 240 ps in, asks the SRAM inputs for 4 ps of
hold guard and 7 ps of setup margin at the routed ECO, and lets the ECO swap
delay cells on setup-short paths for faster ones while their ends keep the
hold margin. No picture of this layout was kept; R32's layout replaced it.

R24: grade top of release 1.3
=============================

The grade top of commit ``ab1ced9``, whose routed ECO also repairs hold on
the scan shift constraints, on R22's partition views. The whole
``signoff/resolver_1100mhz.toml`` ran with ``--record``; the verdict lines
are in ``r24-resolver-1100mhz-signoff.txt`` and the layout picture is
``r24-resolver-1100mhz-final.png``::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.2027 % (at most 1.1), 8.42 mV at port_buffer6018 (179.469, 208.71)
            fail drop/VSS: 1.1034 % (at most 1.1), 7.72 mV at _18496_ (15.066, 0.54)
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL resolver_1100mhz (not signed off): 24 passed; failed: ir;
        open: bench, coverage, mutants, gatesim, levels

The drop's two items were listed in ``signoff/pending`` while this run went
on; it read the list before, so it counts them as failed. ``levels`` is open
because the partition's own run (R22) is OPEN.

================================= ================ ================
Figure                            R18 (1.0 GHz)    R24 (1.1 GHz)
================================= ================ ================
setup at SS                       +67.1 ps         +16.6 ps
hold at FF (functional / shift)   +5.2 ps          +5.9 / +5.9 ps
cells placed, top                 25,102           25,395
whole block virus power           190.2 mW         208.1 mW
top's own drop, VDD / VSS         0.92% / 0.88%    1.20% / 1.10%
clock latency / skew at the top   471.0 / 36.5 ps  489.1 / 34.0 ps
port registers' clock, off mean   n/a              13.9 ps (bar 45.5)
clock pin slew                    n/a              28.9 ps
================================= ================ ================

The functional hold path that binds runs from ``u_issue.issue_payload[40]``
to the spine register ``u_spine.gen_column[0].shared_register[40]``, as in
R17 for another bit. The drop is as in R23: the ECO's hold repair in shift
did not move the north edge row's port buffers.

Not checked
-----------

``--release`` was not run: the run has open items. The project's flat
timing and summed drop on this run are in the release note where they ran.

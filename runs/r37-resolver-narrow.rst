R37: the derivative's top on the mended partition's views
=========================================================

The top built again against R36's partition views, made from R36's sign-off
extraction, with R35's settings (hold margin 7.5 ps at the routed ECO). The
views' mean latency fell from 219.4 to 194.6 ps at SS and from 134.6 to
120.5 ps at FF, so the top's tree and its ECO ran again. The flow read hold
+7.7 ps after the ECO. ``signoff/resolver_narrow.toml`` ran whole with
``--record``. The verdict lines are in ``r37-resolver-narrow-signoff.txt``,
the picture is ``r37-resolver-narrow-final.png``::

    FAIL  goals        3 of 4 items passed
            fail hold_slack_ns: 0.004295 (at least 0.005)
    SIGNOFF FAIL resolver_narrow (not signed off): 28 passed; failed: goals

Every other check passed: setup +39.9 ps at SS, the top's own drop 0.931%
on VDD. The worst hold paths at FF were a scan path between two entries of
the output buffer (``gen_entry[2].entry_register[57]`` to
``gen_entry[3].entry_register[119]``, SI, +4.3 ps) and the issue register's
paths into the first column's spine stage (+5.4 to +6.6 ps). Sign-off read
the hold 3.4 ps under the flow's, against 2.1 ps in R34 and 2.2 ps in R35.
The command's record of R37's figures in ``runs/signoff.csv`` was not kept;
R38 replaced them.

Flat timing of R36 with R37 passed in both timers: setup +16.77 ps at SS and
hold +4.29 ps at FF in the layout tool's, +18.68 and +4.29 ps in OpenSTA.

Next step, R38: the hold margin at the routed ECO rises to 9.5 ps.

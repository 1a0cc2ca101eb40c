R17: top of release 1.2 against the ECO partition
=================================================

Release 1.1's routed top (R15's layout) was timed against the views of the
ECO partition (R16) by ``flow/bank_minimum/top.tcl``, on the top's own
extraction. With the new views the flow reads setup +69.1 ps and hold
+6.3 ps, over the margin of 5 ps that release 1.1's top ECO keeps, so no
report called for a change, and the stage wrote the top's layout as it was.
The views' mean clock latency is within 1 ps of R14's at SS and FF
(``make eco-latency``: +0.4 and +0.2 ps), which is what the top's input
budgets count on.

The whole run of ``signoff/resolver_eco.toml`` with ``--record`` ends in
SIGNOFF OPEN::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    SIGNOFF OPEN resolver_eco (not signed off): 29 passed; open: frozen

29 checks pass, and the frozen check stands open in
``signoff/pending`` with a reason starting 'tool:'. It stops with
"frozen.start is the final layout itself", because the top's DEF equals
the kept start byte for byte. The check compares files, so an unchanged
layout can't pass it. ``make eco-top-kept`` compares the two files in its
place and passes, which keeps logic, placement, pins, pin order and outline
exactly. The verdict lines are in ``r17-resolver-eco-signoff.txt``. The run
with ``--release`` was not made for this level, since an open item fails it
by definition.

Figures
-------

============================ ================ ================ ==========
Figure                       R15              R17              Limit
============================ ================ ================ ==========
setup slack, top             +67.1 ps         +67.1 ps
hold slack, top              +5.2 ps          +5.2 ps
flat setup, SS / FF          +24.1 / +235.5   +24.2 / +236.0
                             ps               ps
flat hold, SS / FF           +10.2 / +2.7 ps  +10.2 / +3.2 ps
flat insertion, SS / FF      525.8 / 330.0 ps 525.8 / 330.0 ps 590 ps
flat skew, SS / FF           46.1 / 31.2 ps   45.4 / 30.8 ps   100 ps
power on the virus run       187.5 mW         190.2 mW
top own drop, VDD / VSS      0.92% / 0.86%    0.92% / 0.88%    1.0%
summed drop x 1.25, cells,   1.39% / 1.45%    1.40% / 1.53%    3%
VDD / VSS
summed drop x 1.25, clock    1.36% / 1.45%    1.38% / 1.53%    2%
buffers, VDD / VSS
cells, placed, top           25,102           25,102
whole block, placed          261,382          267,014
verdict                      PASS             OPEN (frozen,
                                              tool)
============================ ================ ================ ==========

The paths that bind are the top's own, as in R15: setup at SS from
``vis_ready`` to the enable of an output buffer entry's clock gate
(+67.1 ps), and hold at FF from ``u_issue.issue_payload[183]`` to the spine
register ``u_spine.gen_column[0].shared_register[183]`` (+5.2 ps). No path
into or out of a partition binds at this level.

The top's own drops come from the sign-off command, the summed drops from
``make eco-ir-check`` (``make ir-check`` for R15, on R14 and R15's sign-off
outputs) and the flat figures from ``make eco-flat-timing``. Power rose by
the eight partitions' 0.32 mW each. The summed drop on VSS rose with the
partition's own drop there (0.30% to 0.35%, at a clock buffer of bank 0's
loop region). Flat hold at FF, which ECO-3 of the review feared would fall
to about -0.2 ps, rose from +2.7 to +3.2 ps, because the partition's latency
rose slightly rather than fell. The whole block counts 8 x 30,239 + 25,102
cells. The SLVT share of the whole block is 0.2% (``make eco-vt-share``).

The top's layout picture is that of R15; ``r17-resolver-eco-final.png`` is
drawn from the same DEF. The drop maps are ``r16-partition-eco-ir-*.png``,
``r17-resolver-eco-ir-*.png`` and ``r17-summed-ir-*.png``.

Not checked
-----------

The frozen check did not run (see above). The partition's views are the
ECO partition's, so the top's timing with them rests on those views as
R15's did on R14's. DRC, LVS and the SRAM's views are as in R15.

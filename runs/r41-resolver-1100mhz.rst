R41: the grade top on the mended RTL and the 50 um bump array, not signed off
=============================================================================

Release 1.3.1's grade top laid out again at 909 ps from synthesis of the
mended top RTL (commit ``509eeb7``) with the bumps on one 50 um array,
against R28's partition views (R28's layout, signed off again here). No
whole sign-off ran; ``signoff/resolver_1100mhz.toml`` ran with ``--only``
on each layout, and the last run's verdict lines are in
``r41-resolver-1100mhz-checks.txt`` and its picture in
``r41-resolver-1100mhz-final.png``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PARTIAL resolver_1100mhz (not signed off): 3 passed

Timing
------

On the mended RTL the flow's global route read -64.6 ps, on ``vis_ready``
into the enables of the output buffer's entry clock gates; the same flow on
the RTL before the mend read -1.7 ps there. The gates are clocked about
270 ps before the mean register, so the enable has about 120 ps from the
port, and the head of the path was the x2 port buffer, which repair may not
size.

=============================================== ======================== ===========================
Change                                          Worst setup at SS        Where
=============================================== ======================== ===========================
none                                            -64.6 ps (global route)  vis_ready to entry gates
a BUFx6f at ``vis_ready``                       -39.7 ps (global route)  the same
and a skew bound of 45 ps (not kept)            -40.7 ps (global route)  the same
gate clones allowed, no port buffer (not kept)  -64.6 ps (global route)  the same
the BUFx6f, routed on (``route_setup_limit``)   -3.3 ps (routed)         entries 4 and 2
four late gates clocked one BUFx4 later and     +8.7 ps (flow, final)    pass-through inputs
setup repaired to 8 ps at the routed ECO
=============================================== ======================== ===========================

Drop and hold
-------------

With the partitions counted with their own runs' power (23.22 mW each):

=============================================== =============== =============== ===============
Grid and rows                                   VSS drop        Hold at FF      Setup at SS
=============================================== =============== =============== ===============
M8 narrow, M9 groups                            1.222%          +4.9 ps         +8.8 ps
M8 and M9 narrow                                1.163%          +4.9 ps         +6.9 ps
and the spine's outer rows padded, 8.5 ps of    1.090%          +6.0 ps         +4.2 ps
hold kept at the routed ECO
=============================================== =============== =============== ===============

The share is 1.1% and the goals are +4.5 ps of setup at SS and +5 ps of
hold at FF. The drop peaked in the spine's south row above the middle of
each column's partitions, 8.1 mV over 5.5 mV at the partition terminals
below, where the pass-through bits' repeaters packed that row: about 150 uW
in 25 um of one row, and nothing between those places. Padding the cells
within 1.1 um of the partitions' inner edges by four sites at each side
spread them, and the last layout meets the share and the hold goal.

Its setup, +4.2 ps at SS, misses the goal by 0.3 ps, on
``l2_north_sideband[0]`` into ``u_passthrough.sideband_stage[0]``, where the
flow read +10.0 ps; the routed ECO repairs to 8 ps by the flow's timing, and
sign-off reads the pass-through inputs 5.8 ps lower. The next layout needs
a setup margin at the routed ECO that covers that difference, and then the
whole sign-off. Virus power at this layout is 207.7 mW.

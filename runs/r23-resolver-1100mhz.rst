R23: first grade top
====================

The grade top of commit ``e7e6afc``: the patched top synthesized at 909 ps
with SLVT, in release 1.1's floorplan, on R22's partition views made from
its sign-off extraction. The whole ``signoff/resolver_1100mhz.toml`` ran
with ``--record``; the verdict lines are in
``r23-resolver-1100mhz-signoff.txt``::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.2027 % (at most 1.1), 8.42 mV at port_buffer6018 (179.469, 208.71)
            fail drop/VSS: 1.1034 % (at most 1.1), 7.72 mV at _18496_ (15.066, 0.54)
    FAIL  goals        3 of 4 items passed
    SIGNOFF FAIL resolver_1100mhz (not signed off): 23 passed; failed: ir, goals;
        open: bench, coverage, mutants, gatesim, levels

Setup at SS was +16.6 ps. The top's path from ``vis_ready`` to the output
buffer's clock gates, +67.1 ps at 1,000 ps in R17 and about -24 ps at
909 ps by the plan, is no longer the worst: synthesis at 909 ps and repair
with SLVT built it anew. Hold met +5.9 ps in functional mode but +3.4 ps in
scan shift at FF, from ``scan_in[48]`` into the first register of its chain:
functional timing holds the scan ports constant, so the flow's hold repair
never saw that path. The grade top's routed ECO now also repairs hold on
the shift constraints; in the next build it found +3.8 ps there and left
+6.7 ps.

Drop: the top's own drop was 1.20% on VDD at the ``l2_north`` port buffers
of the north edge row, and 1.10% on VSS at the south edge, against the
grade's 1.1% share (review row G-1). R18 read 0.92% at the same row; the
grade's north row reads 8.42 mV against R18's 6.45 mV, 31% more where the
plan scaled by 10%, and the rise is local to the edge rows (the 180 to
200 um band reads 3.75 mV). One attempt at a stronger grid was built: M8
straps at 4.8 um instead of 6.4 um, M8 being power only. Its detailed route
left 86 M8 spacing markers between the 2 um straps 0.4 um apart, so it was
not kept. The drop stays listed as a miss in ``signoff/pending``.

Other figures: 17,093 cells synthesized, 25,394 placed, 208.1 mW for the
whole block on the virus run, clock latency 489.1 ps and skew 34.0 ps at
the top, port registers' clock 13.9 ps from the mean (bar 45.5 ps).

This layout is not kept; its figures in ``runs/signoff.csv`` are replaced
by the next run's.

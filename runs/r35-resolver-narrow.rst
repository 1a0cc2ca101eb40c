R35: the derivative's top signed off, and what its project checks found
=======================================================================

R34's top built again with a hold margin of 7.5 ps at its routed ECO, where
it was 6.5 ps (``flow/resolver/settings_narrow.tcl``; sign-off had read
R34's hold 2.1 ps worse than the flow). Every stage was redone, since every
stage script reads the settings file; the stages before the ECO came out as
in R34. The flow read hold +8.0 ps after the ECO. Against R33's partition
views, ``signoff/resolver_narrow.toml`` ran whole with ``--record``, then
with ``--release`` (its own ``--out``). The verdict lines are in
``r35-resolver-narrow-signoff.txt`` and ``r35-resolver-narrow-release.txt``,
the picture is ``r35-resolver-narrow-final.png``::

    FAIL  goals        4 of 5 items passed
            fail pending/hold_slack_ns: nothing fails under the pending row
            resolver_narrow:goals:hold_slack_ns: remove the row
    SIGNOFF FAIL resolver_narrow (not signed off): 28 passed; failed: goals
    SIGNOFF PASS resolver_narrow: 30 passed   (--release, record 20 of 20)

The ``--record`` run failed only because ``signoff/pending`` still listed
R34's hold miss, which this run no longer had; the row was removed and the
``--release`` run, on the same layout and with the same figures, passed.

========================== =============== =============== ===============
Figure                     R30 (1.2.2)     R34             R35
========================== =============== =============== ===============
setup at SS, func          +67.1 ps        +29.4 ps        +29.4 ps
hold at FF, func and shift +5.2 ps         +4.7 ps         +5.8 ps
die area                   111,240 um2     108,610 um2     108,610 um2
cells synthesized          17,057          17,057          17,057
cells placed               25,102          n/a             24,348
cell area                  4,392.6 um2     4,323.0 um2     4,323.8 um2
wire length                748,420 um      774,680 um      774,685 um
virus power                190.15 mW       187.87 mW       187.87 mW
own drop, worse rail       0.92% VDD       n/a             0.948% VDD
========================== =============== =============== ===============

In R35 the hold at SS is +17.4 ps, the shift mode's setup at SS
+4,050.6 ps, the sign-off's clock skew 48.5 ps and its utilization 78.8%.
R34's placed cells and drop were not read before its folder was reused.

The mean clock arrival at the top's registers is 454.6 ps at SS,
340.6 ps at TT and 275.8 ps at FF (R35's report, ``figures.clock_arrival_clk_func_*``).

Project checks on R33 and R35 (``make narrow-signoff-checks``)
--------------------------------------------------------------

Scan shift through 6 and 58 chains, the Vt share (SLVT 0.0% in the
partition, the top and the block), both equivalence proofs and the
four-state runs passed. Two checks failed:

* Flat timing at SS, in the layout tool's timer: setup -3.54 ps, on the
  clock-gating check of ``u_partition7/g_bank[2].u_bank.u_pending_gate``
  from ``g_lane[2].u_lane.step_edge[1][7]``, a path inside the partition.
  The same path reads +46.3 ps flat in OpenSTA, the timer that sign-off
  runs, and +46.1 ps in the layout tool's timer with the partition alone.
  On the same slews and loads, the layout tool's flat session gives five
  ``FAx1`` carry arcs 7.7 to 11.4 ps more each than its session of the
  partition alone and than OpenSTA (CI to CON of ``_32625_``: 52.59 against
  41.73 ps). The cause in the tool was not found. Flat FF passed: setup
  +221.3 ps, hold +5.78 ps; SS hold +7.13 ps; insertion 507.9 and 317.6 ps,
  skew 48.3 and 38.8 ps (limits 590 and 100). The same check in OpenSTA
  (``FLAT_TIMER='sta -no_splash -exit'``, added for this) passed on the same
  pair: setup +23.53 ps and hold +8.93 ps at SS, +239.30 and +5.78 ps at FF,
  insertion 508.0 and 317.6 ps, skew 48.5 and 38.9 ps. The layout tool's
  reading stands as this pair's result; R36 with R38 passes in both.
* The partition's own drop at its clock buffers: 0.609% on VDD against the
  0.6% share, at ``clkbuf_g_bank_3_u_bank_u_sram_u_sram`` beside the fourth
  SRAM's clock-pin edge in the top row (84.29, 98.01 um). The drop along
  that rail falls from 0.603% at the SRAM's halo to 0.035% 14 um east. The
  grid stage flanks each SRAM's clock-pin edge with a VSS and a VDD strap,
  but here the flank's VSS strap fell 0.236 um from a VSS strap of the
  core's 5.4 um pitch, and the grid builder dropped the flank pair without
  a message: the nearest VDD strap stood 3.7 um from the SRAM, where it
  stands 0.9 to 1.2 um at the other three. Every other drop figure passed:
  top's own 0.948% VDD (share 1.0%), partition's own 0.609% (1.4%), summed
  at 1.25 times the virus power 1.547% at a cell and at a clock buffer
  (3% and 2%).

The partition is laid out again with the flank mended (R36).

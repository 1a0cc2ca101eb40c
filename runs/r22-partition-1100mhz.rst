R22: grade partition of release 1.3
===================================

The grade partition of commit ``3e876a2``, whose routed ECO also repairs
the mode ports' nets. This is the partition of release 1.3. The whole
``signoff/partition_1100mhz.toml`` ran with ``--record``; the verdict lines
are in ``r22-partition-1100mhz-signoff.txt`` and the layout picture is
``r22-partition-1100mhz-final.png``::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN partition_1100mhz (not signed off): 25 passed;
        open: bench, coverage, mutants, gatesim

The four open checks are the locked testbench's ``idle_update`` run at
0.909 ns, listed in ``signoff/pending`` (R19's record); every other check
passes, so this run does not pass ``signoff run --release``.

========================== =============== ===============
Figure                     R16 (1.0 GHz)   R22 (1.1 GHz)
========================== =============== ===============
setup at SS (goal +4.5 ps) +6.5 ps         +6.5 ps
hold at FF (goal +5 ps)    +6.4 ps         +8.6 ps
setup at FF / hold at SS   +94.6 / +25.6   +102.1 / +25.0
                           ps              ps
cells synthesized          26,450          25,952
cells placed               30,239          29,322
cell area, utilization     4,968.3 um2,    4,870.6 um2,
                           62.4%           61.4%
SLVT share                 0.0%            10.5%
virus power                21.26 mW        23.22 mW
leakage                    0.020 mW        0.057 mW
own drop, worse rail       0.347%          0.337%
clock latency / skew       219.3 / 19.9 ps 226.6 / 20.1 ps
port registers' clock, off 10.2 ps         9.9 ps
the mean
clock pin slew             55.1 ps         52.2 ps
wire length                229,090 um      239,372 um
die area                   10,052.5 um2    10,052.5 um2
========================== =============== ===============

The SLVT share is ``scripts/vt_share.py`` on the final DEF (10.5% of
29,322 cells). The virus power rose by 9.2%, under the 10% that the plan
scales by, and leakage, which SLVT trebles, stays 0.25% of it.

Bank loops, worst slack to each bank's 64 forward register inputs, from this
run's sign-off timing tables:

==== ============ ============ ===========
Bank Setup at SS  Setup at FF  Hold at FF
==== ============ ============ ===========
0    +109.8 ps    +331.2 ps    +33.9 ps
1    +104.7 ps    +325.3 ps    +38.0 ps
2    +106.9 ps    +340.8 ps    +44.0 ps
3    +121.5 ps    +342.0 ps    +39.5 ps
==== ============ ============ ===========

The flow's split of each worst loop path on this layout (``make grade-loops
LOOP_STAGE=final``) gives 450 to 464 ps in cells and 25 to 34 ps in wires
behind the SRAM's read.

Correlation on this layout (``make grade-correlation``), worst 100
endpoints of each check by sign-off's slack, flow - sign-off in ps:

====== ====== ============== ========== ==== ==== ==== ===============
Corner Check  Sign-off worst Flow worst Mean Min  Max  Flow optimistic
====== ====== ============== ========== ==== ==== ==== ===============
SS     setup  +6.5           +3.9       -2.6 -6.1 +0.7 1 of 100
SS     hold   +25.0          +19.9      -1.8 -5.6 +1.5 51 of 100
FF     setup  +102.1         +98.9      -2.9 -3.3 -2.5 0 of 100
FF     hold   +8.6           +9.0       +0.7 -0.3 +3.7 96 of 100
====== ====== ============== ========== ==== ==== ==== ===============

As in R19, the flow reads hold at FF optimistically, by up to 3.7 ps, and
setup pessimistically but for one endpoint (0.7 ps); the ECO's margins of
9 ps of hold and 3 ps of setup left +8.6 and +6.5 ps at sign-off.

The partition's timing views, which the grade top reads, were written from
this run's extraction of each corner (``make grade-partition-views``); their
mean clock latency is 203.2 ps at SS, 151.9 ps at TT and 122.9 ps at FF.

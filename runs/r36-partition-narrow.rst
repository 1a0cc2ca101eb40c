R36: the derivative's partition with the fourth SRAM's flank mended
===================================================================

R35's project checks found the partition's own drop at its clock buffers
0.609% on VDD against the 0.6% share, at the clock buffer of the fourth
SRAM (R35 record). The grid stage (``flow/partition/grid.tcl``) flanks the
clock-pin edge of each SRAM with a VSS and a VDD strap on M5. At the fourth
SRAM (``g_bank[3]``, pins facing east) the flank's VSS strap would stand at
84.004 um and its VDD strap at 84.364 um, 0.236 um and 0.124 um from a VSS
strap of the core's 5.4 um pitch at 84.240 um. The grid builder dropped the
flank pair without a message, so the top rows beside that SRAM were fed
from the VDD strap at 86.94 um, 3.7 um away, and the rail's drop rose from
0.035% to 0.603% over its last 14 um. The other three SRAMs' flanks stood
(VDD 0.9 to 1.2 um from their halos).

Fix, from commit ``cd56835``: where a core strap would clash with a flank
strap (an edge gap under half the flank's 0.24 um spacing, or the other
net), the core's VSS strap serves as the flank's VSS strap and the flank's
VDD strap goes 0.36 um beyond it; any other clash stops the grid stage. The
stage writes ``grid: the flank of g_bank\[3\].u_bank.u_sram.u_sram shares
the core's GROUND strap at 84.240 um, with its POWER strap at 84.600 um``.
The released partition's grid stage, run again on its own floorplan,
wrote a ``5_grid.def`` byte-identical to the one before the change
(SHA-256 ``ceb9642c...``).

The partition was laid out again from the grid stage on and signed off
whole with ``--record``, then with ``--release`` (its own ``--out``). The
verdict lines are in ``r36-partition-narrow-signoff.txt`` and
``r36-partition-narrow-release.txt``, the picture is
``r36-partition-narrow-final.png``::

    SIGNOFF PASS partition_narrow: 28 passed
    SIGNOFF PASS partition_narrow: 29 passed   (--release, record 19 of 19)

=============================== =============== =============== ===============
Figure                          R16 (1.2.2)     R33             R36
=============================== =============== =============== ===============
setup at SS, func (goal +4.5)   +6.5 ps         +4.74 ps        +12.09 ps
setup at SS, shift              n/a             +4,734.7 ps     +4,742.1 ps
hold at FF, func and shift      +6.4 ps         +5.43 ps        +5.72 ps
(goal +5)
hold at SS                      n/a             +22.3 ps        +22.0 ps
cells synthesized, placed       26,450, 30,239  26,450, 29,930  26,450, 29,840
utilization, floorplan, final   53%             53.4%, 61.9%    53.4%, 61.8%
cell area                       4,968.3 um2     4,910.6 um2     4,903.9 um2
wire length                     229,090 um      216,780 um      219,475 um
virus power                     21.26 mW        20.68 mW        20.54 mW
own drop, worse rail            0.35%           0.609% VDD      0.363% VDD
clock skew (sign-off)           n/a             25.8 ps         22.8 ps
mean clock arrival SS, TT, FF   n/a             244.7, 179.5,   218.7, 160.9,
(sign-off, from the pin)                        143.2 ps        129.0 ps
view latency SS, TT, FF         197.3, 147.8,   219.4, 165.5,   194.6, 147.2,
                                120.3 ps        134.6 ps        120.5 ps
=============================== =============== =============== ===============

The view latency is the mean over the partition's 6,273 clock sinks in its
views, written one corner a session from the sign-off extraction
(``build/narrow/partition/partition_CORNER.latency``).

Paths of the square partition beside release 1.2.2's (``make path-groups``,
OpenSTA on each run's sign-off netlist and extraction, with each partition's
own input window; worst setup at SS and hold at FF). R16's sign-off folder
was made again for this from the same commit's build (``partition_eco``
SIGNOFF PASS, record 19 of 19, frozen 6 of 6):

=============================== =============== =============== ===============
Group                           R16 (1.2.2)     R33             R36
=============================== =============== =============== ===============
lanes to banks, setup SS        +38.9 ps        +34.2 ps        +41.0 ps
lanes to banks, hold FF         +43.2 ps        +37.2 ps        +44.0 ps
SRAM read data to drain, setup  +641.3 ps       +653.4 ps       +653.1 ps
SS
SRAM read data to drain, hold   +170.9 ps       +167.9 ps       +164.3 ps
FF
bank loop 0, setup SS           +45.2 ps        +60.8 ps        +85.5 ps
bank loop 1, setup SS           +48.0 ps        +78.3 ps        +89.6 ps
bank loop 2, setup SS           +26.3 ps        +67.9 ps        +57.1 ps
bank loop 3, setup SS           +55.6 ps        +74.3 ps        +91.6 ps
bank loops, hold FF, worst      +6.4 ps         n/a             +5.7 ps
                                (bank 3)                        (bank 1)
=============================== =============== =============== ===============

A bank loop is every path between one bank's own registers and SRAM,
through its compare; the bank-loop figures of R16 and R33 equal those of
their records. The square partition's longer wires from the lanes to the
banks and from the SRAMs to the drain registers cost no setup against
release 1.2.2: the lane-to-bank paths gain 2.1 ps and the drain paths
11.8 ps at SS, and every bank loop has more setup than in R16. No report
shows the RTL limiting the derivative.

R33: the derivative's partition signed off
==========================================

R32's layout built again with the 1.1 GHz grade's slew bound at register
clock pins (60 ps at SS) in the routed ECO, which moved four registers of
``g_bank[3]`` (65.7 ps) onto a leaf 28 to 30 um nearer. The whole
``signoff/partition_narrow.toml`` ran with ``--record`` and passed, and the
run with ``--release`` (its own ``--out``) passed with the record. The
verdict lines are in ``r33-partition-narrow-signoff.txt`` and
``r33-partition-narrow-release.txt``, the picture is
``r33-partition-narrow-final.png``::

    SIGNOFF PASS partition_narrow: 28 passed
    SIGNOFF PASS partition_narrow: 29 passed   (--release)

========================== =============== ===============
Figure                     R16 (release)   R33
========================== =============== ===============
setup at SS (goal +4.5 ps) +6.5 ps         +4.7 ps
hold at FF (goal +5 ps)    +6.4 ps         +5.4 ps
cells synthesized          26,450          26,450
die area                   10,052.5 um2    10,044.8 um2
utilization at floorplan   53%             53.4%
cell area                  4,968.3 um2     4,910.6 um2
wire length                229,090 um      216,780 um
virus power                21.26 mW        20.68 mW
========================== =============== ===============

Bank loops, worst slack to each bank's forward registers and SRAM inputs
from the forward registers, from this run's sign-off timing tables (the
lane-to-bank and SRAM-to-drain paths were not listed separately):

==== ============ ===========
Bank Setup at SS  Hold at FF
==== ============ ===========
0    +60.8 ps     +15.3 ps
1    +78.3 ps     +11.5 ps
2    +67.9 ps     +10.9 ps
3    +74.3 ps     +19.3 ps
==== ============ ===========

R16's bank loops were +45.2 to +55.6 ps at SS. The worst setup of the
partition stays on the FIFO's input registers (``input_word``).

R06: first full sign-off of the partition
=========================================

The routed partition of R04 (commit ``c4de6a0``, layout built from the RTL
of commit ``877c760``) went through a whole sign-off run in both modes.
Every check passed or had nothing to judge, except ``record``, which needs a
first run with ``--record`` to write its reference figures. The excerpt of
the verdict lines is in ``r06-partition-signoff.txt``.

============================ ==============================================
Figure                       Value
============================ ==============================================
setup slack, worst mode      +1.6 ps
hold slack, worst mode       +2.4 ps
cells (synthesized)          26,126
cell area                    5,115 um2 in a core of 9,833 um2
power on the virus run       20.97 mW, 6.0 mW of it the four SRAMs
static drop, worst rail      1.29% against the partition's 1.4%
lines, branches covered      100%, 100%
mutants caught               96.7% of 30, 95% of 20 in control logic
============================ ==============================================

The two surviving mutants are unobservable at the ports, as the
verification notes explain. The rtl check rests on 20,000 random cycles for
744 of 19,651 compare points (the lane's depth steps), where the proof is
incomplete. DRC ran on 36 of the die's 117 windows, and the SRAM is a black
box in DRC and LVS.

The project's IR check then found the partition's own drop at its clock
buffers, 0.93% against the 0.6% that the plan gives them, worst at the SRAM
clock branches. The SRAM keep-out cuts the rails beside each SRAM, so those
buffers were fed along up to a strap pitch of rail. A VDD and a VSS strap
now flank the clock-pin edge of each SRAM (commit ``05884c3``). In a
separate build of the partition with that grid, power and IR sign-off read
a worst drop of its own of 0.41% at every cell and every clock buffer, and
routing, slack and clocks passed. The main build and this record's figures
are from the grid before that change, and the whole sign-off run has not
been repeated on the new grid.

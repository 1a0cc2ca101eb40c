R01: first synthesis
====================

Both levels were synthesized from the full RTL at the SS corner with LVT and
RVT cells, the SRAM's run-time view and the functional constraints (commit
``ef407d6``). The partition was synthesized with ``LANES`` at 4 and, from a
copy of the RTL in the build folder, at 2. The top was synthesized with the
partition as a black box.

========================= ======== ========= =========== ==========================
Netlist                   Cells    Registers Area um2    Estimated slack
========================= ======== ========= =========== ==========================
partition, four lanes     24,942   5,976     5,026       +5 ps at 1,000 ps
partition, two lanes      21,267   5,535     4,160       met (FIFO depth 10)
resolver, partition boxed 17,065   7,798     3,034       +10 ps at 1,000 ps
========================= ======== ========= =========== ==========================

The two-lane count comes from a run before the FIFO depth was raised from
10 to 11 entries, which adds about 240 flops. The planned sizes are 26,000 cells per partition and 15,000 in the top. Four
lanes come nearest the partition's plan and are also what one record a cycle
needs, so ``LANES`` stays 4. The top is 14% over its estimate, mostly in the
output buffer (2,560 flops) and the return merge of the spine. Both netlists
were proved equal to their RTL, with the SRAMs and partitions compared at
their pins.

The synthesis estimate is only a guide: the tool sizes logic to just meet
the period, so a small slack does not show a short stage. The worst
partition stage is the setup stage from the FIFO head to the edge
differences::

   Path from u_fifo.read_pointer[0]$_DFFE_PP_/QN to u_setup.difference_dy[2][16]$_DFF_P_/D:
   starts at 0.000, arrives at 952.618, is needed at 961.281, slack 8.662

Not run here: timing after placement, and the count with the scan flops,
which the placement record gives.

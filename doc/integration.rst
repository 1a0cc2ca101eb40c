Integration notes
=================

The resolver is delivered as one hard macro per shader cluster, with its
eight partitions already placed inside it. This page tells you what the
cluster around it must provide and what you receive.

Clocks and resets
-----------------

======== ============ ============================================================
Port     Frequency    What the cluster must provide
======== ============ ============================================================
``clk``  1.0 GHz      the cluster clock, entering at the west edge; the resolver's
                      tree adds at most 590 ps of insertion delay to any register
                      or SRAM, with at most 100 ps of skew
``pclk`` 200 MHz      the APB clock, asynchronous to ``clk``
======== ============ ============================================================

``rst_n`` and ``presetn`` are active low. Assert and release each
synchronously to its own clock while the clock runs. Each is resynchronized
inside by three flops, so a reset shorter than three cycles of its clock may
be missed. Either reset can be applied alone, and the interface document
(Visibility resolver interface, section Resets) states what each does.

Port timing
-----------

Budgets count from the mean clock arrival at the resolver's registers, which
the cluster clock matches at the neighbours. The inputs on ``clk`` meet their
hold budget whether that mean is taken over the top's own registers or over
every register of both levels. At FF the two differ by about 12 ps.

==================================== =========== ====================================
Interface                            Edge        Budget outside the resolver
==================================== =========== ====================================
``tri_*`` from the binner            west        400 ps, also on ``tri_ready``
``vis_*`` to the buffer writer       east        450 ps, also on ``vis_ready``
``l2_north_*`` in                    north       550 ps, on M7, one x per bit
``l2_south_*`` out                   south       550 ps into 10 fF, on M7
``apb_*``                            west        2.5 ns each way
``scan_in``, ``scan_out``            west, east  5 ns in the shift mode at 100 MHz
==================================== =========== ====================================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` or weaker and every output
is loaded by 5 fF, except the pass-through outputs.

The pass-through bus (``l2_north_*`` to ``l2_south_*``) has exactly two flop
stages in the resolver, with no reset. Its bits enter on M7 at the north edge
and leave on M7 at the south edge at the same x, so the bus runs straight
through the block.

Test
----

The resolver has 58 scan chains (``scan_in[57:0]`` and ``scan_out[57:0]``).
Chains 0 to 47 run through the partitions, six a partition, and chains 48 to
56 through the top's own ``clk`` registers. Chain 57 holds the ``pclk``
registers. In the shift mode hold ``scan_en`` and ``scan_mode`` at 1 and
run both clocks at 100 MHz. In functional use both must be 0. Every scan
port passes an AND with ``scan_mode`` at the edge of the block, so the chains
carry no functional timing. Each chain inverts once per flop, because the
ASAP7 scan flop has only an inverted output.

Power
-----

VDD and VSS are reached from bumps on a 50 um grid over the whole block, the
two grids offset by 25 um on both axes, each bump on a 16 um square of M9.
M8 and M9 carry power only. Static IR drop inside the resolver is budgeted
at 1.0% from the bump to a partition's supply pins and 1.4% inside a
partition, at the power-virus power.

Outline
-------

The block is 530.928 x 209.520 um, with its core inset by 0.54 um on every
side. Each partition inside it is 122.472 x 82.080 um.

Views
-----

The build writes the GDS, LEF, a Liberty view per corner, the netlist, the
parasitics and the constraints of each level. ``make`` lists the targets in
the README.

R07: first full sign-off of the top
===================================

The routed top (commit ``dd33753``, with the widened M8 and M9 mesh, against
the partition of R06) went through a whole sign-off run in both modes. The
verdict lines are in ``r07-resolver-signoff.txt``. Timing, clocks,
electrical, placement, grid, routing, gate-level simulation, coverage,
mutants, crossings, power and the throughput goal passed: setup +54.5 ps,
hold +0.9 ps, 187.7 mW on the virus run with each partition counted at the
20.97 mW of its own run, and 1.0 record a cycle.

These failed, with the cause where it is known:

================= ============================================================
Check             Finding
================= ============================================================
structure, equiv, 48 combinational loops through the scan output gates and the
rtl               port buffers, and 58 port-buffer inputs left undriven: the
                  port buffering after the scan stitch rewired the gated scan
                  ports. 31 reserved ``tri_data`` bits are unread inputs with
                  no ``[[allow]]`` entry yet.
lvs, drc          the four partitions of the south row (MX) are not at their
                  place in the merged GDS, so the GDS differs from the
                  database, and the DRC markers beside them follow from that.
ir                own drop 1.27% on VDD and 1.64% on VSS against the top's
                  1.0% share, worst at repair buffers on the spine's north
                  edge (136.9, 138.0) and (269.5, 137.7).
levels            the partition's own run is not a pass (its ``record``).
record            no reference figures yet.
================= ============================================================

.. image:: r07-resolver-ir-vss.png
   :width: 450

Not run: the flat timing across both levels on these netlists, and a new
whole run of the partition on the grid of commit ``05884c3``.

The remaining IR hot spots lie in the channels between the north-row
partitions at y of about 138 um. Each such channel holds only one rail stack
of each net (VSS at x = 262.44 for the cells at 269.5, VDD at 131.15 for the
cells at 136.9), so those cells are fed along 5 to 7 um of 18 nm M1 and M2
rail. A VDD and a VSS stack beside both partition edges of every channel is
the next change, and has not been built. Each partition's current enters the
top grid through some 170 V6 joins on its M6 pins, so the single row that
the voltage file gives a partition is only where it is reported.

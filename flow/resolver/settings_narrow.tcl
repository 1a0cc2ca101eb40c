# Top settings of the narrow derivative (release 1.4): release 1.2.2's, and what its outline
# changes. The specification's section on the narrow derivative gives the outline.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The west and east pins stand where release 1.4's pin stage put them, within the spine's span,
# so that a later layout keeps the derivative's pins. Release 1.0's map puts the 316 east pins at
# x = 530.9 um, 89.8 um beyond this die, and clk beside a partition; the pin stage stops on any
# pin off its edge.
set side_pin_file side_pins_narrow.tcl

# The column step is 110.16 um (a 100.008 um partition, a 10 um channel, on 0.432 um steps)
# where it was 132.48 um. Ten VDD and VSS pairs a step keep the released strap pitch nearly as
# it was (11.016 um against 11.04 um with twelve), and ten divide the step in whole database
# units, as the strap layout requires.
set m7_pairs_per_column 10

# Spread the edge rows' cells from the clock tree on, as the 1.1 GHz grade does. The 528
# pass-through bits put their port buffers along north and south edges 17% shorter than
# released, where the released top's own drop peaked (R15, R17) and where the grade's top went
# over its share until the rows were spread (R24, R25).
set edge_row_padding 4
set edge_row_band 4.6

# Keep 4.5 ps more hold than the goal at the routed ECO. Sign-off read this top's hold 2.1 to
# 3.4 ps worse than the flow after its ECO (R34: +4.7 against +6.8 ps; R35: +5.8 against +8.0 ps;
# R37, on R36's views: +4.3 against +7.7 ps), on scan paths between the output buffer's entries
# and on the issue register's paths into the first column's spine stage, where it read the
# released top's 1.1 ps worse (R17).
set eco_hold_margin 9.5

# Fine M9 of both supplies, as M8. With the released M9 groups the derivative's own drop read
# 1.089% on VDD, at the north edge row, against its 1.0% share.
set m9_fine 1

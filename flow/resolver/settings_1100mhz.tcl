# Top settings of the 1.1 GHz grade: release 1.1's, and what the grade changes

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The grade's core period, which the constraints read from CORE_PERIOD_PS; the build exports it
# to every stage of the grade, and these settings stop a stage that runs without it
set core_period_ps 909
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != $core_period_ps} {
  error "settings_1100mhz: CORE_PERIOD_PS must be $core_period_ps for the 1.1 GHz grade"
}

# Repair may take SLVT where a path needs it. Synthesis already may; the project's threshold
# check holds the share within 32% of the cells.
set dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]

# Repair may size the scan flops too, as in the partition's grade settings, where a setup register
# with its scan flop barred from sizing drove its far loads through an x1 output at 217 ps.
set dont_use [lsearch -all -inline -not -exact $dont_use SDF*]

# Hold kept at the routed ECO. Sign-off read the grade top on the mended RTL 1.7 ps worse than
# the flow (+4.9 against +6.6 ps), so the ECO keeps the goal of +5 ps and 3.5 ps more.
set eco_hold_margin 8.5

# The routed ECO repairs hold in scan shift too, on these constraints: R23's top met hold in
# functional mode (+5.9 ps) but not in shift (+3.4 ps from scan_in[48] into its chain).
set eco_shift_sdc constraints/resolver_shift.sdc

# Spread the edge rows' cells from the clock tree on. In R24 the top's own drop was 1.20% on VDD
# and 1.10% on VSS against its 1.1% share, at the north and south edge rows: the port buffers of
# the edge pins filled the two outermost rows of the 4.6 um between the core's edge and the
# partitions (281 uW on one VDD rail over 50 um at the worst spot) and left the ten rows below
# empty. Four free sites at each side of every cell there more than double a BUFx2's footprint, so
# that legalisation takes some into the empty rows.
set edge_row_padding 4
set edge_row_band 4.6

# A stronger buffer at vis_ready, whose net reaches the enables of the output buffer's clock
# gates some 140 um from the pin. Those gates are clocked about 240 ps before the mean register,
# so at 909 ps the enable has about 120 ps from the port. Behind the x2 port buffer, which repair
# may not size, the top's first run on the mended RTL missed these checks by 65 ps at global route.
set port_buffer_cells {vis_ready BUFx6f_ASAP7_75t_SL}

# Route on with up to 45 ps of setup missing at global route, because those gate enables are the
# grade's worst checks there and detailed routing gains on them. On the RTL before the mend the
# same flow read -1.7 ps at global route and release 1.3's top signed off at +21.7 ps (R25); on
# the mended RTL it read -39.7 ps at global route and -3.3 ps once routed.
set route_setup_limit 45

# At the routed ECO, clock each output buffer gate whose enable still has less than 10 ps of
# setup one buffer later. The registers behind these gates launch only into the output register
# and the next entry, with over 200 ps of setup to spare at placement.
set eco_gate_delay_cell BUFx4_ASAP7_75t_L
set eco_gate_delay_target 10

# Repair setup at the routed ECO to 12 ps, and keep it through the ECO's hold repair: the grade's
# setup goal of 4.5 ps and the distance between the flow's timing and the sign-off's on the core
# clock's inputs. Their budget counts from the mean clock arrival; the flow takes it over the top's
# registers, the sign-off over both levels, which at SS came 11 ps later on the mended RTL's
# layout. The sign-off then read the pass-through inputs about 6 ps under the flow (+4.2 ps where
# the flow read +10.0 with a margin of 8 ps); with a margin of 0 the ECO left them at +1.0 ps.
set eco_setup_margin 12

# At the routed ECO, time the core clock's outputs from a top register at the mean clock arrival
# over both levels, with 10 ps more than their budget, as well as from the constraints' reference.
# On R43's layout the flat timing across both levels, which takes that mean, read -7.9 ps of setup
# at SS on l2_south_data[101], where the top's sign-off, on its own reference, read +52.7 ps. The
# same flat timing on the flow's own extraction read +2.4 ps at worst, so the sign-off's extraction
# reads these outputs about 10 ps slower, which the 10 ps cover.
set eco_output_margin 10

# Fine M9 of both supplies, as M8. On the 50 um bump array with the released M9 groups the grade
# top's own drop read 1.222% on VSS against its 1.1% share, about 10% over the 1.0 GHz top's on
# the same grid, as the grade's current is. The grade's bump feed points are then its own.
set m9_fine 1

# Spread the spine's outer rows too, those within 1.1 um of the partitions' inner edges. With
# the fine M9 the grade top's own drop read 1.163% on VSS at the spine's south row, at 8.1 mV
# over 5.5 mV at the partition terminals below: the repeaters of the pass-through bits packed
# that row above the middle of each partition (about 150 uW in 25 um of one row, against
# nothing between them).
#
# The band now takes both rows on the outer rail, 1.4 um, and keeps 10 sites free at each side of
# their cells. With the side pins on the die edge (commit 59457ce) the top's own drop read 1.165%
# on VSS at (169.6, 88.56) um: 31 inverters driving l2_south_data bits, 6.1 uW each, lay along
# 32 um of the two rows that share the VSS rail at 88.56 um, above the partition's halo, and drew
# 0.22 mW from that rail in 45 um against 0.04 mW or less on each rail above. The band of 1.1 um
# had padded only the lower of the two rows, and at 4 sites their cells still fitted (65 cells of
# 34 um in the 80 um of the two rows from x = 150 to 190 um), so none moved up; at 10 sites they
# need some 104 um.
set spine_row_band 1.4
set spine_row_padding 10

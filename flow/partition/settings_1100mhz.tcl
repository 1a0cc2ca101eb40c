# Partition settings of the 1.1 GHz grade: release 1.1's, and what the grade changes

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The grade's core period, which the constraints read from CORE_PERIOD_PS; the build exports it
# to every stage of the grade, and these settings stop a stage that runs without it
set core_period_ps 909
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != $core_period_ps} {
  error "settings_1100mhz: CORE_PERIOD_PS must be $core_period_ps for the 1.1 GHz grade"
}

# The grade partition keeps 220 ps from input pin to register, which the constraints read from
# PARTITION_INPUT_PS. In R19 the FIFO's input registers bound both setup at SS (+3.5 ps) and hold
# at FF (+2.4 ps) in a 200 ps window, while the spine keeps about +158 ps on its paths into the
# partition pins at 909 ps (the plan's section on the grade).
set input_window_ps 220
if {![info exists ::env(PARTITION_INPUT_PS)] || $::env(PARTITION_INPUT_PS) != $input_window_ps} {
  error "settings_1100mhz: PARTITION_INPUT_PS must be $input_window_ps for the grade partition"
}

# Release 1.1's core, so that the die (122.472 x 82.080 um) and the pin map stay where the chip
# places them, whatever the grade's synthesis gives
set core_size {121.392 81.000}

# Repair may take SLVT where a path needs it. Synthesis already may; the project's threshold
# check holds the share within 32% of the cells.
set dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]

# Repair may size the scan flops too. With them barred, a setup register of the partition drove
# its far loads through an x1 output at 217 ps on global-route wires, and repair reached -112.0 ps
# there; with them free, -33.8 ps.
set dont_use [lsearch -all -inline -not -exact $dont_use SDF*]

# Margins of the routed ECO, from the grade's correlation run (R19): on the worst 100 endpoints
# sign-off read setup at SS 1.7 to 6.1 ps better than the flow, and hold at FF up to 4.0 ps worse
# (85 of 100 endpoints read optimistic by the flow). Margin is carried only where the flow reads
# optimistic: hold at FF keeps the goal of +5 ps and 4.0 ps more, and setup the goal of +4.5 ps
# less the least that the flow read worse, 1.7 ps.
set eco_hold_margin 9.0
set eco_setup_margin 3

# Release 1.1's pin map, so that the chip's floorplan and the top's spine find every pin where
# they did. The pin placer spreads pins by the netlist's connections, and with the grade's
# netlist it moved 588 of 618 pins (R19).
set pin_map_file pin_map.tcl

# Slew bound at register clock pins, at SS, for the routed ECO. Sign-off bounds it at 60 ps; R19
# failed that at one register that repair had moved 20 um from its leaf (73.2 ps at SS, 67.4 ps
# at TT), and TT reads about 8% under SS, so 60 ps at SS keeps TT near 55 ps.
set clock_sink_slew_limit 60

# Slew bound of the routed ECO, under the libraries' 320 ps: R20 failed sign-off's slew limit at
# 11 pins by up to 5.5 ps (325.5 ps) where the flow read every net within it, so repair keeps 20 ps.
set eco_max_transition 300
# With that bound the third repair round took a lane's setup to -4.4 ps while fixing slew, and the
# ECO stopped there; the grade's ECO may take up to six rounds.
set eco_rounds 6

# Ports that functional timing holds constant, whose nets the routed ECO repairs with them free:
# R21 failed sign-off's slew limit on the scan enable's tree, which timing in func mode never saw.
set eco_mode_ports {scan_en scan_mode}

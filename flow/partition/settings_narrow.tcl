# Partition settings of the narrow derivative (release 1.4): release 1.2.2's, and what its outline
# changes. The specification's section on the narrow derivative gives the outline.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The released partition's area as a square, so that four columns fit the cluster's 450 um slot.
# Sized from the utilization (53%) the core would be 230 steps by 370 rows, a die of 10,142 um2,
# over the specification's 10,053 um2; so the core is fixed at 229 M5 steps of 0.432 um by 368
# rows of 0.27 um, a die of 100.008 x 100.440 um (10,044.8 um2). The aspect ratio no longer
# sizes it. Pins are placed afresh on the south edge around the clock pin: no pin map is named.
set core_size {98.928 99.360}

# The derivative partition keeps 240 ps from input pin to register, which the constraints read
# from PARTITION_INPUT_PS, where the release keeps 200 ps. The square partition's sinks lie up to
# 100 um from the clock pin, against 82 um, and the mean arrival that the port budgets follow
# scales otherwise from SS to FF than the FIFO's input registers at the pins: the derivative's
# first layout clocked them up to 32 ps before it at SS and up to 25 ps after it at FF, so their
# window shrank from both sides. At 200 ps its ECO ended at +1.0 ps of setup; at 220 ps sign-off
# read +0.9 ps of setup, and a second layout there was left 1 to 3 ps short of hold on 15 input
# registers with 14 to 33 ps of setup, too little for a delay cell. The top is timed against
# the partition's views, which carry the real paths behind the pins, so the spine gives up the
# 40 ps only in the budgets.
set input_window_ps 240
if {![info exists ::env(PARTITION_INPUT_PS)] || $::env(PARTITION_INPUT_PS) != $input_window_ps} {
  error "settings_narrow: PARTITION_INPUT_PS must be $input_window_ps for the derivative partition"
}

# Routed ECO margins from the derivative's first sign-off run, where the FIFO's input paths read
# 1.9 ps worse in sign-off than in the flow (+0.9 against +2.8 ps), and the SRAM inputs at least
# 1.6 ps worse than the flow's guard allowed (+4.9 ps at FF). Hold repair had put up to 105 ps of
# delay cells on those input paths, which then had 15 ps of hold and no setup to spare, so the
# ECO may swap such cells for faster ones while their ends keep the hold margin.
set eco_setup_margin 7
set sram_hold_guard 4
set eco_trim_hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Up to six repair rounds, as the 1.1 GHz grade allows: a layout of the derivative at 240 ps still
# ended its third round with the input registers 2.3 ps of setup short of the margin, behind an
# HB1xp67 of 58 ps that the trim could take no further than the list then went
set eco_rounds 6

# Put a delay cell in front of an end short of hold where 40 ps of setup are left, not 50: an
# HB1xp67 takes 30.6 ps at SS, and the ECO keeps 7 ps of setup
set hold_mend_setup_room 40

# Slew bound at register clock pins, at SS, for the routed ECO, as in the 1.1 GHz grade: the
# derivative's second sign-off run read 62.6 ps at TT at four register clock pins against its
# 60 ps limit, while the flow reads no slew limit on the tree
set clock_sink_slew_limit 60

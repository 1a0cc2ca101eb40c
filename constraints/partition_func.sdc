# Partition functional mode

# Hold scan off in functional use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Every port is registered inside, so the partition keeps 200 ps of the cycle
# from pin to register and 250 ps from register to pin. The top's spine gets
# the rest, which covers its 40 to 80 um of wire to the partition pins.
set clk_period 1000
set input_delay 770
set output_delay 720

source [file join [file dirname [info script]] partition.sdc]

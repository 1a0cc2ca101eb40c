# Repair settings of both levels, read by every stage that repairs

# Turn off the repair's buffering against crosstalk. No limit asks for it: at the top's global
# route it added some 17,000 buffers, and the partition read it until release 1.1.
set_signoff_parts -noise_cures 0

# Give the slack beyond the target to area and power in timing-driven placement and setup repair.
# The repair otherwise sizes every cell for slack, most of them on paths that met. At global
# route this took 278 cells and 22.5 um2 off the partition with its worst slack still met, and
# with the top's wider skew limit 612 cells off the top.
set_opt_config -spend_slack 1

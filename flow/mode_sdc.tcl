# Constraints of one mode for the hand-off

source $::env(BACKEND)

# Open the final layout at the slow and fast corners with its extracted parasitics
define_corners ss ff
read_corner_libs ss ss
read_corner_libs ff ff
read_db $build_dir/final.odb
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef

# Read the mode's constraints against the built tree, so that each port budget names the register
# at the mean clock arrival, and write them out whole, with no file of the project sourced
set ::clock_tree_built 1
read_constraints
set output $::env(SDC_OUT)
write_sdc $output
puts "sdc: wrote $output from $::env(SDC)"

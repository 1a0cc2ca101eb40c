# Slack of every timed endpoint of a routed layout, as the flow reads it
#
# Opens the final database at SS and FF on the flow's own extraction and writes one line for each
# endpoint, corner and check: "corner check slack_ps endpoint". The correlation with the sign-off
# command's timing (scripts/correlation.py) reads this file beside the sign-off run's.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/backend.tcl

open_corners final
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef

set out [open $::env(ENDPOINT_REPORT) w]
puts $out "# flow slack of every endpoint of $build_dir/final.odb on $build_dir/final.spef"
set count 0
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set pin [get_full_name [get_property $path endpoint]]
      puts $out [format "%s %s %.2f %s" [string toupper $corner] $check [get_property $path slack] $pin]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  stop "no endpoint was timed"
}
puts "endpoints: wrote $count lines to $::env(ENDPOINT_REPORT)"

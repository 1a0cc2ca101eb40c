# Activity on a final layout

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

# Read the file under the level's instance in the run
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Count the pins that the file gives an activity of their own
with_output_to_variable text report_activity_annotation
puts $text
set counts [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts saif]} {
  puts "activity: FAIL, no pin took its activity from $::env(SAIF)"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts saif] / $total}]
puts [format "activity: %s on %s: %d of %d pins annotated, %.2f%%" $::env(SAIF) $::env(DB) \
  [dict get $counts saif] $total $share]

# Show the power of the cells at this activity, macros counted as their views give it
report_power

if {$share < $::env(MIN_PERCENT)} {
  puts "activity: FAIL, under $::env(MIN_PERCENT)% of the pins"
  exit 1
}
puts "activity: PASS"

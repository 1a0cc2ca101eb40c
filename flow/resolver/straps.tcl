# Top M7 strap layout

# Give the two sets of M7 straps, each as a list of net first, pitch and offset of the first
# strap's centre from the core's left edge, in database units. The main set repeats a close VDD and VSS pair a whole number of
# times a column step, so that every channel gets the same pair just inside its left halo. The
# channel set adds a VSS and VDD pair just inside the right halo of every channel, so that no
# channel cell is fed along more than half a channel of M1 and M2 rail.
proc m7_strap_sets {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Find the columns from the north row of partitions
  set lefts {}
  set width 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master && [$inst getOrient] eq "R0"} {
      lappend lefts [[$inst getBBox] xMin]
      set width [[$inst getBBox] dx]
    }
  }
  set lefts [lsort -integer $lefts]
  if {[llength $lefts] < 2} {
    stop "no columns of partitions to lay the M7 straps by"
  }
  set step [expr {[lindex $lefts 1] - [lindex $lefts 0]}]
  for {set k 2} {$k < [llength $lefts]} {incr k} {
    if {[lindex $lefts $k] - [lindex $lefts [expr {$k - 1}]] != $step} {
      stop "the partition columns are not evenly spaced"
    }
  }
  if {$step % $::m7_pairs_per_column != 0} {
    stop "a column step of [ord::dbu_to_microns $step] um holds no whole number of $::m7_pairs_per_column strap pairs"
  }

  set strap [ord::microns_to_dbu $::m7_strap_width]
  set pair [expr {2 * $strap + [ord::microns_to_dbu $::m7_strap_spacing]}]
  set inset [ord::microns_to_dbu [expr {$::partition_halo + $::m7_channel_inset}]]
  set channel_left [expr {[lindex $lefts 0] + $width + $inset}]
  set channel_right [expr {[lindex $lefts 1] - $inset - $pair}]
  set pitch [expr {$step / $::m7_pairs_per_column}]
  return [list \
    [list POWER $pitch [expr {($channel_left + $strap / 2 - [$core xMin]) % $pitch}]] \
    [list GROUND $step [expr {($channel_right + $strap / 2 - [$core xMin]) % $step}]]]
}

# List every M7 strap that the sets give inside the core, as its net, left and right edge
proc m7_strap_spans {} {
  set core [[ord::get_db_block] getCoreArea]
  set strap [ord::microns_to_dbu $::m7_strap_width]
  set space [ord::microns_to_dbu $::m7_strap_spacing]
  set spans {}
  foreach set [m7_strap_sets] {
    lassign $set first pitch offset
    set nets [expr {$first eq "POWER" ? {VDD VSS} : {VSS VDD}}]
    for {set x [expr {[$core xMin] + $offset - $strap / 2}]} {$x + 2 * $strap + $space <= [$core xMax]} {incr x $pitch} {
      lappend spans [list [lindex $nets 0] $x [expr {$x + $strap}]]
      lappend spans [list [lindex $nets 1] [expr {$x + $strap + $space}] [expr {$x + 2 * $strap + $space}]]
    }
  }
  return [lsort -integer -index 1 $spans]
}

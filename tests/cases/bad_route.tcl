# Routed top with a moved clocked cell

source [file join [file dirname [file normalize [info script]]] .. .. flow resolver backend.tcl]
read_kit_lefs
read_db $build_dir/12_route.odb

# Move the first clocked cell by two sites, so that its pins leave their wires
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * [[find_site $site_name] getWidth]}] $y
puts "bad route: moved [$inst getName]"

# Count the markers with the check of the route stage
set count [count_route_markers $build_dir/bad_route_drc.rpt]
puts "bad route: $count markers"
if {$count == 0} {
  stop "the marker count found nothing on the moved cell"
}

source flow/route_setup.tcl
source flow/layer_adjustments.tcl

read_stage $::env(CONGESTION_ODB)
load_rc
load_constraints

# OUTLINES
# Die, core, notch and macros in um. A macro line ends with the bounding box
# of its signal pins, which tells the picture where its channel is.
set block [ord::get_db_block]
proc microns {args} {
  return [lmap value $args {ord::dbu_to_microns $value}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set outline [open $::env(CONGESTION_OUTLINE) w]
puts $outline "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $outline "core [microns [$core xMin] [$core yMin] [$core xMax] [$core yMax]]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    puts $outline "notch [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {![llength $pins]} {
      set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pins x0 y0 x1 y1
      set pins [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                  [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  set line [list macro [$inst getName] [$inst getOrient]]
  lappend line {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}[microns {*}$pins]
  puts $outline [join $line]
}
close $outline

# GLOBAL ROUTE
# The layer adjustments are those of the global route stage, so the map
# shows the usage that the detailed router was given.
set_layer_adjustments
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose

# HEAT MAP
# Each tile is one gcell, its value the larger of the horizontal and the
# vertical usage over capacity, in percent.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
gui::dump_heatmap Routing $::env(CONGESTION_CSV)

source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]

read_stage $build/9_drt.odb
load_rc
load_constraints
set_repair_cells
set block [ord::get_db_block]

# ROUTED PARASITICS
# Each corner reads the extracted SPEF on its own, as in the final stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_drt.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_drt.spef
}
report_corners routed
set port_misses [report_port_registers]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO ROUTED setup $setup_slack ps, hold $hold_slack ps, $electrical_misses slew and capacitance misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $port_misses == 0 && $electrical_misses == 0} {
  puts "ECO none needed"
  elapsed $start
  write_db $build/9_eco.odb
  exit
}
if {!$::env(ECO_REPAIR)} {
  puts "ECO SKIPPED with setup $setup_slack ps, hold $hold_slack ps, $port_misses port registers outside"
  elapsed $start
  write_db $build/9_eco.odb
  exit
}

# PIN SETS BEFORE REPAIR
# A net is routed again when its pins change or one of its cells moves.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins $block]

# REPAIR
# The incremental router needs the global routes in memory, so the routed
# database is first routed globally as in the global route stage (without
# it, repair stopped with GRT-0703).
set_layer_adjustments
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
global_route -start_incremental

# Registers on port paths that the routed tree left early get a buffer on
# their clock pin, as after the tree.
if {$port_misses > 0} {
  balance_port_registers
}

# Repair estimates the nets that it changes and keeps the extracted ones.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/9_drt.spef
}
report_port_registers
# Slew and capacitance first, on the routed wires of the first full pass
# (r4c: 13,714 slew misses at SS), then setup and hold.
repair_design
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
clear_notch
detailed_placement
connect_supplies
check_placement

set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO NETS TO ROUTE $changed"
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt

# DETAILED ROUTE OF THE CHANGED NETS
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on nets that the repair did not touch. It then routes every
# signal net again from the guides that the incremental global route left.
set_thread_count $::env(ROUTE_THREADS)
proc eco_detailed_route {build} {
  detailed_route -output_drc $build/reports/9_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
if {[catch {eco_detailed_route $build} message]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
  }
  puts "ECO DETAILED ROUTE STOPPED ($message); $rerouted nets routed again from their guides"
  eco_detailed_route $build
}
check_antennas -report_file $build/reports/9_eco_antennas.rpt

estimate_parasitics -placement
report_vt_mix
report_port_registers
elapsed $start
write_db $build/9_eco.odb

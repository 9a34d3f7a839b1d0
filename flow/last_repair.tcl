source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]

read_stage $build/9_swap.odb
set block [ord::get_db_block]
load_rc

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the repair session reads its SPEF.
if {$::env(REPAIR_PASS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/9_swap.spef
  elapsed $start
  exit
}
if {$::env(REPAIR_PASS) ne "repair"} {
  error "REPAIR_PASS must be extract or repair"
}

# ROUTED TIMING
foreach corner $corners {
  read_spef -corner $corner $build/9_swap.spef
}
load_constraints
report_corners routed
report_check_types -max_slew -max_capacitance -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "LAST REPAIR ROUTED setup $setup_slack ps, hold $hold_slack ps, $electrical slew and capacitance misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "LAST REPAIR none needed"
  elapsed $start
  file copy -force $build/9_swap.odb $build/9_repair.odb
  exit
}

# REPAIR
# The incremental router starts ahead of any change, so that it learns of
# every net that repair creates (the kit-update ECO does the same).
set pins_before [pin_places $block]
set cells_before [instance_places $block]
set_repair_cells
set_layer_adjustments
global_route -start_incremental
repair_routed $::env(LAST_REPAIR_SLEW_MARGIN) $::env(LAST_REPAIR_CAP_MARGIN) \
  $::env(LAST_REPAIR_SETUP_MARGIN) $::env(LAST_REPAIR_HOLD_MARGIN)
report_corners repaired
report_check_types -max_slew -max_capacitance -violators

# CHANGES
set added 0
set resized 0
set cells_after [instance_places $block]
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $place 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
puts "LAST REPAIR CELLS ADDED $added, REMOVED $removed, RESIZED $resized"

# LEGALIZATION AND ROUTING
set changed {}
if {$added || $removed || $resized} {
  set changed [legalize_repair $block $cells_before $pins_before]
}
if {[llength $changed]} {
  set rerouted [route_changed_nets $block $changed $build/reports/9_repair_ $::env(ROUTE_THREADS)]
  puts "LAST REPAIR NETS CHANGED [llength $changed], WIRES REMOVED $rerouted"
} else {
  global_route -end_incremental -allow_congestion
  puts "LAST REPAIR NETS CHANGED 0"
}
report_vt_mix
elapsed $start
write_db $build/9_repair.odb

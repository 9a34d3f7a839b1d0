source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]
set eco $::env(ECO_DIR)
set kit $eco/kit
set rules $kit/rcx_patterns.rules

proc read_cell_list {path} {
  set names {}
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend names {*}[split $line " "]
  }
  close $handle
  if {![llength $names]} { error "$path names no cell" }
  return $names
}

proc kit_rc {} {
  source $::kit/layer_rc.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
}

proc report_electrical {stage} {
  puts [format "ELECTRICAL %s slew %d, capacitance %d" $stage [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count]]
}

# EXTRACTION ONLY
# The frozen database under the updated rules, before the ECO. Nothing is
# written back, because extraction drops the router's patches.
if {$::env(KIT_STEP) eq "extract"} {
  read_stage $::env(KIT_ODB)
  extract_parasitics -ext_model_file $rules
  write_spef $::env(KIT_SPEF)
  foreach corner $corners {
    read_spef -corner $corner $::env(KIT_SPEF)
  }
  load_constraints
  report_corners frozen
  report_electrical frozen
  report_vt_mix
  elapsed $start
  exit
}

# TIMING OF ONE MODE
if {$::env(KIT_STEP) eq "timing"} {
  read_stage $::env(KIT_ODB)
  foreach corner $corners {
    read_spef -corner $corner $::env(KIT_SPEF)
  }
  load_constraints
  report_corners $::env(KIT_LABEL)
  report_electrical $::env(KIT_LABEL)
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  elapsed $start
  exit
}

if {$::env(KIT_STEP) ne "eco"} {
  error "KIT_STEP must be extract, timing or eco"
}

# FROZEN DATABASE UNDER THE UPDATE
# The frozen wires as extracted with the updated rules. Reading the SPEF
# leaves the database as routed, so it can be written at the end.
read_stage $::env(FROZEN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
kit_rc
foreach corner $corners {
  read_spef -corner $corner $eco/frozen.spef
}
load_constraints
report_corners frozen
report_electrical frozen
set pins_before [pin_places $block]
set cells_before [instance_places $block]
set masters_before [masters $block]

# BANNED CELLS
# Cells that only the kit's other flavors carry (SRAM Vt) have no master
# here and need no dont_use.
set_repair_cells
set banned {}
foreach name [read_cell_list $kit/banned_cells.txt] {
  if {[$db findMaster $name] ne "NULL"} { lappend banned $name }
}
set_dont_use $banned
set ::swap_excluded $banned
set replacements [read_cell_list $kit/replacements.txt]

# REPLACEMENT
# Each replacement has the pins and function of the banned cell, so the
# instance keeps its connections and only its master changes.
set replaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  if {![dict exists $replacements $name]} { error "no replacement for $name ([$inst getName])" }
  set target [$db findMaster [dict get $replacements $name]]
  if {$target eq "NULL" || ![$inst swapMaster $target]} {
    error "cannot swap [$inst getName] from $name to [dict get $replacements $name]"
  }
  dict incr replaced "$name [dict get $replacements $name]"
}
dict for {pair count} $replaced {
  puts "REPLACED $count $pair"
}
puts "BANNED BEFORE [tcl::mathop::+ 0 {*}[dict values $replaced]]"
report_corners replaced
report_electrical replaced

# VT SWAPS
# The first repair keeps every wire: logic cells on paths under the margin
# and the drivers of nets over the slew limit take their SLVT twin, which has
# the footprint and pins of the cell, and the frozen extraction stays exact.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
swap_critical_to_slvt $::env(KIT_SETUP_MARGIN) 4
swap_slew_drivers
revert_hold_swaps $masters_before $hold_before
report_corners swapped
report_electrical swapped

# REPAIR WITH NEW CELLS
# Only what the swaps leave goes to sizing and buffering, which change the
# placement and the wires of the nets that they touch.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO AFTER SWAPS setup $setup_slack ps, hold $hold_slack ps, $electrical slew and capacitance misses"
# The incremental router is started ahead of any change, so that it learns
# of every net that repair creates: started after repair in run r17, it
# gave the 11 new nets of the slew buffers no guide, and detailed routing
# left them open.
set repaired 0
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
  set repaired 1
  remove_fillers
  set_layer_adjustments
  global_route -start_incremental
  repair_routed $::env(KIT_SLEW_MARGIN) $::env(KIT_CAP_MARGIN) $::env(KIT_SETUP_MARGIN) \
    $::env(KIT_HOLD_MARGIN) $banned
  report_corners repaired
  report_electrical repaired
}

# CHANGES
set added 0
set resized 0
set swapped 0
set moved 0
set cells_after [instance_places $block]
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] footprint master location
  if {[lindex $place 0] ne $footprint} {
    incr resized
  } elseif {[lindex $place 1] ne $master} {
    incr swapped
  }
}
set removed 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}

# LEGALIZATION
set changed {}
if {$added || $removed || $resized} {
  set changed [legalize_repair $block $cells_before $pins_before]
}
dict for {name place} [instance_places $block] {
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] ne [lindex $place 2]} {
    incr moved
  }
}
puts "CELLS ADDED $added, REMOVED $removed, RESIZED $resized, VT SWAPPED $swapped, MOVED $moved"

# ROUTING
if {[llength $changed]} {
  route_changed_nets $block $changed $eco/reports/ $::env(KIT_ROUTE_THREADS)
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_placement
} elseif {$repaired} {
  global_route -end_incremental -allow_congestion
}
puts "NETS REROUTED [llength $changed]"

# ECO DATABASE
# Written before extraction, which drops the router's patches.
write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco/6_final.v

# PARASITICS UNDER THE UPDATE
extract_parasitics -ext_model_file $rules
write_spef $eco/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/6_final.spef
}
load_constraints
report_corners eco
report_electrical eco
report_check_types -max_slew -max_capacitance -violators
report_vt_mix
report_port_registers
elapsed $start

# Global route of the clock-tree database, repair on its wires (8_grt.odb).
# Kept apart from detailed routing so that a change to either step reruns
# only that step.
source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]

proc is_trunk {net} {
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match clkbuf_* [[$iterm getInst] getName]]} { return 0 }
    incr buffers
  }
  return [expr {$buffers > 0}]
}

read_stage $build/7_cts.odb
load_rc
estimate_parasitics -placement
load_constraints
set_repair_cells

# CLOCK TRUNK RULE
# With CLOCK_NDR = 1, nets that drive only tree buffers get double width
# and spacing, and leaf nets keep the default rule so that flop pins stay
# reachable. On run r4 the global router gave the rule up one net at a time
# (GRT-0273), and on run r9 the trunks carried every rect-only marker of
# detailed routing, so the default is 0 (flow/route.mk).
set trunks 0
if {$::env(CLOCK_NDR)} {
  create_ndr -name clock_2w2s -width {*2} -spacing {*2}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_trunk $net]} {
      assign_ndr -ndr clock_2w2s -net [$net getName]
      incr trunks
    }
  }
}
puts "CLOCK TRUNKS WITH NDR $trunks"

# GLOBAL ROUTE
# pin_access is left to the detailed router, which runs it anyway.
set_layer_adjustments
global_route -congestion_report_file $build/reports/8_congestion.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners global_route

# REPAIR ON ROUTED WIRES
# Repair runs only where the routed wires broke timing beyond a few ps.
# The incremental router stopped with GRT-0228 (an edge usage of 65535)
# after repair on the trunk rule, so the repaired placement is routed
# again from the start.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$::env(GRT_REPAIR) && ($setup_slack < -$::env(GRT_REPAIR_SLACK) || $hold_slack < 0)} {
  repair_design
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  clear_notch
  detailed_placement
  connect_supplies
  global_route -congestion_report_file $build/reports/8_congestion_repair.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
}

# SLVT ON CRITICAL PATHS
# A Vt swap keeps every footprint and pin, so the global routes stand. The
# pass reads the wires of the last global route (in r12 it ran before this
# estimate, saw only the repaired timing and swapped nothing).
estimate_parasitics -global_routing
swap_critical_to_slvt $::env(SLVT_SWAP_MARGIN) 4

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the kit has no
# diode, so nothing is repaired. check_antennas after detailed routing
# confirms that no net breaks a rule.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr rules }
}
puts "ANTENNA RULES $rules"

estimate_parasitics -global_routing
report_corners global_route_repaired
report_vt_mix
report_port_registers
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
elapsed $start
write_db $build/8_grt.odb

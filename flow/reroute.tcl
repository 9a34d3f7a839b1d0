source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]

read_stage $build/9_drt.odb
load_rc
set_repair_cells
set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory (the
# sign-off routing check found 26,631 M2 minimum-area misses and no patch
# in r11, whose reroute stage wrote its database after extraction). A stage
# that changes nothing passes the routed database on as a copy.
proc pass_routed_database {build} {
  file copy -force $build/9_drt.odb $build/9_reroute.odb
}

# ROUTED PARASITICS
# Each corner reads the extracted SPEF on its own, as in the final stage.
# The SDC is read after the SPEF, because its port budgets take the mean
# clock arrival when they are set: read before, in r15, they took it from
# unrouted clock nets, and the worst port path read -17.1 ps against -3.7 ps
# on the same SPEF with the SDC read after.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_drt.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_drt.spef
}
load_constraints
report_corners routed
set port_misses [report_port_registers]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "REROUTE ROUTED setup $setup_slack ps, hold $hold_slack ps, $electrical_misses slew and capacitance misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $port_misses == 0 && $electrical_misses == 0} {
  puts "REROUTE none needed"
  elapsed $start
  pass_routed_database $build
  exit
}
if {!$::env(REROUTE_REPAIR)} {
  puts "REROUTE SKIPPED with setup $setup_slack ps, hold $hold_slack ps, $port_misses port registers outside"
  elapsed $start
  pass_routed_database $build
  exit
}

# PIN SETS BEFORE REPAIR
# A net is routed again when its pins change or one of its cells moves.
set before [pin_places $block]

# REPAIR
# Repair runs with no global routes in memory. With the incremental router
# started (global_route -start_incremental), repair stopped with GRT-0703 (no
# segment connects to the pin position): on the routed database of r11 in
# the first move of setup repair, and on an earlier copy before any move
# when the block had not been routed globally first.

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
# Setup and hold are repaired with margins, since the whole block is routed
# again afterwards: in the repair trial on r11, repair with no setup margin and
# 10 ps of hold margin ended at -29.1 ps and +10.0 ps, and the routed result
# read -28.5 ps and -4.9 ps. Paths that repair leaves under the setup margin
# get SLVT logic cells (swap_critical_to_slvt), ahead of hold repair.
# Slew and capacitance are repaired with margins (percent of the limits) for
# the same reason: in r12, repair without them left 106 pins over the slew
# limit at SS once the block was routed again (228 before repair).
repair_design -slew_margin $::env(REROUTE_SLEW_MARGIN) -cap_margin $::env(REROUTE_CAP_MARGIN)
if {$setup_slack < $::env(REROUTE_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(REROUTE_SETUP_MARGIN) -skip_last_gasp
  swap_critical_to_slvt $::env(REROUTE_SETUP_MARGIN) 4
}
repair_timing -hold -hold_margin $::env(REROUTE_HOLD_MARGIN)
report_corners repaired
clear_notch
detailed_placement
connect_supplies
check_placement

# NETS TO ROUTE
# Every signal net is routed again, from fresh guides. The detailed router
# does not keep the wires of the unchanged nets once every net has a guide:
# with only the changed nets' wires removed (1,140 of them), its first round
# on a copy of r11 had 1.67 million markers at 30% and was stopped.
set changed 0
dict for {name pins} [pin_places $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "REROUTE NETS CHANGED $changed, ROUTED AGAIN $rerouted"

# GUIDES AND DETAILED ROUTE
set_layer_adjustments
global_route -congestion_report_file $build/reports/9_reroute_congestion.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/9_reroute_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/9_reroute_antennas.rpt

estimate_parasitics -placement
report_vt_mix
report_port_registers
elapsed $start
write_db $build/9_reroute.odb

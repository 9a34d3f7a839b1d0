source flow/route_setup.tcl
source flow/layer_adjustments.tcl
set start [clock seconds]
set out $build/rc_calibration
file mkdir $out

# The estimate that repair sees before detailed routing, from a fresh global
# route of 8_grt.odb, against extraction of the same netlist once routed
# (9_drt.odb). Each pass is a session of its own, since extraction and the
# global route each need their own database in memory.
if {$::env(CALIBRATION_PASS) eq "estimate"} {
  read_stage $build/8_grt.odb
  load_rc
  set_layer_adjustments
  global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
  # One SPEF a corner, named estimate_slow.spef and estimate_fast.spef
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  load_constraints
  report_corners estimate
  report_checks -path_delay max -group_path_count 20 -format end > $out/estimate_ends.txt
} elseif {$::env(CALIBRATION_PASS) eq "extract"} {
  read_stage $build/9_drt.odb
  load_rc
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $out/extracted.spef
  }
  load_constraints
  report_corners extracted
  report_checks -path_delay max -group_path_count 20 -format end > $out/extracted_ends.txt
} else {
  error "CALIBRATION_PASS must be estimate or extract"
}
elapsed $start

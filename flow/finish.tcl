source flow/route_setup.tcl
set start [clock seconds]

read_stage $build/9_repair.odb

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# SUPPLY CHECK
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
puts "SUPPLY PINS ON NO NET $open_pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
  } else {
    puts "PASS power grid $net"
  }
}

# PARASITICS
# Each corner reads the SPEF on its own. One read for both left fast-corner
# hold a few ps away from sign-off.
load_rc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
load_constraints

# REPORTS
report_corners final
report_vt_mix
report_port_registers
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
elapsed $start

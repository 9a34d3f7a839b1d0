set_thread_count $::env(PNR_THREADS)
source flow/notch.tcl

set design $::env(DESIGN)
set build $::env(PNR_DIR)

# LIBRARIES
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lef $::env(PNR_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(PNR_SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {odb} {
  read_libraries
  read_db $odb
}

# PARASITICS AND CONSTRAINTS
proc load_timing {} {
  source flow/layer_rc.tcl
  read_sdc $::env(PNR_SDC)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}
}

proc report_stage {name} {
  puts "STAGE $name"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}

source flow/route_setup.tcl

set views $::env(VIEWS_DIR)
read_stage $build/6_final.odb
load_rc
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
load_constraints

# LIBERTY
# One corner a session, from an SDC without set_driving_cell, which the
# model would otherwise count into every arc.
if {$::env(VIEW_STEP) eq "liberty"} {
  report_corners $corners
  write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
}

# ABSTRACT AND NETLISTS
if {$::env(VIEW_STEP) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_physical.v
}

# CONSTRAINTS
# Each mode's SDC is read alone and written back as OpenSTA holds it.
if {$::env(VIEW_STEP) eq "sdc"} {
  write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
}

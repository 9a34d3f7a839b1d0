source flow/pnr_setup.tcl

# The crossbar matrix is placed and LOCKED by flow/crossbar_place.py.
read_stage $build/4_xbar.odb
load_timing
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -skip_io \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The matrix cells become ordinary placed cells again, so that repair and
# legalization may size and move them. Only the listed cells are released:
# the taps are LOCKED too.
set released 0
set handle [open $build/crossbar_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
    error "crossbar cell $name is missing or not LOCKED"
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $handle
puts "crossbar: $released matrix cells released"

estimate_parasitics -placement
report_stage global_place
write_db $build/5_1_gpl.odb

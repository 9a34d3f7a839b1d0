# FLAT TIMING OF ONE CORNER
# In openroad: the final database of PNR_DIR with MODEL_SPEF at MODEL_CORNER,
# under PNR_SDC as sign-off reads it.
proc read_flat_corner {} {
  uplevel #0 source flow/route_setup.tcl
  read_stage $::build/6_final.odb
  load_rc
  read_spef -corner $::env(MODEL_CORNER) $::env(MODEL_SPEF)
  load_constraints
}

# MODEL IN A WRAPPER
# Reads the kit's cells and the model (MODEL_CELL_LIBS, MODEL_LIB), writes a
# module that holds one instance u_block of the design with every port of
# the model wired to a port of the same name, and links it. The caller
# defines fail.

proc link_model_wrapper {wrapper_file} {
  foreach lib $::env(MODEL_CELL_LIBS) {
    read_liberty $lib
  }
  if {![file exists $::env(MODEL_LIB)]} { fail "missing $::env(MODEL_LIB)" }
  read_liberty $::env(MODEL_LIB)
  set design $::env(DESIGN)
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} { fail "$::env(MODEL_LIB) has no cell $design" }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    # write_timing_model gives the supply ports as plain inputs.
    if {[$port is_bus_bit] || [$port is_pwr_gnd] || $name in {VDD VSS}} continue
    set direction [get_property [lindex [get_lib_pins [get_full_name $cell]/$name] 0] direction]
    set range ""
    if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  set output [open $wrapper_file w]
  puts $output "module ${design}_wrapper ([join $names {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper_file
  link_design ${design}_wrapper
}

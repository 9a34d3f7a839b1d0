# LAYER RC
# The kit's correlation values, each layer scaled by {resistance capacitance}
# factors from a fit of r15's extracted nets to their routed length on each
# layer (make rc-calibration). M1 carries no routed wire and keeps the kit's
# values. ::kit_cap_scale, where a kit update sets it, multiplies the
# capacitance of the layers that it names on top of that.
set layer_rc_scale {
  M1 {1.0 1.0} M2 {0.643 1.037} M3 {0.861 1.073} M4 {0.887 1.013}
  M5 {0.984 1.117} M6 {1.001 1.048} M7 {0.998 1.176}
}

source $::env(PLATFORM_DIR)/setRC.tcl

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit_layers {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    dict set kit_layers $layer [list $resistance $capacitance]
  }
}
close $handle
if {[dict size $kit_layers] != 7} {
  error "layer_rc: read [dict size $kit_layers] layers from the kit's setRC.tcl, expected M1 to M7"
}

set cap_update {}
if {[info exists ::kit_cap_scale]} { set cap_update $::kit_cap_scale }
dict for {layer values} $kit_layers {
  lassign $values resistance capacitance
  lassign [dict get $layer_rc_scale $layer] resistance_scale capacitance_scale
  set capacitance [expr {$capacitance * $capacitance_scale}]
  if {[dict exists $cap_update $layer]} {
    set capacitance [expr {$capacitance * [dict get $cap_update $layer]}]
  }
  set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_scale}] -capacitance $capacitance
}
puts "LAYER RC scale $layer_rc_scale, kit update {$cap_update}"

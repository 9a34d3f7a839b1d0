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
# model would otherwise count into every arc, and without clock uncertainty,
# which the chip applies (flow/model_sdc.py).
proc sdc_commands {file command} {
  set channel [open $file]
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $command} { lappend found $line }
  }
  close $channel
  if {![llength $found]} { error "$file has no $command" }
  return $found
}

# INPUT SLEWS
# write_timing_model counts a port's driving cell into every arc, and
# neither set_input_transition nor set_drive takes the cell off again, so
# the slew that the sign-off driver gives at each input pin, the clock pins
# included, is measured in a session of its own. The model's setup and hold
# constraints are scalars, timed at the slew at the pin: without it they
# would be timed at an ideal edge, which makes the first stage behind each
# pin faster than flat timing with the driver finds it.
proc input_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} { dict set ports [get_full_name $port] $port }
  }
  return $ports
}
if {$::env(VIEW_STEP) eq "slews"} {
  foreach command [sdc_commands constraints/func.sdc set_driving_cell] { eval $command }
  set slews [open $views/${design}_$corners.slews.tmp w]
  dict for {name port} [input_ports] {
    set figures {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || $value < 0 || $value > 1e4} {
        error "unparsed $property '$value' at $name"
      }
      lappend figures [format %.2f $value]
    }
    puts $slews "PORT $name [join $figures]"
  }
  close $slews
  file rename -force $views/${design}_$corners.slews.tmp $views/${design}_$corners.slews
}

if {$::env(VIEW_STEP) eq "liberty"} {
  report_corners $corners
  # The slews of the sign-off drivers, from the step above
  set ports [input_ports]
  set channel [open $views/${design}_$corners.slews]
  set applied 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^PORT (\S+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> name max_rise max_fall min_rise min_fall]
        || ![dict exists $ports $name]} {
      error "unparsed line in ${design}_$corners.slews: $line"
    }
    set port [dict get $ports $name]
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
    incr applied
  }
  close $channel
  if {$applied != [dict size $ports]} { error "${design}_$corners.slews gives $applied of [dict size $ports] inputs" }
  source flow/port_slack.tcl
  set clocks {}
  foreach clock [all_clocks] { lappend clocks [get_name $clock] }
  set derates [sdc_commands $::env(PNR_SDC) set_timing_derate]
  unset_timing_derate
  sta::worst_slack_cmd max

  # The port budgets count from the register that the SDC chose for each
  # clock. Its nominal early and late latency, in ps, goes beside the model,
  # because the chip adds it to its own clock at the block's pin to place
  # the budgets. The derates' share of it is in the port's OCV. The clock
  # ports have no driver here, so the latency counts from the pin, with the
  # sign-off driver's slew there.
  set latency [open $views/${design}_$corners.latency w]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $name -> clock register
    set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
    set figures {}
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex rise $side]
      lappend figures [format %.2f [sta::time_sta_ui [dict get $times [list $clock $corners rise]]]]
    }
    puts $latency "$clock $register [join $figures]"
  }
  close $latency
  write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_${corners}_nominal.lib

  # The clock-to-output tables hold the SDC's output load twice at the
  # chip, once from the timing that wrote them (flow/model_anchor.py).
  set loads [sdc_commands $::env(PNR_SDC) set_load]
  set load [lindex [split [string trim [lindex $loads 0]]] 1]
  if {[llength $loads] != 1 || ![string is double -strict $load]} { error "expected one set_load, found $loads" }
  exec python3 flow/model_anchor.py $views/${design}_${corners}_nominal.lib $load \
    $views/${design}_${corners}_anchored.lib >@ stdout 2>@ stderr

  # write_timing_model leaves the derates out of every arc. The block's own
  # OCV is therefore measured per port, as the slack lost to the derates
  # with the sign-off drivers, and added to that port's arcs
  # (flow/model_ocv.py). The drivers come last because they would enter the
  # model and the latencies.
  foreach command [sdc_commands constraints/func.sdc set_driving_cell] { eval $command }
  set nominal [port_slack_table $clocks]
  foreach command $derates { eval $command }
  set derated [port_slack_table $clocks]
  set ocv [open $views/${design}_$corners.ocv w]
  foreach row_derated $derated row_nominal $nominal {
    lassign $row_derated name direction setup hold
    lassign $row_nominal nominal_name nominal_direction nominal_setup nominal_hold
    if {$name ne $nominal_name} { error "port $name derated and $nominal_name nominal" }
    set figures {}
    foreach derated_value [list $setup $hold] nominal_value [list $nominal_setup $nominal_hold] {
      if {($derated_value eq "untimed") != ($nominal_value eq "untimed")} {
        error "$name is timed with or without the derates only"
      }
      lappend figures [expr {$derated_value eq "untimed" ? "untimed" : [format %.2f [expr {$nominal_value - $derated_value}]]}]
    }
    puts $ocv "PORT $name $direction [join $figures]"
  }
  close $ocv
  exec python3 flow/model_ocv.py $views/${design}_${corners}_anchored.lib $views/${design}_$corners.ocv \
    $views/${design}_$corners.lib >@ stdout 2>@ stderr
}

# ABSTRACT AND NETLISTS
if {$::env(VIEW_STEP) eq "abstract"} {
  # The bloated abstract covers the whole square on each layer, the notch
  # too, and the chip places another block there, so the notch is cut out of
  # the obstructions. The pins are copied as written.
  write_abstract_lef -bloat_occupied_layers $views/${design}_square.lef
  exec python3 flow/abstract_lef.py $views/${design}_square.lef $views/$design.lef \
    --notch-corner $::env(NOTCH_CORNER) --die-side $::env(DIE_SIDE) >@ stdout 2>@ stderr
  file delete $views/${design}_square.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_physical.v
}

# CONSTRAINTS
# Each mode's SDC is read alone and written back as OpenSTA holds it.
if {$::env(VIEW_STEP) eq "sdc"} {
  write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
}

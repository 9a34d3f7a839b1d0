set corner $::env(MODEL_CORNER)
set clocks {clk axi_clk}

proc fail {message} {
  puts "check_models: FAIL $message"
  exit 1
}

proc read_file {name} {
  if {![file exists $name]} { fail "missing $name" }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

source flow/port_slack.tcl
proc port_table {} {
  if {[catch {port_slack_table $::clocks} rows]} { fail $rows }
  return $rows
}

# LEFT OUT
# Both resets are timed by a set_max_delay from the port that ignores clock
# latency. write_timing_model turns it into a setup constraint against the
# clock, which differs from it by the whole clock latency, so the chip times
# the resets from the netlist and SPEF views instead.
set left_out {
  rst_n "set_max_delay from the port, timed from the netlist and SPEF"
  axi_rst_n "set_max_delay from the port, timed from the netlist and SPEF"
}

# FLAT TIMING
# The final database with its SPEF at one corner, under the functional SDC
# as sign-off reads it
if {$::env(MODEL_SIDE) eq "flat"} {
  source scripts/model_wrapper.tcl
  read_flat_corner
  set out [open $::env(MODEL_FLAT).tmp w]
  foreach row [port_table] {
    puts $out "PORT [join $row]"
  }
  close $out
  file rename -force $::env(MODEL_FLAT).tmp $::env(MODEL_FLAT)
  puts "check_models: flat figures of $corner in $::env(MODEL_FLAT)"
  exit 0
}

# FLAT FIGURES AND LATENCIES
set flat {}
foreach line [split [read_file $::env(MODEL_FLAT)] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^PORT (\S+) (input|output) (untimed|[-0-9.]+) (untimed|[-0-9.]+)$} $line -> name direction setup hold]} {
    fail "unparsed line in $::env(MODEL_FLAT): $line"
  }
  dict set flat $name [list $direction $setup $hold]
}
set reference {}
foreach line [split [read_file $::env(MODEL_LATENCY)] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^(\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock register early late]} {
    fail "unparsed line in $::env(MODEL_LATENCY): $line"
  }
  dict set reference $clock [list $early $late]
}
foreach clock $clocks {
  if {![dict exists $reference $clock]} { fail "$::env(MODEL_LATENCY) gives no latency of $clock" }
}

# MODEL IN A WRAPPER
source scripts/model_wrapper.tcl
link_model_wrapper $::env(MODEL_WORK)/wrapper_$corner.v

# CHIP-SIDE CONSTRAINTS
# The functional SDC is read as the chip would apply it, with its clocks,
# uncertainty, drivers, loads and budgets. Its budgets count from the
# block's mean clock arrival, which at the chip is the clock at the block's
# pin plus the block's latency to the register that the budgets count from.
# Each port delay is therefore moved to that pin by the early or late
# latency written beside the model.
rename set_input_delay chip_set_input_delay
rename set_output_delay chip_set_output_delay
proc budget_at_pin {command direction arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set index [lsearch -regexp $arguments {^-(max|min)$}]
  set value [lindex $arguments [expr {$index + 1}]]
  if {![dict exists $::reference $clock] || $index < 0 || "-reference_pin" in $arguments
      || ![string is double -strict $value]} {
    fail "unparsed $command [join $arguments]"
  }
  lassign [dict get $::reference $clock] early late
  # A -max budget counts from the late latency and a -min budget from the
  # early one, as OpenSTA takes a reference pin's arrival.
  set side [lindex $arguments $index]
  set shift [expr {$side eq "-max" ? $late : $early}]
  if {$direction eq "output"} { set shift [expr {-$shift}] }
  set arguments [lreplace $arguments $index+1 $index+1 [expr {$value + $shift}]]
  return [linsert $arguments 0 -reference_pin [get_pins u_block/$clock]]
}
proc set_input_delay {args} { chip_set_input_delay {*}[budget_at_pin set_input_delay input $args] }
proc set_output_delay {args} { chip_set_output_delay {*}[budget_at_pin set_output_delay output $args] }

set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
# The model's arcs carry the block's OCV already, so the SDC's derates are
# taken off again. The chip applies no derate to the model's instance.
unset_timing_derate

# COMPARISON
set model {}
set out [open $::env(MODEL_WORK)/model_$corner.txt w]
foreach row [port_table] {
  dict set model [lindex $row 0] [lrange $row 1 end]
  puts $out "PORT [join $row]"
}
close $out
set groups {prob corr ovf s_axi scan other}
proc group_of {name} {
  foreach group {prob corr ovf s_axi scan} {
    if {[string match ${group}_* $name]} { return $group }
  }
  return other
}

set tolerance $::env(MODEL_TOLERANCE)
set failures {}
set worst {}
set skipped {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  set group [group_of $name]
  if {[dict exists $left_out $name]} {
    foreach side {flat model} {
      if {![dict exists [set $side] $name]} { lappend failures "$name is missing from the $side side" }
    }
    dict lappend skipped $group $name
    continue
  }
  foreach side {flat model} {
    if {![dict exists [set $side] $name]} { lappend failures "$name is missing from the $side side" }
  }
  if {[llength $failures] && [string match "$name *" [lindex $failures end]]} continue
  lassign [dict get $flat $name] direction flat_setup flat_hold
  lassign [dict get $model $name] model_direction model_setup model_hold
  if {$direction ne $model_direction} {
    lappend failures "$name is an $direction of the flat design and an $model_direction of the model"
    continue
  }
  set columns [expr {$direction eq "input" ? {{input_setup} {input_hold}} : {{output_setup}}}]
  foreach column $columns flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    if {$column eq ""} continue
    if {($flat_value eq "untimed") != ($model_value eq "untimed")} {
      lappend failures "$name $column is timed on one side only (flat $flat_value, model $model_value)"
      continue
    }
    if {$flat_value eq "untimed"} continue
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %+.2f ps (flat %.2f, model %.2f)" $name $column $difference $flat_value $model_value]
    }
    foreach {key value} [list $column,flat $flat_value $column,model $model_value] {
      if {![dict exists $worst $group $key] || $value < [dict get $worst $group $key]} { dict set worst $group $key $value }
    }
    if {![dict exists $worst $group difference] || abs($difference) > abs([dict get $worst $group difference])} {
      dict set worst $group difference $difference
    }
  }
  set count [expr {[dict exists $worst $group ports] ? [dict get $worst $group ports] : 0}]
  dict set worst $group ports [incr count]
}

# TABLE
puts [format "check_models: %s corner, %s against %s, tolerance %.1f ps" $corner [file tail $::env(MODEL_LIB)] \
        [file tail $::env(MODEL_FLAT)] $tolerance]
dict for {clock figures} $reference {
  puts [format "  %s budgets count from the clock pin plus %.2f ps (early) and %.2f ps (late)" $clock {*}$figures]
}
puts [format "  %-6s %5s  %-24s %-24s %-24s %s" group ports "input setup flat/model" "input hold flat/model" "output setup flat/model" "worst port difference"]
foreach group $groups {
  if {![dict exists $worst $group ports]} {
    if {[dict exists $skipped $group]} {
      puts [format "  %-6s %5d  left out" $group 0]
    } else {
      lappend failures "port group $group is empty"
    }
    continue
  }
  set cells {}
  foreach column {input_setup input_hold output_setup} {
    if {[dict exists $worst $group $column,flat]} {
      lappend cells [format "%9.2f / %9.2f" [dict get $worst $group $column,flat] [dict get $worst $group $column,model]]
    } else {
      lappend cells "untimed"
    }
  }
  set difference "-"
  if {[dict exists $worst $group difference]} { set difference [format %+.2f [dict get $worst $group difference]] }
  puts [format "  %-6s %5d  %-24s %-24s %-24s %s" $group [dict get $worst $group ports] {*}$cells $difference]
}
dict for {name reason} $left_out {
  puts "  $name left out: $reason"
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "check_models: FAIL $corner, [llength $failures] findings"
  exit 1
}
puts "check_models: PASS $corner"
exit 0

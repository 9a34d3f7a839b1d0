# CLOCK DRIVER REPORT
# The Liberty models are timed at the slew that the specification's BUFx2
# driver gives at each clock pin, and their clock-to-output tables are
# indexed by output load only. This report shows how far that holds when the
# chip drives clk with another buffer: for each driver, the arrival of the
# latest of a few clk-launched outputs under flat timing of the final
# database and SPEF, and under the model in a one-instance wrapper. Both
# sides are nominal (no derates, and the model without its OCV), at one
# corner, with the SDC's 5 fF output load. It is a report, not a check: it
# prints figures and fails only when it cannot produce them.
#
# MODEL_SIDE=flat runs in openroad on the database and writes CLOCK_REPORT;
# MODEL_SIDE=model runs in sta, reads that file and prints the table.

set corner $::env(MODEL_CORNER)
set drivers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set outputs {corr_data[0] corr_valid ovf_valid prob_ready}

proc fail {message} {
  puts "clock_driver_report: FAIL $message"
  exit 1
}

# Arrival (ps) of the latest rise or fall at each output, for each driver on clk
proc arrivals {} {
  set found {}
  foreach driver $::drivers {
    set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
    foreach output $::outputs {
      set path [lindex [find_timing_paths -to [get_ports $output] -path_delay max] 0]
      if {$path eq ""} { fail "no path to $output" }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {![string is double -strict $arrival]} { fail "unparsed arrival '$arrival' at $output" }
      dict set found $driver $output [format %.2f $arrival]
    }
  }
  return $found
}

if {$::env(MODEL_SIDE) eq "flat"} {
  source scripts/model_wrapper.tcl
  read_flat_corner
  unset_timing_derate
  set out [open $::env(CLOCK_REPORT).tmp w]
  dict for {driver figures} [arrivals] {
    dict for {output arrival} $figures { puts $out "ARRIVAL $driver $output $arrival" }
  }
  close $out
  file rename -force $::env(CLOCK_REPORT).tmp $::env(CLOCK_REPORT)
  exit 0
}

set flat {}
if {![file exists $::env(CLOCK_REPORT)]} { fail "missing $::env(CLOCK_REPORT)" }
set channel [open $::env(CLOCK_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^ARRIVAL (\S+) (\S+) ([-0-9.]+)$} $line -> driver output arrival]} { fail "unparsed line: $line" }
  dict set flat $driver $output $arrival
}
close $channel

source scripts/model_wrapper.tcl
link_model_wrapper $::env(MODEL_WORK)/wrapper_clock_$corner.v
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay -clock clk 0 [get_ports $outputs]
set model [arrivals]

puts "clock_driver_report: $corner corner, [file tail $::env(MODEL_LIB)], nominal"
puts [format "  %-20s %-14s %10s %10s %10s" "driver on clk" output flat model model-flat]
foreach driver $drivers {
  foreach output $outputs {
    if {![dict exists $flat $driver $output]} { fail "no flat figure for $driver $output" }
    set f [dict get $flat $driver $output]
    set m [dict get $model $driver $output]
    puts [format "  %-20s %-14s %10.2f %10.2f %+10.2f" $driver $output $f $m [expr {$m - $f}]]
  }
}
exit 0

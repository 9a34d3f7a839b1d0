# Run as: openroad -exit -no_init -no_splash scripts/clock_report.tcl
# with CLOCK_ODB set, and CLOCK_SPEF, CLOCK_CORNER (SS or FF) if wanted.
set odb_file $::env(CLOCK_ODB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set port_limit_ps [expr {[info exists ::env(PORT_SPREAD_PS)] ? $::env(PORT_SPREAD_PS) : 30}]
set balance_limit_ps [expr {[info exists ::env(TREE_BALANCE_PS)] ? $::env(TREE_BALANCE_PS) : 30}]
set largest_leaf_net 64   ;# a clock net with more loads than this has no tree below it
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $odb_file]} {
  puts "clock_report: FAIL missing $odb_file"
  exit 2
}

# DESIGN AND LIBRARIES
read_db $odb_file
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "clock_report: FAIL missing $::env(CLOCK_SPEF)"
    exit 2
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  # Clock nets are estimated on M5, where the flow routes them, as the flow
  # itself does before routing.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The timing graph is built before any pin is queried: on the filled final
# database with its SPEF, the first arrival query otherwise crashed in
# sta::Graph::pinVertices.
report_worst_slack -max > /dev/null

# CLOCK NETWORKS
# Walk from each clock port through buffers, inverters and clock gates. Every
# other load is a sink, and the clock gates' own pins are left out.
proc walk_clock {port_name} {
  set sinks {}
  set buffers 0
  set largest 0
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pending [list [get_nets [$port_net getName]]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set largest [expr {max($largest, [llength $loads])}]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[string match ICG* $master]} {
        if {$pin_name eq "CLK"} {
          lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $buffers $largest]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set failures {}
set clock_of [dict create]
puts "clock_report: $odb_file, $corner corner, parasitics $parasitics"
puts [format "  %-8s %6s %7s %9s %9s %9s %8s %9s" clock sinks buffers "min ps" "mean ps" "max ps" "skew ps" "max load"]
foreach clock {clk axi_clk} {
  lassign [walk_clock $clock] sinks buffers largest
  set arrivals {}
  set latest ""
  foreach pin $sinks {
    set value [arrival $pin]
    lappend arrivals $value
    dict set clock_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [list $clock $value]
    if {$latest eq "" || $value > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $value]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL $clock reaches no register"
    exit 2
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set mean_of $clock $mean
  puts [format "  %-8s %6d %7d %9.1f %9.1f %9.1f %8.1f %9d" $clock [llength $sinks] $buffers $low $mean $high \
          [expr {$high - $low}] $largest]
  lappend latest_pins [format "  latest %s sink: %s at %.1f ps" $clock {*}$latest]
  if {$buffers == 0 || $largest > $largest_leaf_net} {
    lappend failures "$clock has no clock tree ($buffers buffers, a net with $largest loads)"
  }
}

puts [join $latest_pins "\n"]

# TREE BALANCE
set offset [expr {[dict get $mean_of axi_clk] - [dict get $mean_of clk]}]
puts [format "  axi_clk mean insertion minus clk mean insertion: %.1f ps (limit %g)" $offset $balance_limit_ps]
if {abs($offset) > $balance_limit_ps} {
  lappend failures [format "axi_clk tree is %.1f ps from the clk tree" $offset]
}

# PORT REGISTERS
# The registers that a port reaches, or that reach a port, through logic
# alone. Their arrivals are compared with the mean of their own clock.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach port [get_ports -quiet $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  foreach {direction pending} [list forward $forward backward $backward] {
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $direction,[$net getId]]} {
        continue
      }
      dict set seen $direction,[$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          set wanted [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$wanted && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_groups {
  prob   {prob_valid prob_data[*] prob_ready}
  ovf    {ovf_valid ovf_data[*] ovf_ready}
  corr   {corr_valid corr_data[*] corr_ready}
  s_axi  {s_axi_*}
  scan   {scan_in[*] scan_out[*]}
}
puts [format "  %-8s %-8s %9s %12s  %s" ports clock registers "offset ps" "furthest register"]
foreach {group patterns} $port_groups {
  set registers [dict create]
  foreach name [port_registers $patterns] {
    if {[dict exists $clock_of $name]} {
      dict set registers $name [dict get $clock_of $name]
    }
  }
  if {[dict size $registers] == 0} {
    lappend failures "no registers found on the $group ports"
    continue
  }
  set clocks {}
  set worst 0.0
  set worst_name ""
  dict for {name entry} $registers {
    lassign $entry clock value
    lappend clocks $clock
    set offset [expr {$value - [dict get $mean_of $clock]}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "  %-8s %-8s %9d %+12.1f  %s" $group [join [lsort -unique $clocks] ,] [dict size $registers] \
          $worst $worst_name]
  if {abs($worst) > $port_limit_ps} {
    lappend failures [format "%s port register %s is %+.1f ps from its clock's mean arrival" $group $worst_name $worst]
  }
}

# VERDICT
foreach failure $failures {
  puts "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS (port registers within $port_limit_ps ps, trees within $balance_limit_ps ps)"

set_thread_count $::env(PNR_THREADS)
source flow/notch.tcl

set design $::env(DESIGN)
set build $::env(PNR_DIR)
set corners $::env(ROUTE_CORNERS)

# LIBRARIES
# Every Vt flavor is read at each corner. The SRAM macros have only a
# typical view, so the same file serves both corners and the SDC derates it.
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lef $::env(PNR_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    set variable ROUTE_[string toupper $corner]_LIBS
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {odb} {
  read_libraries
  read_db $odb
}

# PARASITICS AND CONSTRAINTS
proc load_rc {} {
  source flow/layer_rc.tcl
  # The platform's clock wire (51 ohm/um) is far above M5, where the trunks run.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
}

proc load_constraints {{built 1}} {
  set ::clock_tree_built $built
  read_sdc $::env(PNR_SDC)
  if {$built} { set_propagated_clock [all_clocks] }
}

proc set_repair_cells {} {
  set_dont_use $::env(ROUTE_DONT_USE)
  # Hold repair needs the HB delay cells that the platform bars with *xp*.
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

# SUPPLIES
# The rules of the power grid stage are added again only when the database
# holds none.
proc connect_supplies {} {
  set rules {}
  catch {set rules [[ord::get_db_block] getGlobalConnects]}
  if {![llength $rules]} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  }
  global_connect
}

# REPORTS
proc report_corners {stage} {
  puts "STAGE $stage"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    # The totals come first: worst_slack_scene crashed on the second scene
    # when it was the first query of that scene.
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "CORNER %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
            $corner $setup $tns $hold $hold_tns]
  }
  report_design_area
}

proc report_vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "VT %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# SLVT ON CRITICAL PATHS
# repair_timing stops at an endpoint where no single move helps: in the ECO
# trial on r11 it ended at -29.1 ps on a clock-gate enable, with 5 of 81
# endpoints left, and the paths of fourteen levels of RVT and LVT logic. This
# pass gives every logic cell on a path with less than the margin (ps) its
# SLVT twin, which has the same footprint and pins, so nothing moves. Clock
# cells, registers and tie cells keep their Vt, and so do clock gates unless
# the path ends at their enable. It stops when
# no path is under the margin, nothing is left to swap, or the SLVT share
# would pass SLVT_LIMIT less two points.
# Masters that a swap must never give, such as cells that a kit update bans
set swap_excluded {}

proc swap_critical_to_slvt {margin rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr total
      if {$vt eq "SL"} { incr slvt }
    }
  }
  set ceiling [expr {int(($::env(SLVT_LIMIT) - 2) / 100.0 * $total)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} break
    set candidates {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        # By the STA object: findInst misses names with escaped brackets.
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq ""} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
        # A clock gate whose enable ends the path gets its SLVT twin too: the
        # enable's setup falls from about 75 ps (R) to 45 ps at SS. In r15
        # corr_ready reached the gates of u_assembly.g_entry[1] to [3], which
        # are clocked about 200 ps ahead of the port registers, and the
        # routed path missed by 17 ps with every logic cell on it in SLVT.
        if {[string match {ICG*} $name] && [get_full_name $pin] eq "[get_full_name $cell]/ENA"} {
          dict set candidates [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
          continue
        }
        if {[$master isSequential] || [string match {ICG*} $name] || [string match {TIE*} $name]} continue
        set output_net NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
        }
        if {$output_net eq "NULL" || [$output_net getSigType] eq "CLOCK"} continue
        dict set candidates [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
      }
    }
    set changed 0
    dict for {name entry} $candidates {
      if {$slvt >= $ceiling} break
      lassign $entry inst target
      set twin [$db findMaster $target]
      if {$twin eq "NULL" || $target in $::swap_excluded} continue
      $inst swapMaster $twin
      incr changed
      incr slvt
    }
    incr swapped $changed
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "SLVT SWAP round %d: %d paths under %s ps, %d cells swapped, worst setup %.1f ps, SLVT %d of %d" \
      $round [llength $ends] $margin $changed $worst $slvt $total]
    if {$changed == 0 || $slvt >= $ceiling} break
  }
  return $swapped
}

# POST-ROUTE SWAPS
proc masters {block} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Pins over the max slew limit at any corner, parsed from the checker's
# report. A line that reads as a violation but does not parse stops the
# stage.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      error "unparsed slew report line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The driver of each net with a pin over the limit gets its SLVT twin, where
# it is a logic cell or a register (not a clock gate, tie or clock cell).
# Registers are included because the flow never resizes a scan flop (SDF* is
# dont_use), so its output net can only be buffered before routing: in r14
# the output of u_gather.pair_leader[32] read 0.378 ns at SS after the
# second route.
proc swap_slew_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set pins [slew_violator_pins]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
    if {[string match {ICG*} [$master getName]] || [string match {TIE*} [$master getName]]} continue
    if {[[$driver getNet] getSigType] eq "CLOCK"} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || "${base}_ASAP7_75t_SL" in $::swap_excluded} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "SLEW SWAP %d pins over the limit, %d drivers swapped, %d pins over after" \
          [llength $pins] $swapped [llength [slew_violator_pins]]]
}

# Clock buffers that drive a register or macro clock pin (CLK, clk) over the
# limit (ps) at any corner get
# their SLVT twin, which drives the same wires with a sharper edge. The limit
# is set on the whole design for the report, so this runs after every other
# slew check of the session.
proc swap_clock_slew_drivers {limit} {
  set db [ord::get_db]
  set_max_transition [sta::time_sta_ui [expr {$limit * 1e-12}]] [current_design]
  set drivers {}
  set pins 0
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK" || [[$iterm getMTerm] getName] ni {CLK clk}} continue
    incr pins
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  set swapped 0
  dict for {name inst} $drivers {
    if {![regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set target ${base}_ASAP7_75t_SL
    set twin [$db findMaster $target]
    if {$twin eq "NULL" || $target in $::swap_excluded} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "CLOCK SLEW SWAP %d clock pins over %s ps, %d drivers, %d swapped" \
          $pins $limit [dict size $drivers] $swapped]
}

# Port registers within MARGIN (ps) of the port skew limit take their leaf
# buffer one Vt slower (early registers) or faster (late ones), which keeps
# every wire. A leaf is changed only when its other port registers have
# 10 ps of room the other way, and an SLVT leaf that a slew swap gave is
# never slowed. In r16 the second route left corr_data[74] 30.3 ps early
# at SS against a limit of 30 ps.
# Each swap is timed before the next and taken back when a clock pin that
# the leaf drives passes SWAP_CLOCK_SLEW, when the worst port register gets
# worse, or when the axi_clk tree's mean moves from the clk tree's past
# TREE_BALANCE_LIMIT less the margin. Without these guards, run r17 slowed
# 22 leaves at once: its clock-pin slew read 64.4 ps at TT (limit 60) and
# the trees' means 35.0 ps apart at SS (limit 30).
proc tune_port_leaves {margin} {
  set db [ord::get_db]
  set edge [expr {$::env(PORT_SKEW_LIMIT) - $margin}]
  set tree_edge [expr {$::env(TREE_BALANCE_LIMIT) - $margin}]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  # A Vt swap changes no connection, so the port registers are found once.
  set offsets [port_register_offsets $all]
  set registers {}
  dict for {pin entry} $offsets { dict set registers [get_full_name [$pin instance]] 1 }
  set tree [tree_offset $all]
  set worst [worst_port_offset $offsets]
  set counts [port_counts $offsets $edge]
  puts [format "PORT LEAVES before: worst port register %+.1f ps, %d past %s ps, %d past %s ps, axi_clk tree %+.1f ps from clk" \
          $worst [lindex $counts 0] $::env(PORT_SKEW_LIMIT) [lindex $counts 1] $edge $tree]
  set leaves {}
  dict for {pin entry} $offsets {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] [lindex $entry 1]
  }
  # The leaves with the furthest registers go first.
  set order {}
  dict for {name values} $leaves {
    lappend order [list $name [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]]
  }
  set swapped 0
  set refused {slew 0 port 0 tree 0}
  foreach item [lsort -real -decreasing -index 1 $order] {
    set name [lindex $item 0]
    set values [dict get $leaves $name]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} continue
    set target ""
    if {$low < -$edge && $high < $edge - 10} {
      set target [dict get {R "" L R SL ""} $vt]
    } elseif {$high > $edge && $low > -$edge + 10} {
      set target [dict get {R L L SL SL ""} $vt]
    }
    if {$target eq ""} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$target]
    if {$twin eq "NULL" || "${base}_ASAP7_75t_$target" in $::swap_excluded} continue
    $inst swapMaster $twin
    set reason ""
    if {[leaf_clock_slew $inst] > $::env(SWAP_CLOCK_SLEW)} {
      set reason slew
    } else {
      set trial [::clock_arrival::latencies [::clock_arrival::macros]]
      set new_offsets [port_register_offsets $trial $registers]
      set new_worst [worst_port_offset $new_offsets]
      set new_counts [port_counts $new_offsets $edge]
      set new_tree [tree_offset $trial]
      # A swap is kept when fewer port registers stand past the limit, or
      # as many and fewer past the margin, or as many of both and the worst
      # is no worse. A swap moves the clock's mean too, so in r19, where 20
      # registers on many leaves stood 30.0 to 30.6 ps early, requiring the
      # worst alone never to get worse refused 53 swaps and left all 20.
      if {![counts_better $new_counts $counts $new_worst $worst]} {
        set reason port
      } elseif {abs($new_tree) > $tree_edge && abs($new_tree) > abs($tree)} {
        set reason tree
      }
    }
    if {$reason ne ""} {
      $inst swapMaster $master
      dict incr refused $reason
      continue
    }
    set worst $new_worst
    set counts $new_counts
    set tree $new_tree
    incr swapped
  }
  puts [format "PORT LEAVES SWAPPED %d, refused for clock-pin slew %d, port registers %d, tree balance %d" \
          $swapped [dict get $refused slew] [dict get $refused port] [dict get $refused tree]]
  puts [format "PORT LEAVES after: worst port register %+.1f ps, %d past %s ps, %d past %s ps, axi_clk tree %+.1f ps from clk" \
          $worst [lindex $counts 0] $::env(PORT_SKEW_LIMIT) [lindex $counts 1] $edge $tree]
  report_port_registers
}

# The tree stage balances the axi_clk tree to the clk tree on estimated
# wires, with whole delay buffers at its root (flow/cts.tcl), and routing
# moves the trees apart again: in r16 and r17 axi_clk was 7.8 ps late at SS
# after the tree stage, and 21.6 and 35.3 ps late after the second route
# (limit 30). While the offset is over TREE_BALANCE_LIMIT less the margin
# at any corner, the delay buffers at the axi_clk root take one Vt step
# towards the clk tree, one buffer at a time. Every axi_clk register moves
# alike, so no path inside the clock changes, and paths between the clocks
# have a whole core cycle.
proc balance_axi_tree {margin} {
  set db [ord::get_db]
  set edge [expr {$::env(TREE_BALANCE_LIMIT) - $margin}]
  set tree [tree_offset [::clock_arrival::latencies [::clock_arrival::macros]]]
  puts [format "AXI TREE before: %+.1f ps from clk" $tree]
  set swapped 0
  # By name: the handles' own order follows memory addresses, and r19 and a
  # repeat of its swap stage on the same database swapped different buffers.
  set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match axi_clk_delay_* [$inst getName]]} continue
    $inst getName
  }]]
  set buffers [lmap name $names {[ord::get_db_block] findInst $name}]
  foreach inst $buffers {
    if {abs($tree) <= $edge} break
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} continue
    if {$tree > 0} {
      set target [dict get {R L L SL SL ""} $vt]
    } else {
      set target [dict get {R "" L R SL L} $vt]
    }
    if {$target eq ""} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$target]
    if {$twin eq "NULL" || "${base}_ASAP7_75t_$target" in $::swap_excluded} continue
    $inst swapMaster $twin
    incr swapped
    set tree [tree_offset [::clock_arrival::latencies [::clock_arrival::macros]]]
  }
  puts [format "AXI TREE after: %+.1f ps from clk, %d of %d root buffers swapped" $tree $swapped [llength $buffers]]
}

# The largest slew (ps) at the register and macro clock pins that a clock
# buffer drives, over the session's corners.
proc leaf_clock_slew {inst} {
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  if {$net eq "NULL"} { return $worst }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The axi_clk tree's mean arrival less the clk tree's (ps), the largest over
# the corners, from ::clock_arrival::latencies.
proc tree_offset {all} {
  set worst 0.0
  foreach corner $::corners {
    set means {}
    foreach clock {clk axi_clk} {
      set values {}
      dict for {pin corners} [dict get $all $clock] { lappend values [dict get $corners $corner] }
      dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set offset [expr {([dict get $means axi_clk] - [dict get $means clk]) * 1e12}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# Port registers past PORT_SKEW_LIMIT and past EDGE (ps).
proc port_counts {offsets edge} {
  set over_limit 0
  set over_edge 0
  dict for {pin entry} $offsets {
    set offset [expr {abs([lindex $entry 1])}]
    if {$offset > $::env(PORT_SKEW_LIMIT)} { incr over_limit }
    if {$offset > $edge} { incr over_edge }
  }
  return [list $over_limit $over_edge]
}

proc counts_better {new old new_worst worst} {
  lassign $new new_limit new_edge
  lassign $old old_limit old_edge
  if {$new_limit != $old_limit} { return [expr {$new_limit < $old_limit}] }
  if {$new_edge != $old_edge} { return [expr {$new_edge < $old_edge}] }
  return [expr {abs($new_worst) <= abs($worst)}]
}

proc worst_port_offset {offsets} {
  set worst 0.0
  dict for {pin entry} $offsets {
    set offset [lindex $entry 1]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# A faster cell can break hold on a short path through it: swaps on paths
# that end under zero hold slack, or under the slack they had before when
# that was negative, are taken back.
proc revert_hold_swaps {before hold_before} {
  set db [ord::get_db]
  set floor [expr {min(0.0, $hold_before)}]
  set reverted 0
  foreach path [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$floor * 1e-12}]] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq [dict get $before $name]} continue
      $inst swapMaster [$db findMaster [dict get $before $name]]
      incr reverted
    }
  }
  puts "HOLD REVERTED $reverted"
  return $reverted
}

proc elapsed {start} {
  puts [format "RUNTIME %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# PORT REGISTERS
# Offsets in ps of every register on a budgeted port path from its clock's
# mean arrival, the largest over the corners: {pin {clock offset}}.
proc port_register_offsets {{all ""} {registers ""}} {
  if {$registers eq ""} {
    foreach port [get_ports $::env(PORT_PATTERNS)] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
      }
      foreach cell $cells {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  set offsets {}
  if {$all eq ""} { set all [::clock_arrival::latencies [::clock_arrival::macros]] }
  dict for {clock pins} $all {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    dict for {pin corners} $pins {
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      set worst 0.0
      dict for {corner time} $corners {
        set offset [expr {($time - [dict get $means $corner]) * 1e12}]
        if {abs($offset) > abs($worst)} { set worst $offset }
      }
      dict set offsets $pin [list $clock $worst]
    }
  }
  return $offsets
}

proc report_port_registers {} {
  set offsets [port_register_offsets]
  set outside 0
  set worst 0.0
  dict for {pin entry} $offsets {
    lassign $entry clock offset
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > $::env(PORT_SKEW_LIMIT)} {
      incr outside
      puts [format "PORT REGISTER %s %s %+.1f ps" $clock [get_full_name $pin] $offset]
    }
  }
  puts [format "PORT REGISTERS %d, %d outside %s ps, worst %+.1f ps" \
          [dict size $offsets] $outside $::env(PORT_SKEW_LIMIT) $worst]
  return $outside
}

proc clock_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc is_clock_buffer {iterm} {
  return [expr {$iterm ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

# A buffer that lifting leaves with no load is removed with its net: the
# detailed router stopped on such an output (DRT-0222, pin not visited by
# any guide) in the ECO stage of run r12.
proc remove_unloaded_buffers {drivers} {
  set removed 0
  foreach driver [lsort -unique $drivers] {
    set inst [[ord::get_db_block] findInst $driver]
    if {$inst eq "NULL"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    [$inst findITerm A] disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Registers and macros under a clock gate, through clock buffers.
proc gate_sinks {inst} {
  set count 0
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_clock_buffer_inst [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        incr count
      }
    }
  }
  return $count
}

proc is_clock_buffer_inst {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock gates whose port registers arrive late on average are moved one
# level up the tree, past the buffer that drives their clock pin, while
# that brings the registers' mean nearer the clock's mean, that is while
# the mean offset is more than half the buffer's delay. In run r12 the tree
# builder put two delay buffers ahead of the gate of u_assembly.g_entry[1],
# and its 92 registers arrived 48 to 57 ps after the clock's mean. A gate
# moves only where port registers are at least half of what it clocks, so
# that one scan chain's first flop does not move a whole gated branch.
proc lift_port_gates {} {
  set block [ord::get_db_block]
  set lifted 0
  set drivers {}
  for {set round 0} {$round < 3} {incr round} {
    set gates {}
    dict for {pin entry} [port_register_offsets] {
      set iterm [sta::sta_to_db_pin $pin]
      for {set level 0} {$level < 8} {incr level} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
          dict lappend gates [[$driver getInst] getName] [lindex $entry 1]
          break
        }
        if {![string match BUF* $master]} break
        set iterm [[$driver getInst] findITerm A]
      }
    }
    set moved 0
    dict for {name offsets} $gates {
      set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
      if {2 * [llength $offsets] < [gate_sinks [$block findInst $name]]} continue
      set clock_pin [[$block findInst $name] findITerm CLK]
      set driver [[$clock_pin getNet] getFirstOutput]
      if {![is_clock_buffer $driver]} continue
      set input [[$driver getInst] findITerm A]
      set delay [expr {[clock_pin_arrival $driver] - [clock_pin_arrival $input]}]
      if {$mean <= $delay / 2.0} continue
      $clock_pin disconnect
      $clock_pin connect [$input getNet]
      lappend drivers [[$driver getInst] getName]
      puts [format "PORT GATE %s past %s: %d port registers %+.1f ps on average, buffer %.1f ps" \
              $name [[$driver getInst] getName] [llength $offsets] $mean $delay]
      incr moved
    }
    if {!$moved} break
    incr lifted $moved
    estimate_parasitics -placement
  }
  puts "PORT GATES LIFTED $lifted, buffers removed [remove_unloaded_buffers $drivers]"
}

# Clock gates of late port registers are lifted first (lift_port_gates).
# Late registers are then moved one level up the tree, from their leaf
# buffer to the net that drives it, where a buffer drives that net too: a
# register lifted onto a clock gate's output (ICGx1) in the ECO stage of
# run r12 arrived 178 ps late. Then early registers get a buffer on their
# clock pin, up to three rounds, until they are within the target, which
# leaves room below the limit for routing.
proc balance_port_registers {} {
  lift_port_gates
  set lifted 0
  set drivers {}
  dict for {pin entry} [port_register_offsets] {
    if {[lindex $entry 1] <= $::env(PORT_SKEW_TARGET)} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {![is_clock_buffer $driver]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || ![is_clock_buffer [$parent getFirstOutput]]} continue
    $iterm disconnect
    $iterm connect $parent
    lappend drivers [[$driver getInst] getName]
    incr lifted
  }
  set removed [remove_unloaded_buffers $drivers]
  estimate_parasitics -placement
  puts "PORT REGISTERS LIFTED $lifted, buffers removed $removed"

  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set early {}
    dict for {pin entry} [port_register_offsets] {
      if {[lindex $entry 1] < -$::env(PORT_SKEW_TARGET)} { lappend early $pin }
    }
    if {![llength $early]} break
    foreach pin $early {
      insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -load_pins $pin \
        -buffer_name port_skew_$added -net_name port_skew_net_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts "PORT SKEW BUFFERS $added"
  report_port_registers
}

# INCREMENTAL REPAIR
# Each net's pins as instance, pin, footprint, place and orientation. The
# Vt flavors of a cell share one layout, so a Vt swap changes no wire.
proc pin_places {block} {
  set places {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
                       [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $terms]
  }
  return $places
}

proc footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# Signal nets that join two or more pins and have no wire.
proc unrouted_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  return $open
}

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [footprint $inst] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Repair on the extracted parasitics of a routed database. Slew and setup
# repair buffer with ordinary buffers, and the HB delay cells serve hold
# repair alone: in r17 the ECO buffered a long input wire with HB1xp67
# cells, and the path read -6.5 ps of hold at FF once routed. Buffers on slow
# nets can take hold below zero on short paths through them, so hold is read
# again after the other repairs, with the margin.
proc repair_routed {slew_margin cap_margin setup_margin hold_margin {excluded {}}} {
  set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  set_repair_cells
  if {[llength $excluded]} { set_dont_use $excluded }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Cells that kept their footprint are locked, so only new and resized cells
# move. Returns the nets whose pins changed, which alone are routed again.
proc legalize_repair {block cells_before pins_before} {
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [footprint $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set statuses $name PLACED
    $inst setPlacementStatus LOCKED
  }
  clear_notch
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  connect_supplies
  check_placement
  set changed {}
  dict for {name places} [pin_places $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
    lappend changed $name
  }
  return $changed
}

# The incremental router (global_route -start_incremental, called before
# repair) learns of a net from the database's callbacks, so each changed net
# has one pin disconnected and connected again, and its wires are then
# removed. A net left without wire is routed again from a full global route
# of the block, and one still open after that stops the stage.
proc route_changed_nets {block changed report_prefix threads} {
  set rerouted 0
  foreach name $changed {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file ${report_prefix}congestion.rpt -allow_congestion
  set_thread_count $threads
  detailed_route -output_drc ${report_prefix}drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
  set open [unrouted_nets $block]
  puts "NETS OPEN AFTER ROUTING [llength $open]"
  if {[llength $open]} {
    puts "NETS OPEN: [join [lrange $open 0 19] { }]"
    global_route -congestion_report_file ${report_prefix}congestion_full.rpt -allow_congestion
    detailed_route -output_drc ${report_prefix}drc_full.rpt \
      -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
    set open [unrouted_nets $block]
    puts "NETS OPEN AFTER FULL ROUTING [llength $open]"
    if {[llength $open]} { error "[llength $open] nets have no wire: [join [lrange $open 0 19] { }]" }
  }
  check_antennas -report_file ${report_prefix}antennas.rpt
  return $rerouted
}

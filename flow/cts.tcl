source flow/route_setup.tcl
set start [clock seconds]

read_stage $build/6_dpl.odb
load_rc
load_constraints 0
set_repair_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own that arrives about
# 150 ps ahead of the flops. Their clock pins are taken off the net here and
# hung on a register leaf after the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins taken off: [dict size $sram_clocks]"

# CLOCK TREE
# The tree carries no non-default rule here, because repair_timing on a tree
# with one stops with ODB-0445. The trunks get theirs after repair.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# SRAM LEAVES
# Each SRAM clock pin joins the net, among those below its old net that
# clock flops directly, whose driver is nearest to the pin. The search
# passes tree and delay buffers and stops at clock gates.
proc register_leaves {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[string match *DF* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

# A leaf takes one SRAM at most: in runs r16 and r17 banks 4 and 5 shared
# clknet_leaf_189_clk_regs, whose BUFx12 then drove two clock pins of 25 fF
# besides its registers, and u_gather.served_step_1[39] on it read 60.1 and
# 64.4 ps of clock-pin slew at TT against the 60 ps limit.
set sram_leaves {}
foreach {name old_net} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [register_leaves $old_net] {
    if {[dict exists $sram_leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free register leaf for the clock pin of $name" }
  $pin connect $best
  dict set sram_leaves [$best getName] $name
  puts [format "SRAM %s on %s, %.1f um from its driver" $name [$best getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CLOCK INPUT BUFFER
# The tree builder places its root buffer at the middle of the tree, which
# left 110 um of routed net and 19.95 fF behind the clk pin. A Liberty model
# gives its pin only that capacitance, lumped, so the chip's driver into it
# and the ramp that the model carries from the pin to the root differed from
# the driver into the routed net by about 6.6 ps of clock arrival at the slow
# corner, and the model's clock arcs, which are timed at one slew at the pin,
# did not follow the slew of the chip's clock. A buffer at the pin leaves one
# buffer input and a few um of wire behind it and drives the rest of the net,
# whose loads all get its delay. axi_clk has its balance buffers there
# already (below). With CLK_INPUT_BUFFER empty, no buffer is inserted
# (flow/route.mk).
proc beside_pin {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yMin] / double($micron) + 3.0}]]
}
if {$::env(CLK_INPUT_BUFFER) ne ""} {
  set clk_port [$block findBTerm clk]
  insert_buffer -net [[$clk_port getNet] getName] -buffer_cell $::env(CLK_INPUT_BUFFER) \
    -location [beside_pin $clk_port] -buffer_name clk_input_buffer -net_name clk_input_net
  puts "CLOCK INPUT BUFFER $::env(CLK_INPUT_BUFFER) at [beside_pin $clk_port]"
} else {
  puts "CLOCK INPUT BUFFER none"
}

# AXI CLOCK BALANCE
# The axi_clk tree is small and arrives ahead of the core tree, while paths
# between the two clocks have only 1 ns. Buffers at its root bring its mean
# arrival at the slow corner within half a buffer of the core tree.
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set axi_port [$block findBTerm axi_clk]
set axi_root [$axi_port getNet]
set axi_location [beside_pin $axi_port]
for {set count 0} {$count < 12} {incr count} {
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts [format "AXI CLOCK %.1f ps ahead of the core clock" $lag]
  if {$lag < $::env(AXI_BALANCE_STEP) / 2.0} break
  insert_buffer -net [$axi_root getName] -buffer_cell $::env(AXI_BALANCE_BUFFER) -location $axi_location \
    -buffer_name axi_clk_delay_$count -net_name axi_clk_delay_net_$count
  estimate_parasitics -placement
}

connect_supplies

# CLOCK CHECKS
foreach corner $corners {
  puts [format "MEAN ARRIVAL %s clk %.1f axi_clk %.1f ps" $corner \
          [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin times} $pins {
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      puts "SRAM CLOCK [get_full_name $pin] $times"
    }
  }
}
report_clock_skew
elapsed $start
write_db $build/7_1_tree.odb

source flow/pnr_setup.tcl

read_stage $build/5_gpl.odb
load_timing
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
estimate_parasitics -placement
report_stage stitched

# INPUT BUFFERS AT THEIR PINS
# Global placement pulls each input port's buffer towards the registers that
# it feeds, so the port's own net, which only the driving cell of the SDC
# drives and no repair can buffer, runs the whole way. In run r17 the
# buffers of s_axi_wdata[21] and [22] stood 167 um of wire from their pins
# and read 0.358 ns at SS against the 0.32 ns limit; 40 other input buffers
# stood over 100 um away. Each buffer that is an input port's only load is
# put at its pin, inside the core, and the net that it drives, now the long
# one, is the flow's to repair. The notch is cleared before legalization.
proc place_input_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set distance 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "INPUT BUFFERS AT PINS %d, moved %.0f um in all" $moved [ord::dbu_to_microns [expr {round($distance)}]]]
}
place_input_buffers
clear_notch
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Scan enable and the long port nets get their buffer trees here.
repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# LEGALIZATION
clear_notch
detailed_placement

# A second setup pass on the legal placement, whose wires are closer to the
# routed ones, then legalize what it changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap,buffer,vt_swap"
clear_notch
detailed_placement
check_placement -verbose

# SUPPLIES
# Buffers from repair join no supply until the grid's connection rules, kept
# in the database, are applied again.
global_connect

estimate_parasitics -placement
report_stage detail_place
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
# Mirroring follows in a process of its own (flow/mirror.tcl).
write_db $build/6_dpl_unmirrored.odb

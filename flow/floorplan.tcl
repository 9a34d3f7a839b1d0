source flow/pnr_setup.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
load_timing

# OUTLINE
# The die is the square bounding box. The north-east quarter (the notch) is
# taken out below by cutting rows and blocking placement, routing and power.
set side $::env(DIE_SIDE)
set corner $::env(NOTCH_CORNER)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc dbu {value} { return [ord::microns_to_dbu $value] }
proc um {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width 0.054
set row_height 0.27

# ROW CUTS
# Remove the row sites under a box, keeping the pieces on either side.
proc cut_rows_under {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $y0 || [um [$box yMin]] >= $y1} continue
    if {[um [$box xMax]] <= $x0 || [um [$box xMin]] >= $x1} continue
    set row_x0 [um [$box xMin]]
    set row_x1 [um [$box xMax]]
    set row_y [$box yMin]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {int(floor(($x0 - $row_x0) / $::site_width + 1e-6))}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site [dbu $row_x0] $row_y $orient HORIZONTAL \
        $west_sites [dbu $::site_width]
    }
    set east_start [expr {$row_x0 + ceil(($x1 - $row_x0) / $::site_width - 1e-6) * $::site_width}]
    set east_sites [expr {int(floor(($row_x1 - $east_start) / $::site_width + 1e-6))}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site [dbu $east_start] $row_y $orient HORIZONTAL \
        $east_sites [dbu $::site_width]
    }
  }
}

# The rows that reach the notch end one margin short of its west edge.
set inner_edge [expr {$corner - $margin}]
cut_rows_under $inner_edge $inner_edge $side $side

# NOTCH KEEP-OUT
set notch [list [dbu $corner] [dbu $corner] [dbu $side] [dbu $side]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

# MACROS
# A macro origin sits on the site and row grid, and its M4 pins must also
# land on M4 tracks. Rows (0.27 um) and M4 tracks (0.048 um) meet every
# 2.16 um, so the origin is searched row by row from the wanted position,
# toward the core (step -1 moves down, +1 up).
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [um [$m4 getPitch]]
set m4_offset 0.012

proc pin_offset {inst orient} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set center [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {$orient in {MX R180}} {
      return [expr {[um [[$inst getMaster] getHeight]] - $center}]
    }
    return $center
  }
}

proc place_bank {inst x y orient step} {
  set column [expr {round(floor(($x - $::core_x0) / $::site_width + 1e-6))}]
  set row [expr {round(floor(($y - $::core_y0) / $::row_height + 1e-6))}]
  if {$step > 0} {
    set row [expr {round(ceil(($y - $::core_y0) / $::row_height - 1e-6))}]
  }
  set offset [pin_offset $inst $orient]
  for {set tries 0} {$tries < 16} {incr tries} {
    set origin_y [expr {$::core_y0 + $row * $::row_height}]
    set track [expr {($origin_y + $offset - $::m4_offset) / $::m4_pitch}]
    if {abs($track - round($track)) < 1e-3} break
    incr row $step
  }
  set origin_x [expr {$::core_x0 + $column * $::site_width}]
  $inst setOrient $orient
  $inst setLocation [dbu $origin_x] [dbu $origin_y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $origin_x $origin_y]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

set banks [macros_of fakeram_256x64]
set queues [macros_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $queues] != 1} {
  error "expected eight weight banks and one queue macro, found [llength $banks] and [llength $queues]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel $::env(BANK_CHANNEL)
set pair_width [expr {2 * $bank_width + $channel}]

# North edge of the west leg: a pair at each end, pin sides (left in R0)
# facing the channel between the two banks of a pair.
set north_y [expr {$core_y1 - $bank_height}]
set west_pair_x $core_x0
set east_pair_x [expr {$inner_edge - $pair_width}]
place_bank [lindex $banks 0] $west_pair_x $north_y MY -1
place_bank [lindex $banks 1] [expr {$west_pair_x + $bank_width + $channel}] $north_y R0 -1
place_bank [lindex $banks 2] $east_pair_x $north_y MY -1
place_bank [lindex $banks 3] [expr {$east_pair_x + $bank_width + $channel}] $north_y R0 -1

# East edge of the south leg: the upper pair against the notch, the lower
# pair mirrored top to bottom against the south edge, both channels opening
# into the gap between the pairs.
set east_x [expr {$core_x1 - $pair_width}]
set upper_y [expr {$inner_edge - $bank_height}]
place_bank [lindex $banks 4] $east_x $upper_y MY -1
place_bank [lindex $banks 5] [expr {$east_x + $bank_width + $channel}] $upper_y R0 -1
place_bank [lindex $banks 6] $east_x $core_y0 R180 1
place_bank [lindex $banks 7] [expr {$east_x + $bank_width + $channel}] $core_y0 MX 1

# Queue: west leg, upper half, pins facing east toward the predecoder, with
# a column at the west edge for the input registers.
set queue [lindex $queues 0]
set queue_height [um [[$queue getMaster] getHeight]]
set queue_y [expr {$north_y - $::env(QUEUE_DROP) - $queue_height}]
place_bank $queue [expr {$core_x0 + $::env(QUEUE_COLUMN)}] $queue_y MY -1

# MACRO KEEP-OUTS
# A hard blockage of one halo around each macro, clipped to the core.
set halo $::env(MACRO_HALO)
foreach inst [concat $banks $queues] {
  set box [$inst getBBox]
  set x0 [expr {max([um [$box xMin]] - $halo, $core_x0)}]
  set y0 [expr {max([um [$box yMin]] - $halo, $core_y0)}]
  set x1 [expr {min([um [$box xMax]] + $halo, $core_x1)}]
  set y1 [expr {min([um [$box yMax]] + $halo, $core_y1)}]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# The strip between the two north pairs is too narrow for tapped rows.
set strip_x0 [expr {[um [[[lindex $banks 1] getBBox] xMax]] + $halo}]
set strip_x1 [expr {[um [[[lindex $banks 2] getBBox] xMin]] - $halo}]
if {$strip_x1 - $strip_x0 < 14.0} {
  set strip_y0 [expr {[um [[[lindex $banks 1] getBBox] yMin]] - $halo}]
  odb::dbBlockage_create $block [dbu $strip_x0] [dbu $strip_y0] [dbu $strip_x1] [dbu $core_y1]
  cut_rows_under $strip_x0 $strip_y0 $strip_x1 $core_y1
}

# TIE CELLS
# Synthesis gives one tie cell of each kind to the whole block. In r11 the
# one TIELOx1 drove 191 pins (SRAM write-data inputs of every bank and the
# queue, constant register inputs) across the block, and sign-off read a
# 6.02 ns slew on its net. Each tie pin gets its own tie cell here, which
# global placement then puts beside its load.
foreach {cell port} [concat $::env(TIE_LOW) $::env(TIE_HIGH)] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  if {$lib_cell eq ""} { error "no tie cell $cell" }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout $library/$cell/$port
}
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { dict incr ties $master }
}
puts "tie cells after repair_tie_fanout: $ties"

# PINS
source flow/place_pins.tcl

# TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $build/2_floorplan.odb

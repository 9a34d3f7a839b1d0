# PORT SLACKS
# Each port's worst setup and hold slack in ps, from the paths that start
# (inputs) or end (outputs) at it. A port that no constrained path reaches,
# such as an input that nothing reads or one held by case analysis, is
# untimed. It works in openroad and in sta.

proc port_path_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "unparsed $side slack '$slack' at [get_full_name $port]"
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return untimed }
  return [format %.2f $worst]
}

# Rows of name, direction, setup slack and hold slack, clock ports left out
proc port_slack_table {clocks} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  set rows {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clocks || $direction ni {input output}} continue
    lappend rows [list $name $direction [port_path_slack $port $direction max] [port_path_slack $port $direction min]]
  }
  return $rows
}

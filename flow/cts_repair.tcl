source flow/route_setup.tcl
set start [clock seconds]

read_stage $build/7_1_tree.odb
load_rc
estimate_parasitics -placement
load_constraints
set_repair_cells
report_corners tree

# PORT REGISTERS
# Port budgets count from the mean arrival, so a register on a port path
# that is clocked early gets a buffer in front of its clock pin.
balance_port_registers

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -skip_last_gasp
report_corners setup
# Hold repair must not trade setup for hold. With -allow_setup_violations
# it put 120 ps HB4 cells on the Q nets of setup-critical gather registers.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_corners hold
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp

# LEGALIZATION
clear_notch
detailed_placement
connect_supplies
check_placement

estimate_parasitics -placement
report_corners cts
report_vt_mix
report_port_registers
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
elapsed $start
# Mirroring follows in a process of its own (flow/mirror.tcl).
write_db $build/7_2_unmirrored.odb

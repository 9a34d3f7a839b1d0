# Detailed routing of the global-route database (9_drt.odb).
source flow/route_setup.tcl
set start [clock seconds]

set_thread_count $::env(ROUTE_THREADS)
read_stage $build/8_grt.odb

# DETAILED ROUTE
# A marker report after every round from the second on (9_drc.rpt-N.rpt;
# the router writes none after round 0), so that a run stopped between
# rounds still shows where its markers lie.
detailed_route -output_drc $build/reports/9_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/9_antennas.rpt
elapsed $start
write_db $build/9_drt.odb

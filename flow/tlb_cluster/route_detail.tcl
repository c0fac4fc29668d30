# Cluster top detailed routing

set root $::env(PROJECT_ROOT)
set build $::env(CLUSTER_BUILD)
source $root/flow/load.tcl
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $::env(NUM_CORES)
set reports $build/reports

# route only a global route without overflow whose setup is nearly met
set summary [open $reports/5_1_grt_summary.txt]
set figures [read $summary]
close $summary
if {![regexp -line {^overflow (\d+)$} $figures -> overflow] || $overflow != 0} {
  error "global route left overflow or no summary: $figures"
}
foreach {line corner wns} [regexp -all -inline -line {^setup_wns_ps (\S+) (\S+)$} $figures] {
  if {$wns < $route_wns_floor} {
    error "setup at $corner is $wns ps after global routing, below the $route_wns_floor ps allowed before detailed routing"
  }
}

# route on the layers that global routing set in the database
# The router stops after its iteration 3, four passes, however many markers are left. On 8 threads the grid with
# M5 straps took 51, 73, 43 and 36 minutes for them and left 491 markers, so an open-ended run does not fit a
# working session. The markers that remain are counted in the report and by sign-off's drc. Each pass writes its
# markers, so that their places can be read while the route runs.
set route_passes 3
read_db $build/5_1_grt.odb
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes \
  -verbose 1

# check antennas
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $build/5_2_route.odb

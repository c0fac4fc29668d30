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
# The router stops after its iteration 12, or before once no marker is left. In the build of commit 353ed09 on 12
# threads, the first four passes took 57 minutes and left 12,730, 2,512, 2,241 and 100 markers, the last pass 6
# minutes, and the 100 markers stood in sign-off's routing, drc and lvs. Later passes work only where markers are
# left. Each pass writes its markers, so that their places can be read while the route runs.
set route_passes 12
read_db $build/5_1_grt.odb
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes \
  -verbose 1

# check antennas
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $build/5_2_route.odb

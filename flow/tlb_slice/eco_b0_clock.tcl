# Slice B0 clock net reroute, second session: detailed route of the chosen clock nets on their new guides
#
# eco_b0_clock_guides.tcl chose the clock nets with a load over the target and routed them globally on M5 and M6.
# This session takes their wires off, reads their guides and routes them in detail; every other net keeps its wires.
# No cell is added, moved or resized.

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl
source flow/tlb_cluster/eco_procs.tcl
set_thread_count $::env(SLICE_B0_THREADS)

set b0_build $::env(SLICE_B0_BUILD)
set in_stage $b0_build/$::env(SLICE_B0_CLOCK_IN)
set out_stage $b0_build/$::env(SLICE_B0_CLOCK_OUT)
set reports $b0_build/reports
file mkdir $reports
set start_time [clock seconds]
set summary {}

load_stage $in_stage.odb {}
set block [ord::get_db_block]
source flow/tlb_slice/clock_guides.tcl
set chosen [read_clock_names $b0_build/eco_b0_clock.nets]

if {[llength $chosen]} {
  set guides [read_clock_guides $block $b0_build/eco_b0_clock.guide $chosen]
  lappend summary "$guides guides read for [llength $chosen] nets"
  # The fill goes out for the route, as in the B0 ECO, and comes back after it.
  remove_fillers
  set drc_report $reports/eco_b0_clock_drc.rpt
  set route_start [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  lappend summary "detailed route: [expr {[clock seconds] - $route_start}] s"
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  lappend summary "markers after the detailed route: $markers"
  puts [join $summary \n]
  if {$markers > 0} {
    write_db $b0_build/eco_b0_clock_markers.odb
    error "detailed route left $markers markers (database kept as eco_b0_clock_markers.odb, report $drc_report)"
  }
  foreach name $chosen {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "$name has no wire after the detailed route"
    }
  }
} else {
  lappend summary "no clock net chosen: the database is written unchanged"
}

# fill every free site again
if {[llength $chosen]} {
  set fillers {}
  foreach name $filler_masters {
    foreach vt {R L SL} {
      lappend fillers ${name}_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
}

# write the database, DEF and netlist, taps and fill left out of the netlist
global_connect
save_stage $out_stage.odb
write_def $out_stage.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_stage.v
lappend summary "runtime [expr {[clock seconds] - $start_time}] s"
set file [open $reports/eco_b0_clock_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

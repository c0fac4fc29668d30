# Cluster top functional ECO
# The layout's base is built from the RTL of the commit that flow/cluster.mk names. This stage brings its netlist
# to the RTL of the tree, and sign-off proves the result against the synthesis of that RTL (1_synth_eco.v).

set start_time [clock seconds]

# stop on a missing input
foreach file [list $::env(CLUSTER_BUILD)/5_6_vt.odb $::env(CLUSTER_BUILD)/5_5_slew.spef \
    $::env(SLICE_VIEWS)/tlb_slice_ss.lib $::env(SLICE_VIEWS)/tlb_slice_ff.lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

# The threshold stage changes no wire, so the parasitics of 5_5_slew still describe its database.
set corners {ss ff}
set input 5_6_vt
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics 5_5_slew
set reports $build/reports
file mkdir $reports
set stage 5_7_func
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] route_repair.tcl]
report_figures before

# note the start
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set origins [cell_origins]
set pins_before [net_pins]

# open an incremental route on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
est::set_parasitics_src placement

# Return an instance or net of the database by name, or stop.
proc find_object {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "the database has no [string tolower $kind] $name"
  }
  return $object
}

# Add a placed cell at a point, in the module of the instance beside it.
proc add_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# clear each walk's stale mark at its allocation
# Walk queue, RTL of the tree: stale <= (stale | (issued & covered & {WALKS{inval_taken}})) & ~allocate. The base
# sets the mark from the entry's previous walk when the allocation meets an invalidation. Each stale flop keeps its
# next-state logic, and its D pin now takes that value AND NOT allocate[i]: an inverter on the old D net and a
# NOR2 with the entry's allocation, taken from its clock gate's enable, which the RTL drives with allocate[i].
set walks 16
set inverter INVx1_ASAP7_75t_SL
set gate NOR2x1_ASAP7_75t_SL
set new {}
for {set entry 0} {$entry < $walks} {incr entry} {
  set flop [find_object Inst [format {u_walk_queue/stale\[%d\]$_SDFF_PN0_} $entry]]
  set clock_gate [find_object Inst [format {u_walk_queue/g_entry\[%d\].u_entry_gate/u_icg} $entry]]
  set next_state [[$flop findITerm D] getNet]
  set allocate [[$clock_gate findITerm ENA] getNet]
  if {$next_state eq "NULL" || $allocate eq "NULL"} {
    error "stale flop $entry or its clock gate has an unconnected pin"
  }
  set point [$flop getLocation]
  set inverted [odb::dbNet_create $block u_walk_queue/stale_clear_inverted_$entry]
  set masked [odb::dbNet_create $block u_walk_queue/stale_clear_next_$entry]
  set inverter_inst [add_cell $inverter u_walk_queue/stale_clear_inverter_$entry $point]
  set gate_inst [add_cell $gate u_walk_queue/stale_clear_gate_$entry $point]
  [$inverter_inst findITerm A] connect $next_state
  [$inverter_inst findITerm Y] connect $inverted
  [$gate_inst findITerm A] connect $inverted
  [$gate_inst findITerm B] connect $allocate
  [$gate_inst findITerm Y] connect $masked
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $masked
  lappend new $inverter_inst $gate_inst
  note "stale flop $entry: D from [$next_state getName] through $inverter and $gate with [$allocate getName]"
}
global_connect
legalize_only $new
report_figures patched

# report the new paths
set outputs [lmap inst $new {get_pins [$inst getName]/Y}]
report_checks -path_delay max -through $outputs -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap input_pins} > $reports/${stage}_paths.rpt
report_checks -path_delay min -through $outputs -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap input_pins} >> $reports/${stage}_paths.rpt
foreach {type corner} {max ss min ff} {
  set path [lindex [find_timing_paths -path_delay $type -through $outputs -scenes $corner] 0]
  note [format "worst %s slack through the new cells at %s: %.1f ps" $type [string toupper $corner] \
    [get_property $path slack]]
}

# count the changes
set moved {}
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the ECO removed $name"
  }
  if {[$inst getOrigin] ne $origin} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "legalization moved [llength $moved] start cells: [lrange $moved 0 9]"
}
set file [open $reports/${stage}_changes.txt w]
foreach inst $new {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
close $file
note "cells: [llength $new] added, 0 resized, 0 moved, 0 removed"

# take the wires off the changed nets, close the incremental global route and route again
note "[destroy_changed_wires $pins_before $origins $new] nets rerouted"
set route_start [clock seconds]
global_route -end_incremental -resistance_aware -congestion_report_file $reports/${stage}_congestion.rpt
note "incremental global route: [expr {[clock seconds] - $route_start}] s"
write_db $build/${stage}_unrouted.odb
if {[info exists ::env(CLUSTER_STOP_BEFORE_ROUTE)] && $::env(CLUSTER_STOP_BEFORE_ROUTE)} {
  write_summary
  puts "Saved $build/${stage}_unrouted.odb, stopped before the detailed route"
  exit
}
route_and_repair

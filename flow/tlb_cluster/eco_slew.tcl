# Cluster top transition ECO on the routed ECO database

set start_time [clock seconds]

# stop on a missing input
foreach file [list $::env(CLUSTER_BUILD)/5_4_eco.odb $::env(CLUSTER_BUILD)/5_4_eco.spef \
    $::env(SLICE_VIEWS)/tlb_slice_ss.lib $::env(SLICE_VIEWS)/tlb_slice_ff.lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

set corners {ss ff}
set input 5_4_eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics 5_4_eco
set reports $build/reports
file mkdir $reports
set stage 5_5_slew
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]
report_figures before
set origins [cell_origins]
set pins_before [net_pins]

# list the data nets with a pin over the limit at SS
# The first ECO repairs on the placement estimate of its new nets. On the build of the flow of commit b0e5f70
# seven pins stood over 120 ps once they were routed, up to 148 ps, on nets of 66 to 87 um that the route had
# kept on the lower layers. Each such net is split here at its middle, with the routed figures in hand. A net is
# taken from 110 ps, to leave room for the second route.
set split_limit 110
count_slews $split_limit 1000 split
set file [open $reports/${stage}_slew_split.txt]
set violators [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [read $file]]
close $file
set nets {}
foreach {line pin_name} $violators {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "slew report names $pin_name, which is neither a pin nor a port"
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "no database net for [get_full_name $net] at $pin_name"
  }
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "Clock net [$db_net getName] at $pin_name is left to the tree"
    continue
  }
  dict set nets [$db_net getName] [list $db_net $net]
}
note "[llength [dict keys $nets]] nets with a pin over $split_limit ps at SS, from [expr {[llength $violators] / 2}] pins"

# Return the centre of an instance pin or a port, in database units.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# open an incremental route on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# split each net at the middle between its driver and its loads
set buffer_cell BUFx6f_ASAP7_75t_L
set units [$block getDbUnitsPerMicron]
set new {}
dict for {name objects} $nets {
  lassign $objects db_net net
  set driver {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [pin_centre $iterm]
    } else {
      lappend loads [pin_centre $iterm]
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver [pin_centre $bterm]
    } else {
      lappend loads [pin_centre $bterm]
    }
  }
  if {[llength $driver] != 1 || ![llength $loads]} {
    error "net $name has [llength $driver] drivers and [llength $loads] loads"
  }
  lassign [split_location $driver $loads $units] x y
  set before [llength [$block getInsts]]
  insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] -buffer_name eco_slew \
    -net_name eco_slew_net
  if {[llength [$block getInsts]] != $before + 1} {
    error "no buffer inserted on net $name"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $origins [$inst getName]]} {
    lappend new $inst
  }
}
note [format "cells: %d inserted (%s), %.2f%% of %d instances" [llength $new] $buffer_cell \
  [expr {100.0 * [llength $new] / [dict size $origins]}] [dict size $origins]]
report_figures split

# legalize the new buffers and route their nets
legalize_only $new
note "[destroy_changed_wires $pins_before $origins $new] nets rerouted"
write_summary
global_route -end_incremental -resistance_aware -congestion_report_file $reports/${stage}_congestion.rpt
route_again

# Cluster top B0 transition pass on the routed ECO

set start_time [clock seconds]
source [file join [file dirname [info script]] eco_b0_procs.tcl]

# stop on a missing input
check_inputs [list $::env(CLUSTER_BUILD)/eco_b0.odb $::env(CLUSTER_BUILD)/eco_b0.spef \
  $::env(CLUSTER_BUILD)/reports/eco_b0_changes.txt $::env(SLICE_VIEWS)/tlb_slice_ss.lib \
  $::env(SLICE_VIEWS)/tlb_slice_ff.lib $::env(PROJECT_ROOT)/constraints/tlb_cluster_b0.func.sdc]

set corners {ss ff}
set input eco_b0
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics eco_b0
set reports $build/reports
set stage eco_b0_slew
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]

# apply the B0 hold uncertainty on top of the A0 constraints, as the ECO does
apply_b0_hold_uncertainty

# transitions above which a net is mended
# The ECO repaired to 85 ps on the placement estimate of its new wires, and each full route moves the transitions of
# nets both ways: on the B0 top of commit a905790 the second pass's estimate left no pin over 90 ps and its route 59
# on 18 nets, up to 118 ps. So the drivers of nets over swap_limit are swapped to SLVT, worst net first, as long as
# the change allowance lasts less a reserve for the third pass, and the nets still over split_limit are split.
set swap_limit 82
set split_limit 87
set change_reserve 30

# Return the nets with a data pin over a transition limit, as database nets by name.
proc nets_over {limit} {
  set nets {}
  dict for {name slew} [data_pins_over $limit] {
    set net [net_of $name]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "no database net at $name"
    }
    set key [$db_net getName]
    if {![dict exists $nets $key] || [lindex [dict get $nets $key] 2] < $slew} {
      dict set nets $key [list $db_net $net $slew]
    }
  }
  return $nets
}

# report the figures of the routed ECO
b0_figures before

# read the ECO's changes, which count against the same allowance
read_b0_changes $reports/eco_b0_changes.txt
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set origins [cell_origins]
set pins_before [net_pins]

# list the data nets with a pin over the swap limit at SS, worst first
set nets [nets_over $swap_limit]
set order [lsort -real -decreasing -stride 2 -index {1 2} $nets]
note "[dict size $nets] data nets with a pin over $swap_limit ps at SS"

# swap each such net's driver to SLVT while the allowance lasts
# The flavors of a cell share their footprint, pins and metal, so the net keeps its wires. Flops and clock gates
# belong to the frozen clock tree and keep their masters. A driver that the ECO changed already costs no more.
set changed_before 0
dict for {name line} $changes {
  if {[regexp {^(added|resized|clock) } $line]} {
    incr changed_before
  }
}
set swap_room [expr {$change_allowance - $changed_before - $change_reserve}]
set swapped 0
set swap_cost 0
set swaps_left_out 0
foreach {name objects} $order {
  set db_net [lindex $objects 0]
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG)} $master_name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> prefix]} {
      continue
    }
    set cost [expr {[dict exists $changes [$inst getName]] ? 0 : 1}]
    if {$swap_cost + $cost > $swap_room && [lindex $objects 2] <= $split_limit} {
      incr swaps_left_out
      continue
    }
    set master [[ord::get_db] findMaster ${prefix}SL]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "cannot swap [$inst getName] to ${prefix}SL"
    }
    incr swapped
    incr swap_cost $cost
  }
}
note "$swapped drivers swapped to SLVT ($swap_cost new changes, $swap_room allowed before the splits), \
  $swaps_left_out under $split_limit ps left out for the allowance"

# Return the centre of an instance pin or a port, in database units.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split the nets still over the limit
# A net with at most split_group loads takes one buffer at the middle between its driver and its loads. A larger net
# takes one buffer under each group of at most split_group loads, its loads taken in order along the longer side of
# their box: on the B0 top of commit a905790 one buffer at the middle of a 53-load net in u_bank_arbiter5 left 31 of
# its pins over 90 ps.
set left [nets_over $split_limit]
set buffer_cell BUFx6f_ASAP7_75t_L
set split_group 12
set units [$block getDbUnitsPerMicron]
if {[dict size $left]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  est::set_parasitics_src placement
}
set split_buffers 0
set splits_left_out 0
dict for {name objects} $left {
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
  set cost [expr {[llength $loads] <= $split_group ? 1 : int(ceil([llength $loads] / double($split_group)))}]
  if {$changed_before + $swap_cost + $split_buffers + $cost > $change_allowance - $change_reserve / 3} {
    note "net $name left unsplit: $cost more cells would pass the allowance"
    incr splits_left_out
    continue
  }
  set before [llength [$block getInsts]]
  if {[llength $loads] <= $split_group} {
    lassign [split_location $driver $loads $units] x y
    insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
      -buffer_name eco_b0_split -net_name eco_b0_split_net
    set added 1
  } else {
    # the instance pins among the loads, in order along the longer side of their box; a port stays on the net
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        error "no location for load [get_full_name $pin] of net $name"
      }
      lappend sinks [list $x $y $pin]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($split_group)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set added 0
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set group [lrange $sinks $first [expr {$first + $size - 1}]]
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 0]}]
        set sy [expr {$sy + [lindex $sink 1]}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap sink $group {lindex $sink 2}] \
        -location [list [expr {$sx / $n / $units}] [expr {$sy / $n / $units}]] \
        -buffer_name eco_b0_split -net_name eco_b0_split_net
      incr added
    }
    note "net $name: [llength $loads] loads split under $added buffers"
  }
  if {[llength [$block getInsts]] != $before + $added} {
    error "net $name: [expr {[llength [$block getInsts]] - $before}] buffers inserted, not $added"
  }
  incr split_buffers $added
}
note "[expr {[dict size $left] - $splits_left_out}] nets split with $split_buffers $buffer_cell, $splits_left_out left"

# mend hold with scan_en free, if the swaps took it under the margin
# Delay cells need a route, so they are added only when splits make one necessary.
set hold_worst [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]
if {$hold_worst < $eco_hold_margin && [dict size $left]} {
  unset_dont_use HB*_ASAP7*
  unset_case_analysis [get_ports scan_en]
  foreach clock {core_clk reg_clk} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
  }
  note "[mend_hold_endpoints $eco_hold_margin HB1xp67_ASAP7_75t_R] hold endpoints mended with HB1xp67_ASAP7_75t_R"
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use HB*_ASAP7*
} elseif {$hold_worst < $eco_hold_margin} {
  note [format "hold worst %.1f ps after the swaps, under the %d ps margin" $hold_worst $eco_hold_margin]
}
b0_figures mended

# count the changes of both passes against the A0 instances
set new {}
set swapped_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new $inst
    dict set changes $name "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [$inst getMaster]} {
    lappend swapped_insts $inst
    if {![dict exists $changes $name]} {
      dict set changes $name "resized $name [[dict get $masters $name] getName] [[$inst getMaster] getName]"
    } else {
      dict set changes $name [lreplace [dict get $changes $name] end end [[$inst getMaster] getName]]
    }
  }
}
set changed 0
dict for {name line} $changes {
  if {[regexp {^(added|resized|clock) } $line]} {
    incr changed
  }
}
note [format "cells: %d added and %d swapped here, %d of %d instances changed by both passes (%.2f%%, %d allowed)" \
  [llength $new] [llength $swapped_insts] $changed $instances [expr {100.0 * $changed / $instances}] $change_allowance]
if {$changed > $change_allowance} {
  write_summary
  error "the two passes change $changed cells, over the allowance of $change_allowance"
}

# legalize the new cells, list every change of both passes, and route again if a net was split
if {[llength $new]} {
  legalize_only $new
}
set moved_here 0
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getOrigin] ne $origin} {
    incr moved_here
    if {![dict exists $changes $name] || ![string match "added *" [dict get $changes $name]]} {
      dict set moved $name 1
    }
  }
}
note "$moved_here cells moved by legalization"
set file [open $reports/${stage}_changes.txt w]
foreach line [dict values $changes] {
  puts $file $line
}
foreach name [dict keys $moved] {
  puts $file "moved $name"
}
close $file
if {[dict size $left]} {
  note "[destroy_changed_wires $pins_before $origins $new] nets rerouted"
  global_route -end_incremental -resistance_aware -congestion_report_file $reports/${stage}_congestion.rpt

  # stop before the detailed route when asked, for a trial of the pass
  stop_before_route
  route_b0
} else {
  note "no net split, so the ECO's wires stand"
  note "runtime [expr {[clock seconds] - $start_time}] s"
  write_summary
  write_db $build/$stage.odb
  puts "Saved $build/$stage.odb"
}

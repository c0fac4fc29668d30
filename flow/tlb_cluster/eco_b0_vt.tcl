# Cluster top B0 threshold swap on the routed transition pass
# The second pass's route scatters the transitions of nets that it did not change, so a few data pins can come out
# over 90 ps again. The three flavors of a cell share their footprint, pins and metal (flow/vt_swap.tcl), so this
# stage swaps the drivers of those pins to SLVT on the extracted route, changes no wire, and routes nothing.

set start_time [clock seconds]
source [file join [file dirname [info script]] eco_b0_procs.tcl]

# stop on a missing input
check_inputs [list $::env(CLUSTER_BUILD)/eco_b0_slew.odb $::env(CLUSTER_BUILD)/eco_b0_slew.spef \
  $::env(CLUSTER_BUILD)/reports/eco_b0_slew_changes.txt $::env(SLICE_VIEWS)/tlb_slice_ss.lib \
  $::env(SLICE_VIEWS)/tlb_slice_ff.lib $::env(PROJECT_ROOT)/constraints/tlb_cluster_b0.func.sdc]

set corners {ss ff}
set input eco_b0_slew
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics eco_b0_slew
set reports $build/reports
set stage eco_b0_vt
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]
apply_b0_hold_uncertainty

# Swap from 1 ps under the limit, since sign-off extracts the same wires again.
set swap_limit [expr {$data_slew_limit - 1}]

b0_figures before
set hold_before [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]

# read the changes of both passes, which count against the same allowance
read_b0_changes $reports/eco_b0_slew_changes.txt

# Swap the driver of each data pin over the limit to SLVT, in up to three rounds, since a faster driver can raise
# the transition at its own input pins a little. Flops and clock gates belong to the frozen clock tree and keep
# their masters. A driver that is SLVT already, a slice or a port is left and reported.
set swapped {}
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [data_pins_over $swap_limit]
  if {![dict size $pins]} {
    break
  }
  set count 0
  dict for {name slew} $pins {
    set db_net [sta::sta_to_db_net [net_of $name]]
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG)} $master_name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> prefix]} {
        dict set left $name $master_name
        continue
      }
      set master [[ord::get_db] findMaster ${prefix}SL]
      if {$master eq "NULL"} {
        error "no SLVT master ${prefix}SL for $master_name"
      }
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      if {![$inst swapMaster $master]} {
        error "cannot swap [$inst getName] to ${prefix}SL"
      }
      incr count
    }
  }
  note "round $round: [dict size $pins] data pins over $swap_limit ps, $count drivers swapped to SLVT"
  if {!$count} {
    break
  }
}
dict for {name master_name} $left {
  note "pin $name is left: its driver $master_name has no faster flavor here"
}

# Undo the swaps on any hold path that they took under the margin or under the hold slack before the stage. The
# paths' cells are collected first, because a swap invalidates the timer's path objects.
set hold_floor [expr {min($eco_hold_margin, $hold_before)}]
set on_hold_paths {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_floor -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set on_hold_paths [get_full_name $cell] 1
      }
    }
  }
}
set undone 0
foreach name [dict keys $on_hold_paths] {
  if {[dict exists $swapped $name]} {
    lassign [dict get $swapped $name] inst old
    if {![$inst swapMaster $old]} {
      error "cannot swap $name back to [$old getName]"
    }
    dict unset swapped $name
    incr undone
  }
}
if {$undone} {
  note "$undone swaps undone on hold paths under [format %.1f $hold_floor] ps"
}
b0_figures swapped

# count the changes of all three passes against the A0 instances and list them
dict for {name pair} $swapped {
  lassign $pair inst old
  if {![dict exists $changes $name]} {
    dict set changes $name "resized $name [$old getName] [[$inst getMaster] getName]"
  } else {
    dict set changes $name [lreplace [dict get $changes $name] end end [[$inst getMaster] getName]]
  }
}
set changed 0
dict for {name line} $changes {
  if {[regexp {^(added|resized|clock) } $line]} {
    incr changed
  }
}
note [format "cells: %d swapped here, %d of %d instances changed by the three passes (%.2f%%, %d allowed)" \
  [dict size $swapped] $changed $instances [expr {100.0 * $changed / $instances}] $change_allowance]
if {$changed > $change_allowance} {
  write_summary
  error "the three passes change $changed cells, over the allowance of $change_allowance"
}
set file [open $reports/${stage}_changes.txt w]
foreach line [dict values $changes] {
  puts $file $line
}
foreach name [dict keys $moved] {
  puts $file "moved $name"
}
close $file

note "runtime [expr {[clock seconds] - $start_time}] s"
write_summary
write_db $build/$stage.odb
puts "Saved $build/$stage.odb"

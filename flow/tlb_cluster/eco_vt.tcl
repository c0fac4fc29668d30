# Cluster top threshold swap on the routed transition stage
# The three flavors of a cell share their footprint, pins and metal (flow/vt_swap.tcl), so a swap here changes no
# wire and the extracted parasitics of 5_5_slew still describe the result. No route follows.

set start_time [clock seconds]

# stop on a missing input
foreach file [list $::env(CLUSTER_BUILD)/5_5_slew.odb $::env(CLUSTER_BUILD)/5_5_slew.spef \
    $::env(SLICE_VIEWS)/tlb_slice_ss.lib $::env(SLICE_VIEWS)/tlb_slice_ff.lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

set corners {ss ff}
set input 5_5_slew
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $root/flow/vt_swap.tcl
set_propagated_clock [all_clocks]
read_stage_parasitics 5_5_slew
set reports $build/reports
file mkdir $reports
set stage 5_6_vt
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]
report_figures before
set masters [vt_swap_masters]

# Return the SLVT master of an instance's master, or an empty string when it has none or is SLVT already.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> prefix]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${prefix}SL]
  if {$master eq "NULL"} {
    error "no SLVT master ${prefix}SL for $name"
  }
  return $master
}

# Swap instances to SLVT and return the list of {instance old master} pairs swapped.
proc swap_to_slvt {insts} {
  set swapped {}
  foreach inst $insts {
    set master [slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    if {![$inst swapMaster $master]} {
      error "cannot swap [$inst getName] to [$master getName]"
    }
    lappend swapped [list $inst $old]
  }
  return $swapped
}

# Return the worst hold slack over both corners.
proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [worst_slack -min -scene $corner])}]
  }
  return $worst
}

# drivers of the pins left near the transition limit
# On the build of the flow of commit b0e5f70 the transition stage's second route left one pin at 123.3 ps
# (u_broadcast/place45903/A, a 61 um net from a BUFx3 in LVT), where the same driver in SLVT reads 113.7 ps on the
# same wires. Every driver of a data pin over 110 ps at SS is swapped to SLVT, which leaves room for the sign-off's
# extraction.
set slew_limit 110
count_slews $slew_limit 1000 swap
set file [open $reports/${stage}_slew_swap.txt]
set violators [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [read $file]]
close $file
set drivers {}
foreach {line pin_name} $violators {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "slew report names $pin_name, which is neither a pin nor a port"
  }
  set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "no database net at $pin_name"
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set swapped [swap_to_slvt [dict values $drivers]]
note "[expr {[llength $violators] / 2}] pins over $slew_limit ps at SS, [dict size $drivers] drivers,\
  [llength $swapped] swapped to SLVT"

# paths into the slices
# Flat timing across the slices read paths into them about 10 ps worse than the top reads them on the slices' views
# (build of the flow of commit b0e5f70: the grant into u_slice6 at -0.6 ps flat against +10.1 ps at the top). Part
# of it is the views' scalar input checks, which write_timing_model measures with an ideal input transition: the
# slice's miss_grant input loses 15.1 ps at 40 ps and 26.3 ps at 80 ps (routed slice built at commit 98b4bd5, SS,
# derated). The rest is not traced. So every top path into a slice pin is held at SS to 12 ps plus 0.4 ps for each
# ps of transition at that pin, by swapping the cells on its worst path to SLVT. A path's swaps are taken back when
# they bring hold under the floor at either corner.
set slice_margin_base 12
set slice_margin_per_ps 0.4
set hold_floor 10
set path_swaps 0
set paths_kept 0
set paths_undone 0
# Return the top paths into slice pins under their margin at SS, each as endpoint, margin, slack and cell names. The
# paths are read out at once, since a swap invalidates the timer's path objects.
proc slice_paths_under_margin {} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 60 -group_path_count 5000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    if {![regexp {^u_slice[0-7]/} $endpoint_name]} {
      continue
    }
    set needed [expr {$::slice_margin_base + $::slice_margin_per_ps * [get_property $endpoint slew_max]}]
    set slack [get_property $path slack]
    if {$slack >= $needed} {
      continue
    }
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set names [get_full_name $cell] 1
      }
    }
    lappend candidates [list $endpoint_name $needed $slack [dict keys $names]]
  }
  return $candidates
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0

  set candidates [slice_paths_under_margin]
  foreach candidate $candidates {
    lassign $candidate endpoint_name needed slack names
    if {[get_property [get_pins $endpoint_name] slack_max] >= $needed} {
      continue
    }
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    set hold_before [worst_hold]
    set done [swap_to_slvt $insts]
    if {![llength $done]} {
      continue
    }
    if {[worst_hold] < min($hold_floor, $hold_before)} {
      foreach pair $done {
        lassign $pair inst old
        $inst swapMaster $old
      }
      incr paths_undone
      continue
    }
    set swapped [concat $swapped $done]
    incr path_swaps [llength $done]
    incr paths_kept
    incr changed
  }
  note "slice input pass $pass: $changed paths swapped"
  if {!$changed} {
    break
  }
}
note "paths into the slices under their margin: $paths_kept swapped ($path_swaps cells), $paths_undone taken back\
  for hold"
foreach candidate [slice_paths_under_margin] {
  lassign $candidate endpoint_name needed slack
  note [format "still under its margin: %s at %.1f ps, margin %.1f ps" $endpoint_name $slack $needed]
}

# count the threshold flavors
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && ![string match TAPCELL* $name]} {
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}
note [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_figures after
vt_swap_write $masters $reports/${stage}_swaps.txt
note "runtime [expr {[clock seconds] - $start_time}] s"
write_summary
write_db $build/$stage.odb
puts "Saved $build/$stage.odb"

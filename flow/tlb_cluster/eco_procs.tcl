# Cluster top ECO procedures
# A stage sets stage, reports, corners and summary before it sources this file.

# Count the pins over a data and a clock transition limit at SS, with the report kept under the given tag.
proc count_slews {data_limit clock_limit tag} {
  set_max_transition $data_limit [current_design]
  set_max_transition $clock_limit -clock_path [all_clocks]
  set path $::reports/${::stage}_slew_$tag.txt
  report_check_types -max_slew -violators -scenes ss > $path
  set file [open $path]
  set count [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  return $count
}

# Print and keep the figures that the ECO is judged on.
proc report_figures {label} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $label [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  lappend lines [format "%s SS pins over 120 ps %d, over 90 ps %d, clock pins over 70 ps %d" $label \
    [count_slews 120 120 ${label}_120] [count_slews 90 90 ${label}_90] [count_slews 1000 70 ${label}_clock_70]]
  set_max_transition 120 [current_design]
  foreach line $lines {
    note $line
  }
}

# Print a line and keep it for the stage's summary.
proc note {line} {
  puts $line
  lappend ::summary $line
}

# Write the stage's summary.
proc write_summary {} {
  set file [open $::reports/${::stage}_summary.txt w]
  puts $file [join $::summary \n]
  close $file
}

# Return each signal net's pins, by net name.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Note every cell's origin, by name.
proc cell_origins {} {
  set origins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set origins [$inst getName] [$inst getOrigin]
  }
  return $origins
}

# Legalize the given cells alone, with every other placed cell locked.
proc legalize_only {insts} {
  set moving {}
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off a net, if it has any.
proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Take the wires off every net whose pins changed, or that reaches a moved cell or one of the given cells, and
# return the count. A threshold swap keeps the footprint and pins, so its cell's wires stand.
proc destroy_changed_wires {pins_before origins_before insts} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  set changed {}
  foreach inst $insts {
    dict set changed [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origins_before $name] && [dict get $origins_before $name] eq [$inst getOrigin] &&
        ![dict exists $changed $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach name [dict keys $rerouted] {
    destroy_wires [$block findNet $name]
  }
  return [dict size $rerouted]
}

# route the whole top again from the guides
# An incremental detailed route did not finish on the routed top. On the build of the flow of commit b0e5f70 it
# stopped twice with DRT-1231 on scan enable pins beside ECO cells, on nets that the ECO had not touched, and with
# those nets' wires taken off as well its third attempt stayed at 1,829 markers from pass 4 to pass 12: 504 of them
# clock nets against the rails on M1 and M2, 547 shorts on M6. The route stage's full route from the guides reached
# no marker in 7 passes, and so did this one on that build (58 minutes on 12 threads). So every signal wire is taken
# off, each net keeps its guides (those of the changed nets from the incremental global route), and the whole top
# is routed again as in the route stage. The database is saved only without markers.
proc route_again {} {
  set block [ord::get_db_block]
  set unguided 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
    if {[$net getWire] ne "NULL"} {
      destroy_wires $net
      incr destroyed
    }
  }
  if {$unguided} {
    error "$unguided nets with more than one pin have no global route guide"
  }
  note "$destroyed nets' wires taken off for the full detailed route"
  set drc_report $::reports/${::stage}_drc.rpt
  file delete {*}[glob -nocomplain $drc_report*]
  set route_start [clock seconds]
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 12 -verbose 1
  note "detailed route: [expr {[clock seconds] - $route_start}] s"

  # stop on markers
  if {![file exists $drc_report]} {
    error "detailed route wrote no marker report to $drc_report"
  }
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  note "markers after the detailed route: $markers"
  if {$markers > 0} {
    write_db $::build/${::stage}_markers.odb
    error "detailed route left $markers markers (database kept as ${::stage}_markers.odb, report $drc_report)"
  }

  # check and save
  check_antennas -report_file $::reports/${::stage}_antennas.rpt
  check_placement -verbose
  global_connect
  note "runtime [expr {[clock seconds] - $::start_time}] s"
  write_summary
  write_db $::build/$::stage.odb
  puts "Saved $::build/$::stage.odb"
}

# Return the point in microns halfway between a net's driver and the centre of its loads, each given as a list of
# x y pairs in database units.
proc split_location {driver loads units} {
  set load_x 0
  set load_y 0
  foreach point $loads {
    set load_x [expr {$load_x + [lindex $point 0]}]
    set load_y [expr {$load_y + [lindex $point 1]}]
  }
  lassign [lindex $driver 0] driver_x driver_y
  return [list [expr {($driver_x + $load_x / [llength $loads]) / 2.0 / $units}] \
    [expr {($driver_y + $load_y / [llength $loads]) / 2.0 / $units}]]
}

# Cluster top marker repair after a route from the guides

# Return the names of the nets that a detailed route's marker report names, and of the nets on the pins of cells
# within a margin of its markers.
proc marker_nets {report margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  set markers 0
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      incr markers
      set x_min [expr {int(($x1 - $margin) * $units)}]
      set y_min [expr {int(($y1 - $margin) * $units)}]
      set x_max [expr {int(($x2 + $margin) * $units)}]
      set y_max [expr {int(($y2 + $margin) * $units)}]
      foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $x_min || [$bbox xMin] > $x_max || [$bbox yMax] < $y_min || [$bbox yMin] > $y_max ||
            [[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
          }
        }
      }
    } elseif {[regexp {^\s*(srcs|bbox)} $line]} {
      error "unparsed line in [file tail $report]: $line"
    }
  }
  if {!$markers} {
    error "no marker box read from [file tail $report]"
  }
  return [dict keys $nets]
}

# Route the whole top again from the guides, as route_again does. If markers are left, take the wires off every net
# that they name or that reaches a cell within 1 um of them, and route those nets again among the standing wires,
# for up to three rounds. On the B0 top of the A0 top of commit 7f5ac2f the route from the guides stopped at 21
# markers in one 2 x 3 um spot of the walk queue, from pass 10 to pass 12.
proc route_and_repair {} {
  if {![catch {route_again} message]} {
    return
  }
  if {![regexp {^detailed route left ([0-9]+) markers} $message -> markers]} {
    error $message
  }
  set block [ord::get_db_block]
  set drc_report $::reports/${::stage}_drc.rpt
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    set names [marker_nets $drc_report 1.0]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\/ /} $name]]
      }
      if {$net eq "NULL"} {
        error "the marker report names net $name, which the database lacks"
      }
      destroy_wires $net
    }
    note "repair round $round: wires taken off [llength $names] nets around $markers markers"
    set round_report $::reports/${::stage}_repair${round}_drc.rpt
    file delete {*}[glob -nocomplain $round_report*]
    set route_start [clock seconds]
    detailed_route -output_drc $round_report -droute_end_iter 20 -verbose 1
    if {![file exists $round_report]} {
      error "detailed route wrote no marker report to $round_report"
    }
    set file [open $round_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    note "repair round $round: [expr {[clock seconds] - $route_start}] s, $markers markers"
    set drc_report $round_report
  }
  if {$markers > 0} {
    write_db $::build/${::stage}_markers.odb
    error "the repair left $markers markers (database kept as ${::stage}_markers.odb, report $drc_report)"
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

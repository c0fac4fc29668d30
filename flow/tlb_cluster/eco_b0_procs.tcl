# Cluster top B0 ECO procedures

# B0 limits
set data_slew_limit 90
set clock_slew_limit 70
set eco_hold_margin 4
set change_limit 0.03

# Stop on a missing or empty input.
proc check_inputs {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "ECO input $file is missing or empty"
    }
  }
}

# Set the B0 hold uncertainty on top of the A0 constraints. open.tcl reads the A0 constraints, which the B0 files
# source before they raise the hold uncertainty, so the value is taken from the functional B0 file.
proc apply_b0_hold_uncertainty {} {
  set file [open $::root/constraints/tlb_cluster_b0.func.sdc]
  set constraints [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $constraints -> uncertainty]} {
    error "no hold uncertainty for all clocks in constraints/tlb_cluster_b0.func.sdc"
  }
  set_clock_uncertainty -hold $uncertainty [all_clocks]
}

# Return the clock pins and ports over a transition limit at SS, as slews by name. OpenSTA's checker applies no
# -clock_path limit, so the clock pins are measured one by one.
proc clock_pins_over {limit} {
  set over {}
  set objects [lmap clock [all_clocks] {get_property $clock sources}]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend objects $pin
    }
  }
  foreach object [concat {*}$objects] {
    set slew [get_property $object slew_max]
    if {$slew > $limit} {
      dict set over [get_full_name $object] $slew
    }
  }
  return $over
}

# Return the data pins and ports over a transition limit at SS, as slews by name. Clock pins and the clocks'
# ports are left out.
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes ss -digits 2
  set log [sta::redirect_string_end]
  set_max_transition $::data_slew_limit [current_design]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set over {}
  foreach line [split $log \n] {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      error "unparsed line in the transition report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" ? ![dict exists $clock_ports $name] : ![sta::is_clock $pin]} {
      dict set over $name $slew
    }
  }
  return $over
}

# Return the STA net of a pin or port name. A port's net is found through a pin on it.
proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "the transition report names $name, which is neither a pin nor a port"
    }
    set iterm [lindex [[$bterm getNet] getITerms] 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [get_nets -of_objects $pin]
}

# Print and keep the figures that a stage is judged on, with the B0 hold uncertainty.
proc b0_figures {label} {
  foreach corner $::corners {
    note [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $label [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  set data [data_pins_over $::data_slew_limit]
  set nets {}
  foreach name [dict keys $data] {
    dict set nets [get_full_name [net_of $name]] 1
  }
  set clocks [clock_pins_over $::clock_slew_limit]
  set worst_data [expr {[dict size $data] ? [tcl::mathfunc::max {*}[dict values $data]] : 0}]
  set worst_clock [expr {[dict size $clocks] ? [tcl::mathfunc::max {*}[dict values $clocks]] : 0}]
  note [format "%s SS data pins over %d ps %d on %d nets (worst %.1f ps), clock pins over %d ps %d (worst %.1f ps)" \
    $label $::data_slew_limit [dict size $data] [dict size $nets] $worst_data $::clock_slew_limit \
    [dict size $clocks] $worst_clock]
}

# Mend each endpoint under the hold margin at either corner with a delay cell at its pin, and return the count.
# Given a setup floor, an endpoint whose setup slack at SS is under it is left, because the delay cell would take it.
proc mend_hold_endpoints {margin cell {setup_floor ""}} {
  set endpoints {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        note "Hold endpoint $name is a port and is left"
      } elseif {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
        note [format "Hold endpoint %s is left, its setup slack at %.1f ps" $name [get_property $pin slack_max]]
      } else {
        dict set endpoints $name $pin
      }
    }
  }
  dict for {name pin} $endpoints {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_b0_hold -net_name eco_b0_hold_net
  }
  return [dict size $endpoints]
}

# Save the database unrouted and end the session when CLUSTER_B0_STOP_BEFORE_ROUTE is set, for a trial of a stage.
proc stop_before_route {} {
  if {![info exists ::env(CLUSTER_B0_STOP_BEFORE_ROUTE)] || !$::env(CLUSTER_B0_STOP_BEFORE_ROUTE)} {
    return
  }
  note "runtime [expr {[clock seconds] - $::start_time}] s, stopped before the detailed route"
  write_summary
  write_db $::build/${::stage}_unrouted.odb
  puts "Saved $::build/${::stage}_unrouted.odb"
  exit
}

# Read the change list of an earlier B0 pass, which counts against the same allowance, into the caller's changes
# (added, resized and clock lines by instance) and moved (instances by name), and set its instances (the A0
# standard cells, without taps, fill, slices and the cells that the ECO added) and change_allowance.
proc read_b0_changes {path} {
  upvar changes changes moved moved instances instances change_allowance change_allowance
  set changes {}
  set moved {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(added|resized|clock|moved) (\S+)} $line -> kind name]} {
      error "unparsed line in [file tail $path]: $line"
    }
    if {$kind eq "moved"} {
      dict set moved $name 1
    } else {
      dict set changes $name $line
    }
  }
  close $file
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![$master isBlock]} {
      incr instances
    }
  }
  dict for {name line} $changes {
    if {[string match "added *" $line]} {
      incr instances -1
    }
  }
  set change_allowance [expr {int(floor($::change_limit * $instances))}]
}

# Route the whole top again from the guides, as route_again does, but through the router's whole iteration table.
# route_again stops the router after its iteration 12, where the A0 routes had ended clean. On the B0 top of the
# functional ECO's A0 top (flow of commit 7e5deaa) it left 15 markers in one spot of about 2 x 5 um in the walk
# queue's compare logic (16, 15 and 15 after iterations 10 to 12), the spot where the B0 top of the A0 top before
# stopped at 21, and a repair round around them (route_and_repair) ended at 15 again after 97 minutes. The
# router's own table goes on from iteration 13 with higher marker and shape costs, smaller boxes routed afresh and
# near-marker ripup, the means it has for such spots, and it stops as soon as no marker is left.
proc route_b0 {} {
  # route_again's own call to detailed_route, with its iteration limit raised to the end of the router's table
  rename ::detailed_route ::detailed_route_flow
  proc ::detailed_route {args} {
    set limit [lsearch -exact $args -droute_end_iter]
    if {$limit < 0} {
      error "route_again's detailed_route has no -droute_end_iter to raise"
    }
    lset args [expr {$limit + 1}] 64
    ::detailed_route_flow {*}$args
  }
  set failed [catch {route_again} message options]
  rename ::detailed_route {}
  rename ::detailed_route_flow ::detailed_route
  return -options $options $message
}

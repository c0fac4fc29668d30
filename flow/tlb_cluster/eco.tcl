# Cluster top transition and hold ECO on the routed database

set start_time [clock seconds]

# stop on a missing input
# The threshold swap changes no wire, so the routed stage's parasitics still describe 5_3_swap.
foreach file [list $::env(CLUSTER_BUILD)/5_3_swap.odb $::env(CLUSTER_BUILD)/5_2_route.spef \
    $::env(SLICE_VIEWS)/tlb_slice_ss.lib $::env(SLICE_VIEWS)/tlb_slice_ff.lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

set corners {ss ff}
set input 5_3_swap
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics 5_2_route
set reports $build/reports
file mkdir $reports

# Count the pins over a data and a clock transition limit at SS, with the report kept under the given tag.
proc count_slews {data_limit clock_limit tag} {
  set_max_transition $data_limit [current_design]
  set_max_transition $clock_limit -clock_path [all_clocks]
  set path $::reports/5_4_eco_slew_$tag.txt
  report_check_types -max_slew -violators -scenes ss > $path
  set file [open $path]
  set count [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  return $count
}

# Print and keep the figures that the ECO is judged on.
set summary {}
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
    puts $line
    lappend ::summary $line
  }
}
report_figures before

# note every cell's master and place
set masters {}
set origins {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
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
set pins_before [net_pins]

# Return the hold buffers on the worst path to each endpoint under a setup margin at SS.
proc hold_buffers_on_setup_paths {setup_margin} {
  set names {}
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(.*/)?hold[0-9]+/Y$} $name]} {
        dict set names [file dirname $name] 1
      }
    }
  }
  return [dict keys $names]
}

# take hold buffers off the failing setup paths
# This runs before the incremental route opens, whose merge of two nets' routes stopped with GRT-0703 on a buffer
# removed inside it. Hold repair before routing works to a 30 ps margin and puts its buffers wherever a short path
# meets a long one. On the routed top of the flow of commit 1bd2b19, two of them stood on the worst crossbar request
# (46 ps), whose hold kept far more than that. Each is removed while the hold slack through it, less its own delay,
# stays above the ECO's hold margin at both corners.
proc remove_setup_hold_buffers {setup_margin hold_margin} {
  set removed 0
  foreach name [hold_buffers_on_setup_paths $setup_margin] {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {$slack - $delay < $hold_margin} {
      puts [format "Hold buffer %s kept: hold slack %.1f ps, delay %.1f ps" $name $slack $delay]
      continue
    }
    puts [format "Hold buffer %s removed: hold slack %.1f ps, delay %.1f ps" $name $slack $delay]
    remove_buffers [get_cells $name]
    incr removed
  }
  return $removed
}

# The route after this stage lost 34 ps on the crossbar requests of the build of the flow of commit 1bd2b19 (+11.7
# ps on this stage's estimate, -22.1 ps extracted), so every path within 50 ps of failing is treated as failing.
set eco_hold_margin 8
set eco_setup_margin 50
set pins_kept [net_pins]
lappend summary "[remove_setup_hold_buffers $eco_setup_margin $eco_hold_margin] hold buffers taken off paths under\
  $eco_setup_margin ps of setup slack"
puts [lindex $summary end]
report_figures hold_buffers_removed


# open an incremental route on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# reconnect a load of each net that a removal merged, so that the incremental route takes it
dict for {name pins} [net_pins] {
  if {![dict exists $pins_kept $name] || [dict get $pins_kept $name] ne $pins} {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
}

# repair transitions on the extracted wires
# Design repair leaves clock nets alone, so the tree keeps its topology. The nets that repair makes have no
# parasitics until the route is extracted, so the figures printed after each repair are optimistic for them. Data
# pins are repaired to 110 ps, below the specification's 120 ps. Repaired to the B0 stepping's 90 ps, the build of
# the flow of commit 1bd2b19 took 1,111 buffers on 847 nets, many of them crossbar requests, whose new wires read
# too well here. Its routed database had 1,602 data pins over 90 ps (2.2% of its instances), within the B0 ECO's
# 3%, so the B0 ECO repairs those.
set_repair_targets
set_max_transition 110 [current_design]
keep_weak_buffers_out
repair_design
report_figures design_repair

# size the crossbar for setup
# Only threshold swaps and sizing are allowed, so that no path gets a new topology. A threshold swap is tried
# first, because it keeps the cell's footprint and wires.
set setup_before [worst_slack -max -scene ss]
set tns_before [total_negative_slack -max -scene ss]
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup -skip_last_gasp
lappend summary [format "setup sizing at SS: WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" $setup_before \
  [worst_slack -max -scene ss] $tns_before [total_negative_slack -max -scene ss]]
puts [lindex $summary end]

# Mend each endpoint left under the hold margin at either corner with a delay cell at its pin, and return the count.
proc mend_hold_endpoints {margin cell} {
  set endpoints {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        puts "Hold endpoint [get_full_name $pin] is a port and is left"
        continue
      }
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $endpoints {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold_delay -net_name eco_hold_net
  }
  puts "[dict size $endpoints] hold endpoints mended with $cell"
  return [dict size $endpoints]
}

# repair hold at both corners with scan_en free
# The B0 stepping adds 5 ps to the hold uncertainty, so every endpoint is given at least that, and 3 ps more for
# the difference between the repair's estimate of the new nets and their extraction. The delay cells are freed
# for this repair, and so are the weak buffers.
set hold_cell HB1xp67_ASAP7_75t_R
unset_dont_use HB*_ASAP7*
let_weak_buffers_in
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports test_mode]
foreach clock {core_clk reg_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
mend_hold_endpoints $eco_hold_margin $hold_cell

# repair the resets' release in shift
# As at the global route, the shift mode's case and reset budgets are set for this repair alone.
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
mend_hold_endpoints $eco_hold_margin $hold_cell
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_figures repaired

# count new and resized cells
# A threshold swap keeps the footprint and pins, so its cell stays in place and its wires stand.
set new {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend new $inst
  } elseif {[dict get $masters $name] ne $master} {
    set footprint_before [regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters $name] {}]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] eq $footprint_before} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
}
set removed [expr {[dict size $masters] + [llength $new] - [llength [$block getInsts]]}]
set changed_share [expr {100.0 * ([llength $new] + [llength $resized] + [llength $swapped]) / [dict size $masters]}]
lappend summary [format "cells: %d inserted, %d resized, %d threshold swaps, %d removed, %.2f%% of %d instances" \
  [llength $new] [llength $resized] [llength $swapped] $removed $changed_share [dict size $masters]]
puts [lindex $summary end]

# legalize only new and resized cells
set moving {}
foreach inst [concat $new $resized] {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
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

# Take the wires off a net, if it has any.
proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# take the wires off every net whose pins changed or moved
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origins $name] && [dict get $origins $name] eq [$inst getOrigin] && ![dict exists $moving $name]} {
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
lappend summary "[dict size $rerouted] nets rerouted"
puts [lindex $summary end]

set file [open $reports/5_4_eco_summary.txt w]
puts $file [join $summary \n]
close $file

# close the incremental global route
# The touched nets are assigned to layers by their resistance, as in the global route stage. Without the flag the
# incremental route put them back on the low layers, and on the build of the flow of commit 1bd2b19 the crossbar
# requests went from -13.1 ps routed to -43.9 ps after this stage.
set route_start [clock seconds]
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_4_eco_congestion.rpt
puts "Incremental global route took [expr {[clock seconds] - $route_start}] s"

# route the changed nets
# A detailed route on a routed database can stop with DRT-1231 on a pin without access point, on a net that the
# ECO did not touch. The wires of each such pin's net are taken off as well, and the route runs again.
set drc_report $reports/5_4_eco_drc.rpt
set route_attempts 3
for {set attempt 1} {1} {incr attempt} {
  set route_start [clock seconds]
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1} message]
  set log [utl::teeStringEnd]
  lappend summary "detailed route attempt $attempt: [expr {[clock seconds] - $route_start}] s"
  puts [lindex $summary end]
  if {!$failed} {
    break
  }
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} "$log\n$message"]
  if {![llength $lines] || $attempt == $route_attempts} {
    error "detailed route failed in attempt $attempt: $message"
  }
  set nets {}
  foreach line $lines {
    foreach word [split $line] {
      set word [string trimright [regsub {^PIN/} $word {}] .,:]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  if {![dict size $nets]} {
    error "detailed route stopped on DRT-1231 without a pin that names a net: [join $lines \n]"
  }
  puts "DRT-1231 in attempt $attempt: taking the wires off [dict size $nets] more nets: [dict keys $nets]"
  dict for {name net} $nets {
    destroy_wires $net
  }
}

# stop on markers
if {![file exists $drc_report]} {
  error "detailed route wrote no marker report to $drc_report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend summary "markers after the detailed route: $markers"
puts [lindex $summary end]
if {$markers > 0} {
  write_db $build/5_4_eco_markers.odb
  error "detailed route left $markers markers (database kept as 5_4_eco_markers.odb, report $drc_report)"
}

# check and save
check_antennas -report_file $reports/5_4_eco_antennas.rpt
check_placement -verbose
global_connect
lappend summary "runtime [expr {[clock seconds] - $start_time}] s"
set file [open $reports/5_4_eco_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

write_db $build/5_4_eco.odb
puts "Saved $build/5_4_eco.odb"

# Slice B0 hold and transition ECO

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl
set_thread_count $::env(SLICE_B0_THREADS)

# The A0 database is read from the A0 folder, and everything written goes to the B0 folder.
set b0_build $::env(SLICE_B0_BUILD)
set reports $b0_build/reports
file mkdir $reports
set start_time [clock seconds]

# read the A0 database with the B0 constraints
load_stage $build/6_final.odb $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/tlb_slice_b0.func.sdc
set block [ord::get_db_block]

# B0 limits, and the margins that the repair keeps below them for the extraction of new wires
set data_slew_limit 90
set clock_slew_limit 70
set data_slew_repair 86
set clock_slew_repair 67
set eco_hold_margin 4
set eco_setup_margin 5
set change_limit 0.03

# Collect the clock pins and ports over a transition limit at SS, as pin names with their slews.
# OpenSTA's checker applies no -clock_path limit, so the clock pins are measured one by one.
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

# Count the data pins over a transition limit at SS.
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes ss
  set log [sta::redirect_string_end]
  set_max_transition $::data_slew_limit [current_design]
  set clock_pins [clock_pins_over $limit]
  set count 0
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] && ![dict exists $clock_pins $pin]} {
      incr count
    }
  }
  return $count
}

# Print and keep the figures that the ECO is judged on.
set summary {}
proc report_figures {label} {
  set lines {}
  foreach corner $::repair_corners {
    lappend lines [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $label [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  lappend lines [format "%s SS data pins over %d ps %d, clock pins over %d ps %d" $label $::data_slew_limit \
    [data_pins_over $::data_slew_limit] $::clock_slew_limit [dict size [clock_pins_over $::clock_slew_limit]]]
  foreach line $lines {
    puts $line
    lappend ::summary $line
  }
}
report_figures before

# take the fill out and note every cell's master and place
remove_fillers
set masters {}
set origins {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
}
set instances 0
dict for {name master} $masters {
  if {![string match TAPCELL* $master] && ![[[$block findInst $name] getMaster] isBlock]} {
    incr instances
  }
}
set change_allowance [expr {int(floor($change_limit * $instances))}]
puts "$instances standard cells without fill and taps, $change_allowance may be added or resized"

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

# Return the start cells that an instance's box overlaps. Cells that the ECO adds are legalized later.
proc overlapped_cells {inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![dict exists $::origins [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend found $other
    }
  }
  return $found
}

# Return 1 if a cell is plain logic that may step aside: no SRAM, tap, flop, clock gate or clock net.
proc may_step_aside {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|DFF|SDF|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Return the worst transition among a clock buffer's loads at SS.
proc worst_load_slew {name} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  return [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
}

# open an incremental route
# Clock nets that the ECO touches are routed on M5 and M6, whose resistance is 5% and 42% below M4's, because the
# leaf nets over the limit are long and their wires set most of their transition.
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock M5-${top_routing_layer}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# resize clock buffers in place
# The tree's topology is frozen, so the driver of a clock net over the limit is resized at its own origin, in its
# own threshold voltage, to the smallest size that meets the repair target on the routed wires, or the largest. A
# plain logic cell that the wider buffer overlaps steps aside in legalization.
set clock_sizes {BUFx12f BUFx16f BUFx24}
set resized_clock {}
set stepping_aside {}
set drivers {}
dict for {name slew} [clock_pins_over $clock_slew_repair] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "Clock port $name over $clock_slew_repair ps is left"
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  dict set drivers [[sta::sta_to_db_pin $driver] getInst] 1
}
foreach inst [dict keys $drivers] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    puts "Clock driver $name ($master) is no buffer and is left"
    continue
  }
  set chosen ""
  set aside {}
  foreach candidate [lrange $clock_sizes [expr {[lsearch $clock_sizes $size] + 1}] end] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${candidate}_ASAP7_75t_$vt] 0]
    set neighbours [overlapped_cells $inst]
    if {[llength [lsearch -all -inline -not [lmap cell $neighbours {may_step_aside $cell}] 1]]} {
      puts "Clock buffer $name as $candidate would overlap a cell that must stay"
      break
    }
    set chosen ${candidate}_ASAP7_75t_$vt
    set aside $neighbours
    if {[worst_load_slew $name] <= $clock_slew_repair} {
      break
    }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */[expr {$chosen eq "" ? $master : $chosen}]] 0]
  if {$chosen eq ""} {
    puts "Clock buffer $name is left as $master"
    continue
  }
  dict set resized_clock $name $chosen
  foreach cell $aside {
    dict set stepping_aside [$cell getName] 1
  }
  puts [format "Clock buffer %s resized from %s to %s, worst load %.1f ps on the routed wires, %s step aside" \
    $name $master $chosen [worst_load_slew $name] [expr {[llength $aside] ? [join [lmap cell $aside {$cell getName}] ", "] : "no cells"}]]
}
report_figures clock_resize

# Return 1 if a start cell still fits at its origin after resizing, among start cells.
proc fits_in_place {inst} {
  foreach other [overlapped_cells $inst] {
    if {![dict exists $::stepping_aside [$other getName]]} {
      return 0
    }
  }
  return 1
}

# Undo each resize of a start cell that no longer fits at its origin, and keep the cell as it is. Return the count.
proc undo_oversized {} {
  set undone 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict exists $::resized_clock $name] ||
        [dict get $::masters $name] eq [[$inst getMaster] getName] || [fits_in_place $inst]} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::masters $name]] 0]
    set_dont_touch [get_cells $name]
    incr undone
  }
  return $undone
}

# repair data transitions on the extracted wires
# Design repair leaves clock nets alone. New nets have estimated parasitics until the route is extracted, so the
# repair aims a few picoseconds below the limit.
# A start cell that repair makes too wide for its place is put back and held, and the repair runs again.
set_max_transition $data_slew_repair [current_design]
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 4} {incr round} {
  repair_design
  set undone [undo_oversized]
  puts "Design repair round $round: $undone resized cells did not fit in place"
  if {!$undone} {
    break
  }
}
set_max_transition $data_slew_limit [current_design]
report_figures design_repair

# repair hold at both corners with the B0 uncertainty, scan enable free
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# put a delay cell at the pin of each endpoint that the repair left under the margin
unset_dont_use HB*_ASAP7*
set mended 0
foreach corner $repair_corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin -group_path_count 100 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} {
      puts "Hold endpoint [get_full_name $endpoint] is a port and is left"
    } elseif {[get_property $endpoint slack_min] < $eco_hold_margin} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $endpoint] -buffer_name eco_hold_delay \
        -net_name eco_hold_net
      incr mended
    }
  }
}
set_dont_use HB*_ASAP7*
puts "$mended hold endpoints mended with a delay cell"

# recover setup, if the hold buffers took it
if {[worst_slack -max -scene ss] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup -skip_last_gasp
  puts "Setup repair: [undo_oversized] resized cells did not fit in place and were put back"
}
set_case_analysis 0 [get_ports scan_en]
report_figures repaired

# count new and resized cells
set new {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] + [llength $new] - [llength [$block getInsts]]}]
set changed [expr {[llength $new] + [llength $resized]}]
lappend summary [format "cells: %d added, %d resized (%d clock buffers), %d removed, %d of %d instances (%.2f%%)" \
  [llength $new] [llength $resized] [dict size $resized_clock] $removed $changed $instances \
  [expr {100.0 * $changed / $instances}]]
puts [lindex $summary end]
if {$changed > $change_allowance} {
  error "the ECO changes $changed cells, over the allowance of $change_allowance"
}

# Legalize only new cells and those that step aside. Resized cells keep their origin.
set moving $stepping_aside
foreach inst $new {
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

# list start cells that the legalizer moved
set moved {}
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getOrigin] ne $origin} {
    lappend moved $name
  }
}
lappend summary "[llength $moved] start cells moved by legalization: [join $moved { }]"
puts [lindex $summary end]

# Take the wires off a net, if it has any.
proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# take the wires off every net whose pins changed, or that reaches a new, resized or moved cell
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach inst [concat $new $resized [lmap name $moved {$block findInst $name}]] {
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
global_route -end_incremental -congestion_report_file $reports/eco_b0_congestion.rpt

# route the whole slice again from the guides
# An incremental detailed route left 3,119 markers after its first pass and 2,048 after its second, most of them
# M1 and M2 spacing, and on the top the same kind of route stalled. A route from the guides reached no marker at
# both levels. So every signal wire is taken off, each net keeps its guides, and the slice is routed again as in
# its route stage.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
  destroy_wires $net
}

# give the clock nets chosen on the A0 wires their guides on M5 and M6
# The tree's leaf nets keep their A0 guides on M3 and M4, because the global router applies the clock layer range
# only to nets that clock no register or macro. eco_b0_clock_guides.tcl routed the nets with a load over the
# repair target alone on M5 and M6 ahead of this stage.
source flow/tlb_slice/clock_guides.tcl
set clock_chosen [read_clock_names $b0_build/eco_b0_clock.nets]
if {[llength $clock_chosen]} {
  set clock_guides [read_clock_guides $block $b0_build/eco_b0_clock.guide $clock_chosen]
  lappend summary "$clock_guides guides on M5 and M6 for [llength $clock_chosen] clock nets: [join $clock_chosen { }]"
} else {
  lappend summary "no clock net has guides on M5 and M6"
}
puts [lindex $summary end]
if {$unguided} {
  error "$unguided nets with more than one pin have no global route guide"
}
set drc_report $reports/eco_b0_drc.rpt
set route_start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
lappend summary "detailed route: [expr {[clock seconds] - $route_start}] s"
puts [lindex $summary end]
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend summary "markers after the detailed route: $markers"
puts [lindex $summary end]
if {$markers > 0} {
  write_db $b0_build/eco_b0_markers.odb
  error "detailed route left $markers markers (database kept as eco_b0_markers.odb, report $drc_report)"
}

# fill every free site again
set fillers {}
foreach name $filler_masters {
  foreach vt {R L SL} {
    lappend fillers ${name}_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# write the database, DEF and netlist, taps and fill left out of the netlist
save_stage $b0_build/6_final.odb
write_def $b0_build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $b0_build/6_final.v
puts "Saved $b0_build/6_final.def and $b0_build/6_final.v"

lappend summary "runtime [expr {[clock seconds] - $start_time}] s"
set file [open $reports/eco_b0_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

# Cluster top B0 hold and transition ECO

set start_time [clock seconds]
source [file join [file dirname [info script]] eco_b0_procs.tcl]

# The B0 stages run with CLUSTER_BUILD set to the B0 folder, so that the A0 fill, extraction and report scripts
# write there. CLUSTER_B0_START names the routed A0 database relative to that folder, and its SPEF has the same name.
set input $::env(CLUSTER_B0_START)

# stop on a missing input
check_inputs [list $::env(CLUSTER_BUILD)/$input.odb $::env(CLUSTER_BUILD)/$input.spef \
  $::env(SLICE_VIEWS)/tlb_slice_ss.lib $::env(SLICE_VIEWS)/tlb_slice_ff.lib $::env(SLICE_VIEWS)/tlb_slice.lef \
  $::env(SLICE_VIEWS)/SOURCE $::env(PROJECT_ROOT)/constraints/tlb_cluster_b0.func.sdc]

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics $input
set reports $build/reports
file mkdir $reports
set stage eco_b0
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]
set file [open $::env(SLICE_VIEWS)/SOURCE]
note "ECO on $build/$input.odb with the slice views of [string trim [read $file]]"
close $file

# apply the B0 hold uncertainty
apply_b0_hold_uncertainty

# compare the B0 slice abstract with the slice master in the database
# The database holds the A0 slice's abstract. The B0 slice keeps its outline and pins, and the ECO routes to the
# pins that the database holds, so the B0 LEF must give the same size and pin shapes.
proc lef_outline {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set size ""
  set shapes {}
  set pin ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
      set size [format "%.3f %.3f" $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> \
        x1 y1 x2 y2]} {
      lappend shapes [format "%s %s %.3f %.3f %.3f %.3f" $pin $layer $x1 $y1 $x2 $y2]
    }
  }
  if {$size eq ""} {
    error "no SIZE in $path"
  }
  return [list $size [lsort $shapes]]
}
proc master_outline {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %s %.3f %.3f %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
  return [list [format "%.3f %.3f" [expr {double([$master getWidth]) / $units}] \
    [expr {double([$master getHeight]) / $units}]] [lsort $shapes]]
}
set slice_master [[ord::get_db] findMaster tlb_slice]
if {$slice_master eq "NULL"} {
  error "no tlb_slice master in $build/$input.odb"
}
lassign [master_outline $slice_master] held_size held_shapes
lassign [lef_outline $::env(SLICE_VIEWS)/tlb_slice.lef] b0_size b0_shapes
if {$held_size ne $b0_size || $held_shapes ne $b0_shapes} {
  set differing 0
  foreach shape $b0_shapes {
    if {$shape ni $held_shapes} {
      incr differing
    }
  }
  error "the B0 slice abstract differs from the database's: size $b0_size against $held_size, $differing of\
    [llength $b0_shapes] pin shapes not in the database's [llength $held_shapes]"
}
note "B0 slice abstract: $b0_size um, [llength $b0_shapes] pin shapes, as in the database"

# repair targets below the B0 limits, which leave room for the route of the new wires
set data_slew_repair 85
set clock_slew_repair 67
set eco_setup_margin 10

# Return the nets of the data pins over a transition limit, as {net name, STA net, worst slew}, worst first.
proc data_nets_over {limit} {
  set nets {}
  dict for {name slew} [data_pins_over $limit] {
    set net [net_of $name]
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 1]} {
      dict set nets $net_name [list $net $slew]
    }
  }
  set found {}
  dict for {name entry} $nets {
    lappend found [list $name {*}$entry]
  }
  return [lsort -real -decreasing -index 2 $found]
}

# report the A0 figures
b0_figures before

# take the fill out and note every cell's master and place
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set origins [cell_origins]
set pins_before [net_pins]
set instances 0
dict for {name master} $masters {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![[[$block findInst $name] getMaster] isBlock]} {
    incr instances
  }
}
set change_allowance [expr {int(floor($change_limit * $instances))}]
note "$instances standard cells without fill and taps, $change_allowance may be added or resized"

# note the row segments and the standard cells in them, by the rows' lower edge
# A resized cell keeps its origin, so it must fit in its row beside its neighbours as they stand. New cells are
# legalized later around them.
set row_segments {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
}
set row_cells {}
proc note_place {inst} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    dict set ::row_cells $y [$inst getName] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    note_place $inst
  }
}

# Return 1 if a cell, at the given width from its origin, lies within its rows and overlaps no other cell in them.
proc fits_in_place {inst {width ""}} {
  set box [$inst getBBox]
  set name [$inst getName]
  set x_min [$box xMin]
  set x_max [expr {$width eq "" ? [$box xMax] : $x_min + $width}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    if {![dict exists $::row_segments $y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::row_segments $y] {
      if {[lindex $segment 0] <= $x_min && $x_max <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    dict for {other span} [dict get $::row_cells $y] {
      if {$other ne $name && [lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
        return 0
      }
    }
  }
  return 1
}

# Return the lib cells that may stand in for a cell in place: the same function and pins, no narrower, in its own
# threshold voltage or SLVT, and fitting at its origin, narrowest first and its own threshold voltage first at each
# width. Sizes that the flow keeps out (xp and x1p) are left out.
proc size_candidates {inst families} {
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+?)x([0-9a-z]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> family size vt] ||
      $family ni $families} {
    return {}
  }
  set own [lindex [get_lib_cells */[$master getName]] 0]
  set found {}
  foreach flavor [lsort -unique [list $vt SL]] {
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
      set name [get_name $cell]
      set candidate [[ord::get_db] findMaster $name]
      if {[regexp {x[0-9]*p} $name] || $name eq [$master getName] || $candidate eq "NULL" ||
          [$candidate getWidth] < [$master getWidth] || ![fits_in_place $inst [$candidate getWidth]] ||
          ![sta::equiv_cells $own $cell]} {
        continue
      }
      dict set found $name [list [$candidate getWidth] [expr {$flavor ne $vt}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict values $found]]] {lindex $entry 2}]
}

# Return the worst transition among a net's loads at SS.
proc load_slew {net} {
  set worst 0.0
  foreach object [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]] {
    set worst [expr {max($worst, [get_property $object slew_max])}]
  }
  return $worst
}

# Return the nets at a cell's inputs.
proc input_nets {cell} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# Resize a net's driver in place to the first candidate that brings the net's loads to the target without taking
# the cell's own input nets over it. Return the new master's name, or an empty string with the cell as it was.
proc size_in_place {cell net families target} {
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  set candidates [size_candidates $inst $families]
  if {![llength $candidates]} {
    return ""
  }
  set inputs {}
  foreach input [input_nets $cell] {
    lappend inputs [list $input [expr {max($target, [load_slew $input])}]]
  }
  foreach candidate $candidates {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    if {[load_slew $net] > $target} {
      continue
    }
    set inputs_held 1
    foreach entry $inputs {
      lassign $entry input ceiling
      if {[load_slew $input] > $ceiling} {
        set inputs_held 0
      }
    }
    if {$inputs_held} {
      note_place $inst
      return $candidate
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$original] 0]
  return ""
}

# Return the cell that drives a net, or an empty string for a port.
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [[lindex $drivers 0] instance]
}

# open an incremental route on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New and changed nets get placement estimates of their parasitics, and the other nets keep their extracted ones.
est::set_parasitics_src placement

# resize clock buffers in place
# The tree's topology is frozen, so a clock driver over the repair target is only resized, at its own origin.
set resized_clock {}
set clock_drivers {}
dict for {name slew} [clock_pins_over $clock_slew_repair] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    note "Clock port $name at [format %.1f $slew] ps is left"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [net_driver $net]
  if {$driver eq ""} {
    note "Clock pin $name at [format %.1f $slew] ps is driven by a port and is left"
    continue
  }
  dict set clock_drivers [[sta::sta_to_db_inst $driver] getName] [list $driver $net]
}
dict for {name entry} $clock_drivers {
  lassign $entry driver net
  set from [get_name [$driver cell]]
  set chosen [size_in_place $driver $net {BUF} $clock_slew_repair]
  if {$chosen eq ""} {
    note [format "Clock driver %s (%s) is left, its loads at %.1f ps" $name $from [load_slew $net]]
    continue
  }
  dict set resized_clock $name [list $from $chosen]
  note [format "Clock buffer %s resized from %s to %s, its loads at %.1f ps" $name $from $chosen [load_slew $net]]
}

# resize data drivers in place
# A net over the repair target whose driver is a gate or buffer gets that driver resized at its own origin, which
# adds no cell and keeps the routed wires' shape. Flops, clock gates, ties and ports are left to buffering.
set logic_families {AND2 AND3 AND4 AND5 AO21 AO22 AO211 AO221 AO222 AO31 AO32 AO33 AOI21 AOI22 AOI211 AOI221 AOI222
  AOI31 AOI32 AOI33 BUF INV MAJ NAND2 NAND3 NAND4 NOR2 NOR3 NOR4 OA21 OA22 OA211 OA221 OA222 OA31 OA33 OAI21 OAI22
  OAI211 OAI221 OAI222 OAI31 OAI32 OAI33 OR2 OR3 OR4 OR5 XNOR2 XOR2}
set nets_over [data_nets_over $data_slew_repair]
note "[llength $nets_over] data nets with a pin over $data_slew_repair ps at SS"
set resized_data {}
foreach entry $nets_over {
  lassign $entry name net slew
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $resized_data [get_full_name $driver]]} {
    continue
  }
  set from [get_name [$driver cell]]
  set chosen [size_in_place $driver $net $logic_families $data_slew_repair]
  if {$chosen ne ""} {
    dict set resized_data [get_full_name $driver] [list $from $chosen]
  }
}
note "[dict size $resized_data] data drivers resized in place"
b0_figures sized

# buffer the nets left over the target
# Repair may resize a driver before it buffers. Every lib cell but the buffers is kept out of it, so that only
# buffers among the start cells can change size, and each of those is kept if it fits at its origin and put back
# if it doesn't. Instance holds can't be used, because a held cell's pins take no buffer.
set logic_cells {}
foreach cell [get_lib_cells *] {
  if {![string match BUFx* [get_name $cell]] && ![get_property $cell dont_use]} {
    lappend logic_cells $cell
  }
}
set sized {}
foreach inst [$block getInsts] {
  dict set sized [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $logic_cells
keep_weak_buffers_out
set_max_transition $data_slew_repair [current_design]
repair_design
set_max_transition $data_slew_limit [current_design]
let_weak_buffers_in
unset_dont_use $logic_cells
set put_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sized $name] || [dict get $sized $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[fits_in_place $inst]} {
    note_place $inst
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $sized $name]]
  incr put_back
}
note "$put_back buffers that repair widened beyond their place put back"
b0_figures buffered

# repair hold from the timing reports
# Each endpoint that the report gives under the margin at SS or FF gets a delay cell at its pin, and the report is
# taken again. scan_en is left free, so that the shift paths are mended with the functional ones. The resets'
# release in shift is mended after, with test_mode at 1 and the reset pins timed from their clocks, as in the A0 ECO.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_setup_floor 40
unset_dont_use HB*_ASAP7*
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports test_mode]
foreach clock {core_clk reg_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set count [mend_hold_endpoints $eco_hold_margin $hold_cell $hold_setup_floor]
  note "hold round $round: $count endpoints mended with $hold_cell"
  incr mended $count
  if {!$count} {
    break
  }
}
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
set count [mend_hold_endpoints $eco_hold_margin $hold_cell $hold_setup_floor]
note "hold in shift: $count reset endpoints mended with $hold_cell"
incr mended $count
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_dont_use HB*_ASAP7*

# recover setup with threshold swaps, which keep every footprint
if {[worst_slack -max -scene ss] < $eco_setup_margin} {
  set setup_before [worst_slack -max -scene ss]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp
  note [format "setup at SS: %.1f to %.1f ps by threshold swaps" $setup_before [worst_slack -max -scene ss]]
}
b0_figures repaired

# list the data pins left over the limit, for the pass after the route
set file [open $reports/${stage}_slew_left.txt w]
dict for {name slew} [data_pins_over $data_slew_limit] {
  puts $file [format "%-70s %7.1f ps" $name $slew]
}
close $file

# count new and resized cells against the A0 instances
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
note [format "cells: %d added, %d resized (%d clock buffers), %d removed, %d of %d instances (%.2f%%, %d allowed)" \
  [llength $new] [llength $resized] [dict size $resized_clock] $removed $changed $instances \
  [expr {100.0 * $changed / $instances}] $change_allowance]
if {$changed > $change_allowance} {
  write_summary
  error "the ECO changes $changed cells, over the allowance of $change_allowance"
}

# count the SLVT share, which the specification holds to 25%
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

# legalize only the new cells
# Every start cell keeps its origin, the resized ones included, so the new cells are placed around them.
legalize_only $new
set moved {}
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getOrigin] ne $origin} {
    lappend moved $name
  }
}
note "[llength $moved] start cells moved by legalization"

# list the changes for the next stage and for the frozen check's exceptions
set file [open $reports/${stage}_changes.txt w]
foreach inst $new {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  set name [$inst getName]
  set kind [expr {[dict exists $resized_clock $name] ? "clock" : "resized"}]
  puts $file "$kind $name [dict get $masters $name] [[$inst getMaster] getName]"
}
foreach name $moved {
  puts $file "moved $name"
}
close $file

# take the wires off every net whose pins changed or moved, and close the incremental global route
# The touched nets are assigned to layers by their resistance, as in the global route stage.
note "[destroy_changed_wires $pins_before $origins [concat $new $resized]] nets rerouted"
set route_start [clock seconds]
global_route -end_incremental -resistance_aware -congestion_report_file $reports/${stage}_congestion.rpt
note "incremental global route: [expr {[clock seconds] - $route_start}] s"

# stop before the detailed route when asked, for a trial of the repair
stop_before_route

route_b0

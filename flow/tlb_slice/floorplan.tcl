# Slice floorplan

source flow/load.tcl
source flow/tlb_slice/settings.tcl

load_stage $build/2_1_scan.odb {}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the instances of a master, in name order.
proc instances_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# Round a length in microns up or down to a grid.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# sum cell and SRAM areas
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the target utilization, with an allowance for repair and hold buffers. The tag SRAM
# column sets the height, so only the width follows the netlist. Widths are multiples of 0.432 um, where
# sites and M5 tracks meet.
set core_width [snap_up [expr {($cell_area * (1 + $repair_allowance) + $sram_area) / $utilization / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cells %.1f um2, SRAMs %.1f um2: core %.3f x %.3f um at %.0f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock ${bottom_routing_layer}-${top_routing_layer}

set core_left $core_margin
set core_bottom $core_margin

# Stack the four tag SRAMs on the west edge, mirrored so that their pins face east. SRAM rows start on
# a 2.16 um grid, which puts the M4 pins on track and the SRAM edges on row boundaries.
set tag_srams [instances_of fakeram7_256x34]
set slot 0
foreach inst $tag_srams {
  set y [expr {$core_bottom + $sram_column_start + $slot * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  incr slot
}

# Stack the three data SRAMs on the east edge, pins facing west.
set data_srams [instances_of fakeram_256x64]
set slot 0
foreach inst $data_srams {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$core_left + [snap_down [expr {$core_width - $width}] $site_width]}]
  set y [expr {$core_bottom + $sram_column_start + $slot * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr slot
}

# Put the micro-TLB SRAM in the middle column's north half, in the slot above the data column and
# flush with its west edge, pins facing west to the CAM.
set utlb_srams [instances_of fakeram_32x46]
set data_column_left [expr {double([[[lindex $data_srams 0] getBBox] xMin]) / $dbu}]
foreach inst $utlb_srams {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$core_left + [snap_down [expr {$data_column_left - $width - $core_left}] $site_width]}]
  set y [expr {$core_bottom + $sram_column_start + $slot * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr slot
}
set east_srams [concat $data_srams $utlb_srams]

# Order the signal pins by edge and interface, bus bits in index order.
set north {}
set south {}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]
foreach pattern $north_pins {
  foreach name $names {
    if {[string match $pattern $name] && $name ni $north} {
      lappend north $name
    }
  }
}
foreach pattern $south_pin_order {
  foreach name $names {
    if {[string match $pattern $name] && $name ni $north && $name ni $south} {
      lappend south $name
    }
  }
}
set unplaced [llength $names]
incr unplaced -[llength $north]
incr unplaced -[llength $south]
if {$unplaced} {
  error "$unplaced signal pins match no edge pattern"
}

# Centre each edge's pins over the middle column, on tracks of the pin layer.
set west_edge [expr {double([[[lindex $tag_srams 0] getBBox] xMax]) / $dbu}]
set east_edge [expr {double([[[lindex $east_srams 0] getBBox] xMin]) / $dbu}]
set pin_layer_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_pitch [expr {double([lindex [$pin_layer_tracks getGridPatternX 0] 2]) / $dbu}]
set track_origin [expr {double([lindex [$pin_layer_tracks getGridPatternX 0] 0]) / $dbu}]
set pin_length 0.24
foreach edge {north south} {
  set pins [set $edge]
  set count [llength $pins]
  set pitch [snap_down [expr {min($pin_pitch_max, ($die_width - 2 * $core_margin) / $count)}] $track_pitch]
  set span [expr {($count - 1) * $pitch}]
  set first [expr {($west_edge + $east_edge - $span) / 2}]
  set first [expr {min(max($first, $core_margin), $die_width - $core_margin - $span)}]
  set first [expr {$track_origin + [snap_down [expr {$first - $track_origin}] $track_pitch]}]
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set index 0
  foreach name $pins {
    set x [expr {$first + $index * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr index
  }
  puts [format "%s edge: %d pins on %s at %.3f um pitch, from x %.3f to %.3f um" $edge $count $pin_layer $pitch $first $x]
}

# Insert taps and end caps, and cut the rows under the SRAMs with a small halo.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer off a strip along each SRAM's pin edge, over free rows. The strip holds the hold
# buffers of the later ECO (about five an input), filled to half at most. It starts beyond the end
# caps, which the legalizer would otherwise count as cells inside a blockage.
set end_cap_width [[$db findMaster TAPCELL_ASAP7_75t_$primary_vt] getWidth]
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
foreach inst [concat $tag_srams $east_srams] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set needed [expr {$hold_buffers_per_input * $inputs * $hold_buffer_area / ($height * 0.5)}]
  set keepout [snap_up [expr {max($needed, $keepout_min_width) + $macro_halo}] 0.216]
  if {[$inst getOrient] eq "MY"} {
    set row_end [expr {$core_left + [snap_up [expr {double([$box xMax]) / $dbu + $macro_halo - $core_left}] $site_width]}]
    set x1 [expr {round($row_end * $dbu) + $end_cap_width}]
    set x2 [expr {[$box xMax] + round($keepout * $dbu)}]
  } else {
    set row_end [expr {$core_left + [snap_down [expr {double([$box xMin]) / $dbu - $macro_halo - $core_left}] $site_width]}]
    set x1 [expr {[$box xMin] - round($keepout * $dbu)}]
    set x2 [expr {round($row_end * $dbu) - $end_cap_width}]
  }

  # Leave the tap columns out of the strip, since a tap inside a placement blockage fails the legality check.
  set cuts {}
  foreach tap $taps {
    set tap_box [$tap getBBox]
    if {[$tap_box xMax] > $x1 && [$tap_box xMin] < $x2 && [$tap_box yMax] > [$box yMin] && [$tap_box yMin] < [$box yMax]} {
      lappend cuts [list [$tap_box xMin] [$tap_box xMax]]
    }
  }
  set start $x1
  foreach cut [lsort -unique -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left > $start} {
      odb::dbBlockage_create $block $start [$box yMin] $cut_left [$box yMax]
    }
    set start [expr {max($start, $cut_right)}]
  }
  if {$x2 > $start} {
    odb::dbBlockage_create $block $start [$box yMin] $x2 [$box yMax]
  }
  puts [format "%s: %d inputs, keep-out %.3f um on the pin edge" [$inst getName] $inputs $keepout]
}

save_stage $build/2_2_floorplan.odb

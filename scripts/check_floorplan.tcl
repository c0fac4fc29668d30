# Slice floorplan and scan check

source flow/tlb_slice/settings.tcl

# targets of the specification
set target_utilization 54.0
set utilization_tolerance 3.0
set target_top_layer M6
set target_pin_layer M5
set target_supply_layer M6
set target_chains 4
set outline_core {102.384 180.36}
set chain_length_spread 4

set odb [expr {[info exists ::env(SLICE_CHECK_ODB)] ? $::env(SLICE_CHECK_ODB) : "$build/3_place.odb"}]
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one check's outcome and count a failure.
proc outcome {passed message} {
  global failures
  if {$passed} {
    puts "  pass: $message"
  } else {
    puts "  FAIL: $message"
    incr failures
  }
}

# flow settings against the targets
puts "Flow settings"
outcome [expr {abs(100 * $utilization - $target_utilization) < 0.01}] "core sized at [expr {100 * $utilization}]% utilization"
outcome [expr {$top_routing_layer eq $target_top_layer}] "signal routing up to $top_routing_layer"
outcome [expr {$pin_layer eq $target_pin_layer}] "signal pins on $pin_layer"

# outline of the floorplan
set core [$block getCoreArea]
set core_size [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
outcome [expr {abs([lindex $core_size 0] - [lindex $outline_core 0]) < 0.001 && \
  abs([lindex $core_size 1] - [lindex $outline_core 1]) < 0.001}] \
  "core [join $core_size { x }] um, outline [join $outline_core { x }] um"

# utilization of the placed design
puts "Utilization"
set used 0.0
set flops {}
set other_flops {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DH|DL)} [$master getName]]} {
    lappend other_flops $inst
  }
}
set core [$block getCoreArea]
set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
# The placed slice has yet to get its clock tree and hold buffers, for which the outline leaves 20% of the cell
# area, so only the band's upper bound applies here. check_targets.tcl holds the routed slice to the whole band.
outcome [expr {$percent <= $target_utilization + $utilization_tolerance}] \
  [format "utilization %.1f%% before the clock tree and hold buffers, target %.0f%% +- %.0f when routed" \
  $percent $target_utilization $utilization_tolerance]

# SRAM orientation: tag SRAMs mirrored with pins east, data and micro-TLB SRAMs pins west
puts "SRAM orientation and keep-outs"
set blockages [$block getBlockages]
foreach inst $srams {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pin_side [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
  set wanted [expr {$master eq "fakeram7_256x34" ? "east" : "west"}]
  outcome [expr {$pin_side eq $wanted}] "$name ($master) [$inst getOrient], pins face $pin_side"

  # find blockages over free rows along the pin edge
  # A tap column may cut the keep-out, so its pieces are joined outward from the edge across gaps under 1 um.
  set box [$inst getBBox]
  set pieces {}
  foreach blockage $blockages {
    set area [$blockage getBBox]
    set edge_gap [expr {$pin_side eq "east" ? [$area xMin] - [$box xMax] : [$box xMin] - [$area xMax]}]
    if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && $edge_gap >= 0} {
      lappend pieces [list $edge_gap [$area getDX] $area]
    }
  }
  set reach $dbu
  set width 0.0
  set rows 0
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece edge_gap piece_width area
    if {$edge_gap >= $reach} {
      break
    }
    set width [expr {$width + double($piece_width) / $dbu}]
    set reach [expr {$edge_gap + $piece_width + $dbu}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$area xMax] && [$area xMin] < [$row_box xMax] \
          && [$row_box yMin] < [$area yMax] && [$area yMin] < [$row_box yMax]} {
        incr rows
      }
    }
  }
  set found [expr {$width >= $keepout_min_width - $macro_halo && $rows > 0}]
  outcome $found "$name keep-out on its pin edge, over free rows"
}

# pin sides and layers
puts "Pins"
set wrong_side {}
set wrong_layer {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set north 0
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {
      set north 1
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $target_supply_layer} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      if {$layer ne $target_pin_layer} {
        lappend wrong_layer "$name on $layer"
      }
      set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
      if {$side ne ($north ? "north" : "south")} {
        lappend wrong_side "$name on $side"
      }
    }
  }
}
outcome [expr {![llength $wrong_side]}] "sm_* pins on the north edge, all other signal pins on the south edge [lrange $wrong_side 0 4]"
outcome [expr {![llength $wrong_layer]}] "signal pins on $target_pin_layer, supply pins on $target_supply_layer [lrange $wrong_layer 0 4]"

# routing layers: nothing above the top layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
outcome [expr {![llength $high]}] "no supply wire above $target_top_layer"
set max_layer [$block getMaxRoutingLayer]
outcome [expr {$max_layer <= $top_level}] "routing limited to level $max_layer, $target_top_layer is $top_level"

# scan flops and chains
puts "Scan"
outcome [expr {![llength $other_flops]}] "[llength $flops] scan flops, [llength $other_flops] other flops"
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "  note: chains not stitched yet, the scan inputs drive nothing"
} else {
  # Follow each chain back from its scan output through repeaters, QN and SI to a scan input. Every net
  # has one driver, so the walk never has to choose.
  set on_chain {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set start ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && $net ne [$bterm getNet])} {
        set start [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
        dict incr on_chain [$inst getName]
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    set own_input [string map {scan_out scan_in} [$bterm getName]]
    outcome [expr {$start eq $own_input}] "[$bterm getName]: chain of $length flops from [expr {$start eq "" ? "no port" : $start}]"
    lappend lengths $length
  }
  set twice 0
  dict for {name count} $on_chain {
    if {$count > 1} {
      incr twice
    }
  }
  outcome [expr {[llength $lengths] == $target_chains}] "[llength $lengths] chains, target $target_chains"
  outcome [expr {[dict size $on_chain] == [llength $flops] && !$twice}] \
    "[dict size $on_chain] of [llength $flops] scan flops on a chain, $twice on more than one"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  outcome [expr {$spread <= $chain_length_spread}] "chain lengths $lengths, spread $spread, at most $chain_length_spread"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

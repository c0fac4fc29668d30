# Slice B0 clock nets on M5 and M6: global routes for the clock nets over the repair target
#
# A clock pin that stays over the repair target once its driver is resized (BUFx24 is the largest) is set by its
# net's wire resistance, and the A0 route puts the leaf nets on M3 and M4. This session takes the wires of each
# clock net with a load over the target off, routes the net again globally on M5 and M6 only (the clock layer
# range, whose resistance is below M4's and well below M3's; pins below M5 are reached by via stacks), and writes
# its guides and its name. No cell is added, moved or resized, and the database is not written.
#
# The global router keeps its clock layer range for nets that clock no register or macro, so a leaf net is routed
# on the signal layers. The chosen nets are therefore routed alone, as signal nets on M5 and M6, with every other
# net set special for the session. The B0 ECO (eco_b0.tcl) gives the nets these guides for its route from the
# guides; eco_b0_clock.tcl routes them in detail on a routed database.

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl
set_thread_count $::env(SLICE_B0_THREADS)

set b0_build $::env(SLICE_B0_BUILD)
set in_stage $b0_build/$::env(SLICE_B0_CLOCK_IN)
set reports $b0_build/reports
file mkdir $reports
set start_time [clock seconds]
set clock_slew_repair 67
set clock_layers M5-$top_routing_layer

load_stage $in_stage.odb ss
read_spef $in_stage.spef
set ::clock_tree_built 1
read_constraints constraints/tlb_slice_b0.func.sdc
set block [ord::get_db_block]

# Collect the nets whose clock loads are over the target at SS, on the extracted wires.
set summary {}
set nets {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_repair} {
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend summary [format "clock pin %s at %.1f ps on %s" [get_full_name $pin] $slew $net]
    puts [lindex $summary end]
    dict set nets $net 1
  }
}
if {![dict size $nets]} {
  lappend summary "no clock pin over $clock_slew_repair ps: the database is written unchanged"
  puts [lindex $summary end]
}

# Route the chosen nets alone, as signal nets on the clock layers, and write their guides and names.
set chosen [dict keys $nets]
set guide_file $b0_build/eco_b0_clock.guide
set names_file $b0_build/eco_b0_clock.nets
set file [open $names_file w]
puts $file [join $chosen \n]
close $file
if {[llength $chosen]} {
  set others 0
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net setSpecial
    incr others
  }
  lappend summary "$others other nets set special for this session, so that the global route takes only the chosen ones"
  # The global router skips a net that has wires.
  foreach name $chosen {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $clock_layers -clock $clock_layers
  global_route -verbose
  set file [open $guide_file w]
  foreach name $chosen {
    set net [$block findNet $name]
    set lengths {}
    puts $file "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$guide isCongested]"
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set dbu [$block getDbUnitsPerMicron]
    lappend summary "$name: guides [join [lmap {layer length} [lsort -stride 2 $lengths] {format "%s %.1f um" $layer [expr {double($length) / $dbu}]}] {, }]"
    puts [lindex $summary end]
    puts $file ")"
  }
  close $file
} else {
  close [open $guide_file w]
}
set file [open $reports/eco_b0_clock_guides.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

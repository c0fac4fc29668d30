# Slice timing ECO on the routed database

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl

load_stage $build/5_2_route.odb $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $constraints
set block [ord::get_db_block]
set reports $build/reports

# report the routed timing
proc report_corners {corners} {
  foreach corner $corners {
    puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners $repair_corners

# Note each cell's master, so that new and resized cells can be told apart after the repair.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics, with the scan enable free as in the earlier stages.
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock M4-${top_routing_layer}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition $data_slew_target [current_design]
set_max_transition $clock_slew_target -clock_path [all_clocks]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# Buffer the clock port, which the clock tree stage does on databases built since it was added there.
# insert_buffer appends a number to the name that it is given.
set port_loads [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match clock_port_buffer* [[[lindex $port_loads 0] getInst] getName]]} {
  buffer_clock_port ${clock_buffer}_$primary_vt
}

# Repair transitions that the extracted wires show, then setup and hold.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
report_corners $repair_corners

# Lock every unchanged cell, so that the legalizer moves only new and resized cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "[llength $changed] cells are new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net on a changed cell, so that the router builds them again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# route the changed nets
if {[llength $changed]} {
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose
global_connect

save_stage $build/5_3_eco.odb

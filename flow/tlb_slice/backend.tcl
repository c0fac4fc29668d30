# Slice settings after placement

# clock tree
set clock_buffer BUFx12_ASAP7_75t
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 40

# Timing repair at both corners. The hold margin covers the 4 to 6 ps that hold loses in flat timing at the
# top, and the 5 ps that the B0 stepping adds to the hold uncertainty.
set repair_corners {ss ff}
set setup_margin 10
set hold_margin 12

# Reserve more of M2 and M3 for the detailed router, which needs them for pin access. With 0.25 on
# every layer, global routing put half its demand on M3 and a tenth on M4, and the detailed router
# still had 12,700 violations after its first pass of 51 minutes.
set routing_adjustments {M2 0.6 M3 0.5 M4 0.2 M5 0.2 M6 0.2}
set route_wns_floor -60
set filler_masters {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}

# Buffer the clock port with a clock buffer one core margin inside the pin. The tree's root buffer stood 92 um
# from the pin, which the port's driver alone reached with 138 ps of transition at SS, over the 120 ps limit.
# The new net is a root net, so it takes the tree's rule.
proc buffer_clock_port {master} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm core_clk]
  set port_box [$clock_port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$port_box yMax]) / $dbu + $::core_margin}]
  set root_rule [[$clock_port getNet] getNonDefaultRule]
  insert_buffer -buffer_cell $master -net [[$clock_port getNet] getName] -location [list $port_x $port_y] \
    -buffer_name clock_port_buffer -net_name clknet_port_core_clk
  set port_loads [[$clock_port getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "the clock port drives [llength $port_loads] pins after buffering, not one"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]
  puts "[$port_buffer getName] at ($port_x, $port_y) drives [$root_net getName]"
  $root_net setSigType CLOCK
  if {$root_rule ne "NULL"} {
    $root_net setNonDefaultRule $root_rule
  }
}

# Slice global routing and repair

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl

load_stage $build/4_cts.odb $repair_corners
set ::clock_tree_built 1
read_constraints $constraints
set reports $build/reports
file mkdir $reports

# Route signals and clocks on M2 to M6, clocks from M4 up.
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock M4-${top_routing_layer}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route without leaving overflow. The router stops with an error if congestion remains.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair transitions, then setup and hold with the scan enable free, as after the tree.
set_max_transition $data_slew_target [current_design]
set_max_transition $clock_slew_target -clock_path [all_clocks]
unset_case_analysis [get_ports scan_en]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Give scan_en the shift mode's hold budget. The functional SDC gives it no input delay, so its paths to the SE
# pins went unrepaired: in the build of commit d20a881, sign-off's shift mode read hold -9.2 ps at FF from scan_en
# to the scan flops behind the broadcast clock gate. Only the minimum is set, as setup has the shift period.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Repair transitions again: the hold buffers load the nets that repair_design had already sized. In the build of
# commit c69e58a, 9 inputs of placement repair buffers ended at 133 to 136 ps at SS against the 120 ps limit. Then
# repair hold once more for what the new buffers moved.
repair_design
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
set_case_analysis 0 [get_ports scan_en]

# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $reports/5_1_antennas.rpt
check_placement -verbose
global_connect

# Record the figures that the detailed routing waits for. The router stops on overflow, so reaching
# this point means none is left.
estimate_parasitics -global_routing
set summary [open $reports/5_1_grt_summary.txt w]
puts $summary "overflow 0"
foreach corner $repair_corners {
  puts $summary "setup_wns_ps $corner [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "setup_tns_ps $corner [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "hold_worst_ps $corner [format %.1f [worst_slack -min -scene $corner]]"
}
close $summary
report_wns
report_tns
report_worst_slack -min

save_stage $build/5_1_grt.odb

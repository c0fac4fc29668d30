# Cluster top global routing and repair

set corners {ss ff}
set input 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# repair hold with the scan enable free, as after the tree
# Hold is repaired on the placement estimate, before routing, and the routing then takes the new buffers once.
# Repair on the global route's parasitics reroutes each net that it touches, and both setup and hold repair
# stalled there for over half an hour. An incremental route after a repair also undid the layer assignment below
# and took setup from -49 to -266 ps.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Routed clock nets move the tree's arrivals. In a trial on views of the slice's global route, a repair to the
# flow's 12 ps on the placement estimate left scan paths at -14.1 ps at SS and -6.9 ps at FF after the global
# route, so the margin here is 30 ps.
set hold_margin 30
set_case_analysis 0 [get_ports test_mode]

# give scan_en the shift mode's hold budget on both clocks
# The functional SDC holds scan_en at 0 and gives it no input delay, so its paths to the SE pins went unrepaired
# and missed hold in shift by up to 72 ps after the tree. Only the minimum is set, as setup has the shift period.
foreach clock {core_clk reg_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -allow_setup_violations

# repair the resets' release in shift
# The tester drives both reset pins straight to the registers in shift, where the register port's reset missed
# removal by 11 to 12 ps after the tree. The functional constraints cut every hold check from the reset pins, so
# the shift mode's case and budget are set for this repair alone.
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -allow_setup_violations
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# route signals on M2 to M7 and clocks from M4 up
# M8 and M9 carry only the supply. Over the slices only M7 is free, so the band's east-west buses stay in the band.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route without leaving overflow
# The router stops with an error if congestion remains. Layer assignment weighs resistance and puts the most
# critical tenth of the nets first, so that the crossbar's long band nets go up to M4 and M6. Without it they
# stayed on M2 to M4, and setup read -275 ps after global routing, against -49 ps with it.
pin_access
global_route -congestion_iterations 100 -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# swap threshold voltages on the failing paths
# Only the threshold voltage changes, so each cell keeps its footprint and pins, and the route stands. Sizing or
# buffering here would need an incremental route, which undid the layer assignment above. With the band's M3
# straps the route read -75.3 ps at SS, below the detailed route's floor.
estimate_parasitics -global_routing
tighten_band_paths
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
restore_band_paths

# check antennas
# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $reports/5_1_antennas.rpt
check_placement -verbose
global_connect

# record the figures that detailed routing waits for
# The router stops on overflow, so reaching this point means none is left.
estimate_parasitics -global_routing
set summary [open $reports/5_1_grt_summary.txt w]
puts $summary "overflow 0"
foreach corner $corners {
  puts $summary "setup_wns_ps $corner [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "setup_tns_ps $corner [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "hold_worst_ps $corner [format %.1f [worst_slack -min -scene $corner]]"
}
close $summary
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $build/5_1_grt.odb

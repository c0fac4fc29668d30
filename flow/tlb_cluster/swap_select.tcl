# Cluster top threshold swap selection on the extracted routed database

set corners {ss ff}
set input 5_2_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
source $root/flow/vt_swap.tcl
set_propagated_clock [all_clocks]
read_stage_parasitics 5_2_route
report_corner_slacks $corners

# pick threshold swaps on the failing paths
# The routed wires are longer and more loaded than the global route's estimate: in the build of commit 353ed09 the
# crossbar requests went from -12.2 ps there to -122.0 ps extracted. The router's database callback crashes on a
# master swap unless an incremental global route is open, and the open route then takes the wires off every net of
# a swapped cell, so this session only picks the swaps, and swap.tcl makes them on the routed database.
set masters [vt_swap_masters]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
vt_swap_write $masters $build/reports/5_3_swaps.txt

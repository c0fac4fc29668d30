# Slice threshold swap selection

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl
source flow/vt_swap.tcl

load_stage $build/5_2_route.odb $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $constraints

# pick threshold swaps on the failing paths
# The router's database callback crashes on a master swap unless an incremental global route is open, and the
# open route then takes the wires off every net of a swapped cell. So this session only picks the swaps, and
# swap.tcl makes them on the routed database.
set masters [vt_swap_masters]
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock M4-${top_routing_layer}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
vt_swap_write $masters $build/reports/5_3_swaps.txt

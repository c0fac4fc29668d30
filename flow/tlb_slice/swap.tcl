# Slice threshold swap on the routed database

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

# swap the picked cells on the routed database
report_corner_slacks $repair_corners
vt_swap_apply $build/reports/5_3_swaps.txt
report_corner_slacks $repair_corners

save_stage $build/5_3_swap.odb

# Slice threshold swap on the routed database

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl

load_stage $build/5_2_route.odb $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $constraints

# report the routed timing
proc report_corners {corners} {
  foreach corner $corners {
    puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners $repair_corners

# swap thresholds on the failing paths
# Only the threshold changes. The three flavors of a cell share their footprint, pins and metal, so the wires and
# their parasitics stay as routed and no cell moves. Buffering or sizing here would need another detailed route.
# The router's database callback crashes on a master swap unless an incremental global route is open.
set_routing_layers -signal ${bottom_routing_layer}-${top_routing_layer} -clock M4-${top_routing_layer}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
global_route -end_incremental
report_corners $repair_corners

save_stage $build/5_3_swap.odb

# Cluster top threshold swap on the routed database

set corners {ss ff}
set input 5_2_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $root/flow/vt_swap.tcl
set_propagated_clock [all_clocks]
read_stage_parasitics 5_2_route

# swap the picked cells on the routed database
report_corner_slacks $corners
vt_swap_apply $build/reports/5_3_swaps.txt
report_corner_slacks $corners

write_db $build/5_3_swap.odb

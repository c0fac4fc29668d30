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
set block [ord::get_db_block]
set db [ord::get_db]

# report the routed timing
proc report_corners {corners} {
  foreach corner $corners {
    puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners $repair_corners

# swap the picked cells
# The three flavors of a cell share their footprint, pins and metal, so the wires and their parasitics stay as
# routed and no cell moves.
set swaps [open $build/reports/5_3_swaps.txt]
set count 0
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "cannot swap $name to $master_name"
  }
  incr count
}
close $swaps
puts "$count cells swapped"
report_corners $repair_corners

save_stage $build/5_3_swap.odb

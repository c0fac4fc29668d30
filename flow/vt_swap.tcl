# Threshold swaps on a routed database, shared by both levels
# A session on the extracted routed database picks the swaps with repair_timing's vt_swap sequence, and another
# makes them on the database with the router's wires. The three flavors of a cell share their footprint, pins and
# metal, so the wires and their parasitics stay as routed and no cell moves.

# Return each instance's master name, by instance name.
proc vt_swap_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Write one line, instance and new master, for each instance whose master differs from masters, and return the count.
proc vt_swap_write {masters path} {
  set file [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $file "[$inst getName] $master"
      incr count
    }
  }
  close $file
  puts "$count swaps written to $path"
  return $count
}

# Swap each instance of a file that vt_swap_write wrote to its new master, and return the count.
proc vt_swap_apply {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set count 0
  foreach line $lines {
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
  puts "$count cells swapped"
  return $count
}

# Print setup and hold at each corner.
proc report_corner_slacks {corners} {
  foreach corner $corners {
    puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" [string toupper $corner] \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

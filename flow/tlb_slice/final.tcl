# Slice fill, extraction and final reports

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl

load_stage $build/5_3_swap.odb $repair_corners
set block [ord::get_db_block]
set reports $build/reports

# count cells before fill
utl::teeStringBegin
report_cells
set cells [utl::teeStringEnd]
set file [open $reports/6_cells.txt w]
puts $file $cells
close $file

# Fill every free site, so that each n-well reaches a tap. Filler cells carry no metal, so the routing
# stays clean. The placer fills beside each cell with the filler of its threshold, so every flavor is given.
set fillers {}
foreach name $filler_masters {
  foreach vt {R L SL} {
    lappend fillers ${name}_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's patches.
save_stage $build/6_final.odb
write_def $build/6_final.def

# Leave taps and fill out of the netlist, because they have no Liberty and no function.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v
puts "Saved $build/6_final.def and $build/6_final.v"

# Extract with the kit's one set of rules. Its single SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
puts "Saved $build/6_final.spef"

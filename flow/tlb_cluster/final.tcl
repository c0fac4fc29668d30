# Cluster top fill, netlist and extraction

set input 5_2_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $build/reports

# count cells before fill
report_design_area

# fill every free site
# Each n-well then reaches a tap. Filler cells carry no metal, so the routing stays clean. The placer fills beside
# each cell with the filler of its threshold, so every flavor is given, as in the slice.
set fillers {}
foreach name $filler_masters {
  foreach vt {R L SL} {
    lappend fillers [regsub {_L$} $name _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# write the database and the DEF before extraction, which drops the router's patches
# Fill and taps stay out of the netlist, because they have no Liberty and no function.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
puts "Saved $build/6_final.odb, 6_final.def and 6_final.v"

# extract with the kit's one set of rules
# ASAP7 has one rule set, so the same SPEF serves both corners, read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# stop on an empty extraction
# The extractor only warns when no net has wires, and then writes no file.
if {![file exists $build/6_final.spef] || [file size $build/6_final.spef] == 0} {
  error "extraction wrote no parasitics to $build/6_final.spef"
}
puts "Saved $build/6_final.spef"

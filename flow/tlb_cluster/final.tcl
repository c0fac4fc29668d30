# Cluster top fill, netlist and extraction

set input 5_7_func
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

# write the database, the DEF and the netlist
# Fill and taps stay out of the netlist, because they have no Liberty and no function. Extraction follows in
# extract.tcl, a session of its own, because it drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
puts "Saved $build/6_final.odb, 6_final.def and 6_final.v"

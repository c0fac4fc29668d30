# Cluster top repair after global placement

set input 3_2_stitch
source [file join [file dirname [info script]] open.tcl]

# legalize first
# Repair then works on legal places, and the last legalization after it moves cells by a site or two.
detailed_placement

# tie cells beside their loads
# Constants that cross a kept module boundary leave one tie cell for loads far apart. Each load now gets its own
# tie next to it.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# free the test pins
# The functional mode holds scan_en and test_mode by case analysis, which keeps repair off their nets. Both switch
# in shift and reach every scan flop, clock gate and reset synchronizer, so repair gets them free. Global placement
# keeps the case analysis, because its buffering stopped on the scan enable's fanout (RSZ-2008).
unset_case_analysis [get_ports {scan_en test_mode}]

# repair slew, capacitance and setup
# Timing repair keeps every repeater. Removing one leaves a long wire whose slew the following design repair
# would only partly mend.
estimate_parasitics -placement
set_repair_targets
keep_weak_buffers_out
repair_design
tighten_band_paths
repair_timing -setup -repair_tns 100 -skip_buffer_removal
restore_band_paths
repair_design
let_weak_buffers_in
report_wns
report_tns

write_db $build/3_3_repair.odb

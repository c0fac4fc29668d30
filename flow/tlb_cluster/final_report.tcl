# Cluster top routed timing report

set corners {ss ff}
set input 6_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
read_stage_parasitics 6_final
set reports $build/reports
puts "Routed timing with the slice views of [string trim [exec cat $::env(SLICE_VIEWS)/SOURCE]]"

# setup at SS, hold at SS and FF
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/6_setup_ss.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $reports/6_hold_$corner.txt
}

# interfaces between the slices and the band
set interfaces {
  crossbar_request {-through [get_pins {u_slice*/miss_valid u_slice*/miss_vpn* u_slice*/miss_ctx* u_slice*/miss_type*}]}
  crossbar_grant {-to [get_pins {u_slice*/miss_grant u_slice*/bank_req_valid u_slice*/bank_req_vpn* u_slice*/bank_req_ctx*
    u_slice*/bank_req_type* u_slice*/bank_req_slice*}]}
  bank_response {-through [get_pins {u_slice*/bank_rsp_*}]}
  broadcast {-to [get_pins u_slice*/bcast_*]}
}

# summary
utl::teeStringBegin
foreach corner $corners {
  puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" [string toupper $corner] \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach {name selection} $interfaces {
  set setup [get_property [lindex [eval find_timing_paths -path_delay max -scenes ss $selection] 0] slack]
  set hold [get_property [lindex [eval find_timing_paths -path_delay min -scenes ff $selection] 0] slack]
  puts [format "%-18s setup at SS %8.1f ps, hold at FF %8.1f ps" $name $setup $hold]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set summary [utl::teeStringEnd]
set file [open $reports/6_summary.txt w]
puts $file $summary
close $file

# nets over the repair targets
set_repair_targets
report_check_types -max_slew -violators > $reports/6_b0_slew.txt

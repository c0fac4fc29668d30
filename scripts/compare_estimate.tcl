# Crossbar slack on the estimates against extraction

set root $::env(PROJECT_ROOT)
set session $::env(COMPARE_SESSION)
set work [file normalize [expr {[info exists ::env(COMPARE_WORK)] ? $::env(COMPARE_WORK) : "$root/build/rc-fit"}]]
set wire_rc [file normalize [expr {[info exists ::env(COMPARE_WIRE_RC)] ? $::env(COMPARE_WIRE_RC) : "$root/flow/tlb_cluster/wire_rc.tcl"}]]
set endpoint_count 50
file mkdir $work
if {$session ni {extracted estimated}} {
  error "COMPARE_SESSION must be extracted or estimated, not $session"
}

# open the top at SS
# Two threads are enough for timing and extraction reads, and the machine is shared.
set ::env(NUM_CORES) 2
if {![info exists ::env(SLICE_VIEWS)]} {
  set ::env(SLICE_VIEWS) $root/build/tlb_slice/views
}
if {![info exists ::env(CLUSTER_BUILD)]} {
  set ::env(CLUSTER_BUILD) $root/build/tlb_cluster
}
set ::clock_tree_built 1
set input [expr {$session eq "extracted" ? "5_2_route" : "5_1_grt"}]
source $root/flow/tlb_cluster/open.tcl
set_propagated_clock [all_clocks]

# Return the crossbar's endpoints: the bank arbiters' register inputs and the slices' grant and bank inputs.
proc crossbar_endpoints {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_bank_arbiter* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins {u_slice*/miss_grant* u_slice*/bank_*}] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the setup slack at each named pin in ps.
proc endpoint_slacks {names} {
  lmap name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name"
    }
    set slack [get_property $pin slack_max]
    expr {![string is double -strict $slack] || abs($slack) > 1e6 ? "inf" : [format %.1f $slack]}
  }
}

# Return a signature of the netlist: each instance with its master, in name order.
proc netlist_signature {} {
  set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {string cat [$inst getName] " " [[$inst getMaster] getName]}]]
  return [list [llength $cells] [llength [[ord::get_db_block] getNets]] [string range [sha1_hex [join $cells \n]] 0 15]]
}
proc sha1_hex {text} {
  set file [file tempfile path]
  puts -nonewline $file $text
  close $file
  set digest [lindex [exec sha1sum $path] 0]
  file delete $path
  return $digest
}

if {$session eq "extracted"} {
  # time the routed database on its extraction
  read_spef $build/5_2_route.spef
  report_wns
  puts "Ranking the crossbar's endpoints on extraction"
  set ranked {}
  foreach pin [crossbar_endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend ranked [list [get_full_name $pin] $slack]
    }
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$endpoint_count - 1}]]
  set file [open $work/endpoints_extracted.tsv w]
  foreach pair $ranked {
    puts $file "[lindex $pair 0]\t[format %.1f [lindex $pair 1]]"
  }
  close $file
  set file [open $work/netlist_5_2_route.txt w]
  puts $file [netlist_signature]
  close $file
  puts "Wrote $work/endpoints_extracted.tsv with [llength $ranked] endpoints"
  exit
}

# check that the global route's netlist is the routed one
set file [open $work/netlist_5_2_route.txt]
set routed_signature [string trim [read $file]]
close $file
set signature [netlist_signature]
if {$signature ne $routed_signature} {
  error "5_1_grt's netlist ($signature) is not 5_2_route's ($routed_signature)"
}
puts "5_1_grt and 5_2_route hold the same netlist: $signature (instances, nets, hash)"

# read the endpoints ranked on extraction
set names {}
set extracted {}
set file [open $work/endpoints_extracted.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name slack
  lappend names $name
  lappend extracted $slack
}
close $file
if {[llength $names] != $endpoint_count} {
  error "$work/endpoints_extracted.tsv holds [llength $names] endpoints, not $endpoint_count"
}

# Set the estimate as the top's flow does.
proc stock_wire_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M2
}

# Return the wire capacitance in fF of every net over 30 um of Steiner length in the fit's table.
proc long_net_caps {nets} {
  set scene [sta::cmd_scene]
  lmap net $nets {sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]}
}
set long_names {}
set long_extracted {}
set file [open $work/net_table.tsv]
set header [split [gets $file] \t]
set steiner_column [lsearch $header steiner]
set cap_column [lsearch $header cap]
while {[gets $file line] >= 0} {
  set row [split $line \t]
  if {[lindex $row $steiner_column] > 30} {
    lappend long_names [lindex $row 0]
    lappend long_extracted [lindex $row $cap_column]
  }
}
close $file
set sta_nets [dict create]
foreach net [get_nets *] {
  dict set sta_nets [string map {\\ {}} [get_full_name $net]] $net
}
set long_nets [lmap name $long_names {dict get $sta_nets $name}]

# time each estimate
puts "Global route estimate, stock values"
stock_wire_rc
estimate_parasitics -global_routing
report_wns
set route_stock [endpoint_slacks $names]

puts "Global route estimate, fitted values from $wire_rc"
source $wire_rc
estimate_parasitics -global_routing
report_wns
set route_fit [endpoint_slacks $names]

puts "Placement estimate, fitted values"
estimate_parasitics -placement
report_wns
set place_fit [endpoint_slacks $names]
set place_fit_caps [long_net_caps $long_nets]

puts "Placement estimate, stock values"
stock_wire_rc
estimate_parasitics -placement
report_wns
set place_stock [endpoint_slacks $names]
set place_stock_caps [long_net_caps $long_nets]

# print the table
set columns {route_stock route_fit place_stock place_fit}
set file [open $work/compare_endpoints.txt w]
set heading [format "%-44s %9s %9s %9s %9s %9s" endpoint extracted "grt old" "grt new" "place old" "place new"]
puts $heading
puts $file $heading
foreach name $names slack $extracted a $route_stock b $route_fit c $place_stock d $place_fit {
  set line [format "%-44s %9s %9s %9s %9s %9s" $name $slack $a $b $c $d]
  puts $line
  puts $file $line
}

# summarize the differences from extraction
puts $file ""
foreach column $columns {
  set differences {}
  foreach slack $extracted estimate [set $column] {
    if {$estimate ne "inf"} {
      lappend differences [expr {$estimate - $slack}]
    }
  }
  if {[llength $differences] != $endpoint_count} {
    error "$column has [expr {$endpoint_count - [llength $differences]}] unconstrained endpoints"
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / double($endpoint_count)}]
  set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $differences] end]
  set line [format "%-12s estimate minus extracted slack: mean %+.1f ps, largest %+.1f ps" $column $mean $worst]
  puts $line
  puts $file $line
}
foreach column {place_stock_caps place_fit_caps} {
  set ratios [lsort -real [lmap estimate [set $column] extracted $long_extracted {expr {$extracted / max($estimate, 1e-9)}}]]
  set count [llength $ratios]
  set mean [expr {[tcl::mathop::+ {*}$ratios] / $count}]
  set line [format "%-16s %d nets over 30 um: extracted over estimated wire C mean %.3f, 10%% %.3f, median %.3f, 90%% %.3f, total %.3f" \
    $column $count $mean [lindex $ratios [expr {$count / 10}]] [lindex $ratios [expr {$count / 2}]] \
    [lindex $ratios [expr {$count * 9 / 10}]] [expr {[tcl::mathop::+ {*}$long_extracted] / [tcl::mathop::+ {*}[set $column]]}]]
  puts $line
  puts $file $line
}
close $file
puts "Wrote $work/compare_endpoints.txt"

# Wire RC fit of the top to extraction

set root $::env(PROJECT_ROOT)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [file normalize [setting RC_FIT_DB $root/build/tlb_cluster/5_2_route.odb]]
set spef [file normalize [setting RC_FIT_SPEF [file rootname $database].spef]]
set work [file normalize [setting RC_FIT_WORK $root/build/rc-fit]]
set output [file normalize [setting RC_FIT_OUT $root/flow/tlb_cluster/wire_rc.tcl]]
set source_build [setting RC_FIT_BUILD "[file tail [file dirname $database]]/[file tail $database]"]
set python [setting RC_FIT_PYTHON python3]
set long_net 30
file mkdir $work

# stop on a missing or empty parasitics file
if {![file isfile $spef] || [file size $spef] == 0} {
  error "no extracted parasitics at $spef"
}
if {![file isfile $database]} {
  error "no routed database at $database"
}

# read the extracted totals of each net
puts "Reading net totals from $spef"
puts [exec $python $root/scripts/fit_wire_rc.py totals $spef $work/spef_totals.tsv]
set extracted [dict create]
set file [open $work/spef_totals.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cap res
  dict set extracted $name [list $cap $res]
}
close $file

# open the routed database as a top session
# Two threads are enough for timing and extraction reads, and the machine is shared.
set ::env(NUM_CORES) 2
if {![info exists ::env(SLICE_VIEWS)]} {
  set ::env(SLICE_VIEWS) $root/build/tlb_slice/views
}
set ::env(CLUSTER_BUILD) [file dirname $database]
set input [file rootname [file tail $database]]
set ::clock_tree_built 1
source $root/flow/tlb_cluster/open.tcl
set dbu [$block getDbUnitsPerMicron]

# Return a net's routed length on each metal layer in um and its vias on each cut layer.
# Cut layers are named by the metal below them (V1 joins M1 and M2), as in the platform's setRC.tcl.
proc measure_wire {wire} {
  global dbu decoder
  set lengths {}
  set vias {}
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $step : $step}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr vias V[string range [[$via getBottomLayer] getName] 1 end]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $lengths $vias]
}

# measure every routed net
puts "Measuring routed wires in $database"
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
set measured [dict create]
set unmatched {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $extracted $name]} {
    lappend unmatched $name
    continue
  }
  set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  dict set measured $name [list $class {*}[measure_wire [$net getWire]]]
}

# stop unless the SPEF and the database hold the same nets
set missing [expr {[dict size $extracted] - [dict size $measured]}]
if {[llength $unmatched] || $missing} {
  error "$spef does not match $database: [llength $unmatched] routed nets are not in the SPEF\
    (first: [lrange $unmatched 0 2]) and $missing SPEF nets are not routed nets of the database"
}
puts "[dict size $measured] routed nets match the SPEF"

# take each net's Steiner length from the placement estimate
# With 1 fF per um on every net, the estimate's wire capacitance in fF is the Steiner length in um.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
set scene [sta::cmd_scene]
set steiner [dict create]
set sta_nets [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  dict set sta_nets $name $net
  dict set steiner $name [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]]
}

# write the net table
set table $work/net_table.tsv
set file [open $table w]
puts $file [join [concat name class [lmap metal $metals {string cat L_ $metal}] [lmap cut $cuts {string cat V_ $cut}] steiner cap res] \t]
dict for {name record} $measured {
  lassign $record class lengths vias
  set row [list $name $class]
  foreach metal $metals {
    lappend row [format %.3f [expr {[dict exists $lengths $metal] ? [dict get $lengths $metal] : 0}]]
  }
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  if {![dict exists $steiner $name]} {
    error "net $name is routed but has no placement estimate"
  }
  lappend row [format %.3f [dict get $steiner $name]] {*}[dict get $extracted $name]
  puts $file [join $row \t]
}
close $file
puts "Wrote $table"

# fit non-negative per-um values
puts [exec $python $root/scripts/fit_wire_rc.py fit $table $work/fit_values.tcl $long_net]
source $work/fit_values.tcl

# write the estimate's settings
# Layer values come from the signal nets, which are nearly all of the routed length on every layer. The clock
# nets' own fit is reported above and goes into set_wire_rc -clock.
set file [open $output w]
puts $file "# Wire RC of the top fitted to extraction"
puts $file "# Generated by scripts/fit_wire_rc.tcl from $source_build and its SPEF; do not edit."
puts $file "# Layer values fit each routed signal net's extracted C and R to its wire length per layer and its vias."
puts $file "# The set_wire_rc values make the placement estimate match extraction on average over nets longer than"
puts $file "# $long_net um of Steiner length. Resistance is in kohm per um and capacitance in fF per um, as the Liberty's units."
foreach metal {M2 M3 M4 M5 M6 M7} {
  lassign $fit(signal,$metal) res cap
  puts $file "set_layer_rc -layer $metal -resistance [format %.5e $res] -capacitance [format %.5e $cap]"
}
foreach cut $cuts {
  if {[info exists fit(signal,$cut)] && $fit(signal,$cut) > 0} {
    puts $file "set_layer_rc -via $cut -resistance [format %.5e $fit(signal,$cut)]"
  }
}
foreach class {signal clock} {
  lassign $fit($class,wire) res cap
  puts $file "set_wire_rc -$class -resistance [format %.5e $res] -capacitance [format %.5e $cap]"
}
close $file
puts "Wrote $output"

# Compare the estimates with extraction on the longest nets, with the platform's values and with the fit.
proc estimate_wire_caps {kind names} {
  estimate_parasitics -$kind
  set scene [sta::cmd_scene]
  set caps {}
  foreach name $names {
    lappend caps [sta::capacitance_sta_ui [sta::Net_wire_capacitance [dict get $::sta_nets $name] $scene max]]
  }
  return $caps
}
set examples {}
foreach class {signal clock} {
  set ranked [lsort -real -decreasing -index 1 [lmap {name record} $measured {
    if {[lindex $record 0] ne $class} continue
    list $name [lindex [dict get $extracted $name] 0]
  }]]
  lappend examples {*}[lmap pair [lrange $ranked 0 3] {lindex $pair 0}]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M2
set stock_route [estimate_wire_caps global_routing $examples]
set stock_place [estimate_wire_caps placement $examples]
source $output
set fit_route [estimate_wire_caps global_routing $examples]
set fit_place [estimate_wire_caps placement $examples]
puts [format "%-44s %10s %10s %10s %10s %10s" net extracted "route old" "route new" "place old" "place new"]
foreach name $examples a $stock_route b $fit_route c $stock_place d $fit_place {
  set values [lmap value [list [lindex [dict get $extracted $name] 0] $a $b $c $d] {format %.2f $value}]
  puts [format "%-44s %10s %10s %10s %10s %10s" $name {*}$values]
}
puts "wire capacitance in fF; extracted includes coupling, which the estimate grounds"

# Cluster top clock tree and timing repair

set corners {ss ff}
set input 3_place
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] backend.tcl]
set clock_master [[ord::get_db] findMaster $clock_buffer]
set reports $build/reports
file mkdir $reports

# Return the buffers that repair put on a clock net before the tree, from its port down to the sinks.
proc clock_port_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[clock_port_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# drop the buffers on the clock nets
# Placement repair buffers the ideal clock nets from their pins like any long net, with weak cells that would
# stay at the root of the tree.
foreach port {core_clk reg_clk} {
  set names [clock_port_buffers [[$block findBTerm $port] getNet]]
  puts "Removing [llength $names] buffers from $port before the tree"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# take the slices' clock pins off core_clk
# The tree builder would hang the slices and the clock gates on one macro tree and delay the rest to match it,
# which put the top's flops 900 ps behind the port. The slices get a trunk of their own instead, and the top's
# tree is delayed at its root until its flops are clocked with the slices' own flops.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tlb_slice"} {
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    lappend slice_pins [list [$inst getName] $iterm]
  }
}

# build the top's trees
# core_clk reaches the top's flops and clock gates, reg_clk the register port at the east end. Dummy loads are
# left out, because with two corners loaded the tree builder finds no master for its dummy cell (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load
set port_net [$clock_port getNet]
set tree_loads [$port_net getITerms]
if {[llength $tree_loads] != 1} {
  utl::error FLW 151 "core_clk drives [llength $tree_loads] pins after the tree is built, not its root buffer alone"
}
set tree_root [[lindex $tree_loads 0] getInst]
puts "Clock balance: the top's tree starts at [$tree_root getName] ([[$tree_root getMaster] getName])"

# split the wide leaves
# The band's ungated registers are few and far apart, and the tree builder clustered them 24 to a leaf whatever the
# diameter: in the build of commit 353ed09 such leaves spanned up to 200 um, and their routed clock pins reached
# 146 ps of transition at SS against the 60 ps limit at TT. Each leaf wider than clock_leaf_span gets a clock
# buffer under each group of its sinks that fits in that span, so that the leaf's own wire only links the groups.
proc split_wide_leaves {master span_um} {
  global block
  set span [ord::microns_to_dbu $span_um]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $x $y $pin]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    if {[lindex $xs end] - [lindex $xs 0] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
      continue
    }
    # group the sinks from west to east, each group within the span in x and y together
    set groups {}
    set group {}
    foreach sink $sinks {
      set candidate [linsert $group end $sink]
      set gx [lmap item $candidate {lindex $item 0}]
      set gy [lmap item $candidate {lindex $item 1}]
      if {[llength $group] && [lindex $gx end] - [lindex $gx 0] + [tcl::mathfunc::max {*}$gy] \
          - [tcl::mathfunc::min {*}$gy] > $span} {
        lappend groups $group
        set candidate [list $sink]
      }
      set group $candidate
    }
    lappend groups $group
    foreach group $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        lassign $sink x y pin
        lappend pins $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins \
        -location [list [expr {$sx / $n / [$block getDbUnitsPerMicron]}] [expr {$sy / $n / [$block getDbUnitsPerMicron]}]] \
        -buffer_name clock_leaf_split -net_name clknet_leaf_split
      incr added
    }
    incr split
  }
  puts "Clock leaves: $split leaves wider than $span_um um split under $added buffers"
}
split_wide_leaves $clock_buffer $clock_leaf_span

# Carry a clock net along the band's top rows from one x to another, with a repeater at least every
# clock_repeater_spacing microns, and return the net at the far end.
proc clock_wire {net from to} {
  global block clock_master clock_repeater_spacing trunk_y trunk_buffers
  set spacing [ord::microns_to_dbu $clock_repeater_spacing]
  set count [expr {int(ceil(abs($to - $from) / double($spacing))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from + ($to - $from) * $i / ($count + 1)}]
    set index [llength $trunk_buffers]
    set buffer [odb::dbInst_create $block $clock_master slice_clock_repeater_$index]
    set output [odb::dbNet_create $block slice_clock_wire_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x) - [$clock_master getWidth] / 2}] $trunk_y
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    set net $output
  }
  return $net
}

# Drive a group of slice clock pins from a buffer under the middle of their span, halving the group down to one
# buffer under each slice's pin. The row of slices is symmetric, so every branch is alike.
proc slice_branch {input_net from pins} {
  global block clock_master trunk_y slice_buffers
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set input_net [clock_wire $input_net $from $middle]
  set index [llength $slice_buffers]
  set buffer [odb::dbInst_create $block $clock_master slice_clock_buffer_$index]
  set net [odb::dbNet_create $block slice_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($middle) - [$clock_master getWidth] / 2}] $trunk_y
  $buffer setPlacementStatus PLACED
  lappend slice_buffers $buffer
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
  } else {
    set half [expr {[llength $pins] / 2}]
    slice_branch $net $middle [lrange $pins 0 [expr {$half - 1}]]
    slice_branch $net $middle [lrange $pins $half end]
  }
}

# build the slices' trunk from the port
# It runs along the band's top rows, just below the slices' clock pins.
set slice_buffers {}
set trunk_buffers {}
set trunk_y [expr {[[[$block findInst u_slice0] getBBox] yMin] - 8 * [ord::microns_to_dbu 0.27]}]
set ordered {}
foreach entry [lsort -dictionary -index 0 $slice_pins] {
  lappend ordered [lindex $entry 1]
}
lassign [$clock_port getFirstPinLocation] found port_x port_y
slice_branch $port_net $port_x $ordered
puts "Slice clock trunk: [llength $slice_buffers] branch buffers and [llength $trunk_buffers] repeaters"

# Return the mean rise arrival in ps at a list of clock pins for a corner, late and early alike.
proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    foreach side {max min} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index scene transition clock
        if {$scene eq $corner && $clock eq "core_clk"} {
          set sum [expr {$sum + [$path arrival] * 1e12}]
          incr count
        }
      }
      $paths finish
    }
  }
  if {!$count} {
    error "no core_clk arrival at the clock pins for $corner"
  }
  return [expr {$sum / $count}]
}

# Return the offset in ps of the slices' flops from the top's flops at the slow corner: each slice's flops are
# clocked at its pin's arrival plus its own insertion delay.
proc slice_offset {} {
  global top_flops
  unset_clock_latency [get_pins u_slice*/core_clk]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  worst_slack -max
  set offset [expr {[mean_arrival [get_pins u_slice*/core_clk] ss] + [slice_insertion ss] \
    - [mean_arrival $top_flops ss]}]
  return $offset
}
set top_flops {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_name [[$pin instance] cell]]]} {
    lappend top_flops $pin
  }
}

# balance the trunks
# Clock buffers are added one at a time ahead of the root of whichever tree is early, until the offset passes its
# target, and the last one goes again if the offset was nearer the target without it. The delay of a buffer there
# depends on the load that it takes over from the port, so it is measured each time rather than assumed. The target
# is clock_balance_target, the offset that the placement estimate should show for the routed trunks to be even.
set offset [slice_offset]
puts [format "Clock balance: slice flops %+.1f ps from the top's flops at SS before delay, target %+.1f ps" $offset \
  $clock_balance_target]
set early [expr {$offset > $clock_balance_target ? $tree_root : [lindex $slice_buffers 0]}]
set chain {}
while {abs($offset - $clock_balance_target) > $clock_balance_tolerance && [llength $chain] < $clock_balance_buffers} {
  set input [$early findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $clock_master clock_delay_buffer_[llength $chain]]
  set output [odb::dbNet_create $block clock_delay_[llength $chain]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  lassign [$early getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
  set previous [expr {$offset - $clock_balance_target}]
  set offset [slice_offset]
  set error [expr {$offset - $clock_balance_target}]
  puts [format "Clock balance: %d delay buffers, slice flops %+.1f ps from the top's flops" [llength $chain] $offset]
  if {$error * $previous < 0} {
    if {abs($previous) < abs($error)} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
      set offset [slice_offset]
    }
    break
  }
}
puts [format "Clock balance: slice flops %+.1f ps from the top's flops at SS after %d delay buffers" $offset \
  [llength $chain]]

# read the constraints again with the tree built
# Port budgets then count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_constraints $constraints
unset_clock_latency [get_pins u_slice*/core_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# repair transitions, setup and hold at both corners
# Both test pins are free for design repair, which buffers their nets. Timing repair keeps scan_en free, so that
# the shift paths into SI get their hold buffers, and test_mode held, as in functional operation. Hold repair
# stopped after 307 of 2,312 endpoints while one crossbar grant path still missed setup by 10 ps, so it may
# cost setup, and setup repair runs once more after it.
set_repair_targets
unset_case_analysis [get_ports {scan_en test_mode}]
keep_weak_buffers_out
repair_design
set_case_analysis 0 [get_ports test_mode]
tighten_band_paths
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
let_weak_buffers_in
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -allow_setup_violations
keep_weak_buffers_out
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
let_weak_buffers_in
restore_band_paths
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# connect the supply pins of new cells
global_connect

write_db $build/4_cts.odb

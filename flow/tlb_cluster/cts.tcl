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
# which put the top's flops 900 ps behind the port. Left to itself with the slices on a trunk of their own, it
# spread the band's flops over 315 ps at SS (build of commit 00c48a5). The spine below feeds both instead.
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

# take the band's clock sinks off core_clk
# Each flop and clock gate on the port's net goes to the tap under the nearest slice column, so that a column's
# band logic and its slice are clocked from one point of the spine. The band's ends go to the outer columns.
set slice_columns {}
foreach entry [lsort -dictionary -index 0 $slice_pins] {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  lappend slice_columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc column_of {x} {
  global slice_columns
  set best 0
  for {set k 1} {$k < [llength $slice_columns]} {incr k} {
    if {abs($x - [lindex $slice_columns $k]) < abs($x - [lindex $slice_columns $best])} {
      set best $k
    }
  }
  return $best
}
set column_flops [lrepeat [llength $slice_columns] {}]
set column_gates [lrepeat [llength $slice_columns] {}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set k [column_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lset column_gates $k [linsert [lindex $column_gates $k] end $iterm]
  } else {
    lset column_flops $k [linsert [lindex $column_flops $k] end $iterm]
  }
}

# Return a new clock buffer at a location, driven by a net, and its output net.
proc clock_buffer_at {name input_net x y} {
  global block clock_master
  set buffer [odb::dbInst_create $block $clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x) - [$clock_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# Carry a clock net along the band's top rows from one x to another, with a repeater at least every
# clock_repeater_spacing microns, and return the net at the far end.
proc clock_wire {net from to} {
  global clock_repeater_spacing trunk_y trunk_buffers
  set spacing [ord::microns_to_dbu $clock_repeater_spacing]
  set count [expr {int(ceil(abs($to - $from) / double($spacing))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from + ($to - $from) * $i / ($count + 1)}]
    lassign [clock_buffer_at slice_clock_repeater_[llength $trunk_buffers] $net $x $trunk_y] buffer net
    lappend trunk_buffers $buffer
  }
  return $net
}

# Drive a group of slice clock pins from a buffer under the middle of their span, halving the group down to one
# buffer under each slice's pin. The row of slices is symmetric, so every branch is alike. Beside each slice's
# buffer, a tap on the same net drives that column's band logic: a root for its ungated flops and one for its
# clock gates, each with a tree of its own.
proc slice_branch {input_net from pins} {
  global trunk_y slice_buffers band_taps column_flops column_gates clock_master
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set input_net [clock_wire $input_net $from $middle]
  lassign [clock_buffer_at slice_clock_buffer_[llength $slice_buffers] $input_net $middle $trunk_y] buffer net
  lappend slice_buffers $buffer
  if {[llength $pins] > 1} {
    set half [expr {[llength $pins] / 2}]
    slice_branch $net $middle [lrange $pins 0 [expr {$half - 1}]]
    slice_branch $net $middle [lrange $pins $half end]
    return
  }
  [lindex $pins 0] connect $net

  # the column's tap
  set k [column_of $middle]
  set width [$clock_master getWidth]
  lassign [clock_buffer_at band_clock_tap_$k $input_net [expr {$middle + 2 * $width}] $trunk_y] tap tap_net
  set roots {}
  foreach kind {flops gates} sinks [list [lindex $column_flops $k] [lindex $column_gates $k]] offset {4 6} {
    if {![llength $sinks]} {
      continue
    }
    lassign [clock_buffer_at band_${kind}_root_$k $tap_net [expr {$middle + $offset * $width}] $trunk_y] root net
    foreach iterm $sinks {
      $iterm connect $net
    }
    dict set roots $kind $root
  }
  dict set band_taps $k [dict create tap $tap slice $buffer {*}$roots]
}

# build the spine from the port
# It runs along the band's top rows, just below the slices' clock pins.
set slice_buffers {}
set trunk_buffers {}
set band_taps {}
set trunk_y [expr {[[[$block findInst u_slice0] getBBox] yMin] - 8 * [ord::microns_to_dbu 0.27]}]
set ordered {}
foreach entry [lsort -dictionary -index 0 $slice_pins] {
  lappend ordered [lindex $entry 1]
}
lassign [$clock_port getFirstPinLocation] found port_x port_y
if {!$found} {
  error "core_clk has no pin location"
}

# buffer the clock port in the row nearest to its pin
# Without it the port's driver, the BUFx2 that the limits give, carried the whole wire from the pin to the spine's
# first buffer: on the routed top of commit a905790 the port and that buffer's input read 87 to 89 ps at SS on 9.6 fF
# of wire, over B0's 70 ps, and the B0 ECO may not add a clock buffer. The port buffer takes that wire.
set port_row_y {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$port_row_y eq {} || abs($row_y - $port_y) < abs($port_row_y - $port_y)} {
    set port_row_y $row_y
  }
}
lassign [clock_buffer_at core_clk_port_buffer $port_net $port_x $port_row_y] port_buffer spine_net
puts [format "core_clk port buffer at (%.2f, %.2f) um" [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_row_y]]
slice_branch $spine_net $port_x $ordered
puts "Clock spine: [llength $slice_buffers] branch buffers, [llength $trunk_buffers] repeaters and\
  [dict size $band_taps] taps"

# build the trees under the taps, the clock gates and reg_clk
# Only the listed nets get a tree, so that the spine stays as built. Dummy loads are left out, because with two
# corners loaded the tree builder finds no master for its dummy cell (CTS-0118).
set tree_nets [list [[$block findBTerm reg_clk] getNet]]
dict for {k tap} $band_taps {
  foreach kind {flops gates} {
    if {[dict exists $tap $kind]} {
      lappend tree_nets [[[dict get $tap $kind] findITerm Y] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_names [lmap net $tree_nets {$net getName}]
puts "Clock trees: [llength $tree_names] nets"
foreach name $tree_names {
  if {[$block findNet $name] eq "NULL"} {
    error "clock net $name not found by name"
  }
}
clock_tree_synthesis -clk_nets [join $tree_names " "] -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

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

# Put a chain of delay buffers ahead of a clock buffer's input, or another clock pin.
proc delay_ahead {inst count {pin A}} {
  global block clock_master delay_buffers
  set input [$inst findITerm $pin]
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set index [llength $delay_buffers]
    set buffer [odb::dbInst_create $block $clock_master clock_delay_buffer_$index]
    set output [odb::dbNet_create $block clock_delay_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend delay_buffers $buffer
  }
}

# Return the flops' clock pins under a clock buffer, through the tree and the clock gates.
proc flops_under {inst} {
  return [clock_flops_below [get_nets -of_objects [get_pins [$inst getName]/Y]]]
}

# Return each tap's arrivals at SS: its ungated flops, its gated flops, all its flops and its slice's flops.
# The cells are legalized first, because a chain of delay buffers stands at one place until then.
proc tap_arrivals {} {
  global band_taps
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  set arrivals {}
  dict for {k tap} $band_taps {
    set all {}
    foreach kind {flops gates} {
      if {[dict exists $tap $kind]} {
        set pins [flops_under [dict get $tap $kind]]
        dict set arrivals $k $kind [mean_arrival $pins ss]
        lappend all {*}$pins
      }
    }
    dict set arrivals $k band [mean_arrival $all ss]
    dict set arrivals $k slice [expr {[mean_arrival [get_pins u_slice$k/core_clk] ss] + [slice_insertion ss]}]
  }
  return $arrivals
}

# Return the number of delay buffers that make up a lag in ps, none within the tolerance.
proc buffers_for {lag} {
  global clock_balance_tolerance clock_delay_step
  if {abs($lag) <= $clock_balance_tolerance} {
    return 0
  }
  return [expr {max(1, int(round(abs($lag) / $clock_delay_step)))}]
}

# balance each tap
# First the clock gates' subtrees against the ungated flops of the column, then the column's band flops against its
# slice's flops, each by delay buffers ahead of whichever is early. A slice's flops are clocked at its pin's arrival
# plus its own insertion delay. The spine is common to both sides, so clock_balance_target can stay near zero.
unset_clock_latency [get_pins u_slice*/core_clk]
set_propagated_clock [all_clocks]
set delay_buffers {}
set clock_delay_step 23.0
foreach step {gates slice} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [tap_arrivals]
    set inserted 0
    dict for {k tap} $band_taps {
      set found [dict get $arrivals $k]
      if {$step eq "gates"} {
        if {![dict exists $tap gates] || ![dict exists $tap flops]} {
          continue
        }
        set lag [expr {[dict get $found gates] - [dict get $found flops]}]
        set early [expr {$lag > 0 ? [dict get $tap flops] : [dict get $tap gates]}]
      } else {
        set lag [expr {[dict get $found slice] + $clock_balance_target - [dict get $found band]}]
        set early [expr {$lag > 0 ? [dict get $tap tap] : [dict get $tap slice]}]
      }
      set count [buffers_for $lag]
      puts [format "Clock balance, %s round %d, tap %d: lag %+.1f ps, %d delay buffers ahead of %s" $step $round $k \
        $lag $count [$early getName]]
      delay_ahead $early $count
      incr inserted $count
    }
    if {!$inserted} {
      break
    }
  }
}
set arrivals [tap_arrivals]
dict for {k found} $arrivals {
  puts [format "Clock balance: tap %d band flops %.1f ps, slice flops %.1f ps at SS" $k [dict get $found band] \
    [dict get $found slice]]
}
puts "Clock balance: [llength $delay_buffers] delay buffers"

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

# delay the clock gates whose enable is late
# A clock gate is clocked ahead of its flops by its own delay and its subtree's, so its enable has that much less of
# the cycle than a flop's data. In the trial of this tree, the broadcast's gate, whose enable comes from the walk
# queue at the east end, missed by 38.5 ps after setup repair while its 94 flops' paths kept +212 ps. A gate whose
# enable has less than the band's extra margin after setup repair takes delay buffers ahead of its clock pin, as
# many as its flops' own paths can give up, so that its flops launch and capture that much later. Such an enable
# crosses the band as the crossbar does, and loses as much to the routed wires.
set gate_delays 0
set gate_margin $band_setup_extra
# A path found is freed by the next search, so each slack is read at once.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [lindex [find_timing_paths -to [get_pins -of_objects $cell -filter "lib_pin_name == ENA"] \
    -path_delay max] 0]
  if {$enable eq ""} {
    continue
  }
  set enable_slack [get_property $enable slack]
  if {$enable_slack >= $gate_margin} {
    continue
  }
  set flops [clock_flops_below [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
  set launch [lindex [find_timing_paths -from $flops -path_delay max] 0]
  set room [expr {$launch eq "" ? 0 : [get_property $launch slack] - $setup_margin}]
  set count [expr {min(int(ceil(($gate_margin - $enable_slack) / $clock_delay_step)), int(floor($room / $clock_delay_step)))}]
  puts [format "Clock gate %s: enable %.1f ps, its flops' paths %.1f ps, %d delay buffers" [get_full_name $cell] \
    $enable_slack [expr {$room + $setup_margin}] [expr {max($count, 0)}]]
  if {$count > 0} {
    delay_ahead [sta::sta_to_db_inst $cell] $count CLK
    incr gate_delays $count
  }
}
puts "Clock gates: $gate_delays delay buffers ahead of late gates"
estimate_parasitics -placement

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

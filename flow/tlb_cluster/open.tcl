# Cluster top session
# A stage sets input to the database it starts from, then sources this file.

set root $::env(PROJECT_ROOT)
set build $::env(CLUSTER_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# libraries of each corner
# Placement works at the slow corner alone. A stage that repairs hold sets corners to {ss ff} before it
# sources this file.
if {![info exists corners]} {
  set corners {ss}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set kit_corner [string toupper $corner]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty {*}$corner_option $::env(SLICE_VIEWS)/tlb_slice_$corner.lib
}

# design and constraints
read_db $build/$input.odb
set constraints $root/constraints/tlb_cluster.func.sdc
read_constraints $constraints
set block [ord::get_db_block]

# Return the slice's own insertion delay at its clock pin for a corner, the rise of the view's max_clock_tree_path
# or, with min, of its min_clock_tree_path. The tree builder balances against the first.
proc slice_insertion {corner {type max}} {
  set file [open $::env(SLICE_VIEWS)/tlb_slice_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set block [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
  if {$start < 0 || ![regexp $pattern $block -> rise]} {
    error "no ${type}_clock_tree_path on core_clk in tlb_slice_$corner.lib"
  }
  return $rise
}

# slice clock pins before the tree
# With ideal clocks the timer takes each slice's own tree out of the view's arcs, the latest insertion
# (max_clock_tree_path) from its clock-to-output arcs and the earliest (min_clock_tree_path) from its checks. Checks
# at flops clocked late inside the slice would then read up to the difference too well, so the slices' clock pins
# get that difference as early latency, which setup checks capture with. Until the build of commit 9176154 the pins
# also got the whole insertion as latency, which read the requests 332 ps too well and the grants 207 ps too badly
# before the tree.
if {![info exists ::clock_tree_built]} {
  set corner [lindex $corners 0]
  set_clock_latency -max 0 [get_pins u_slice*/core_clk]
  set_clock_latency -min [expr {[slice_insertion $corner min] - [slice_insertion $corner]}] [get_pins u_slice*/core_clk]
}

# Return the flops' clock pins below a clock net, through clock buffers and clock gates.
proc clock_flops_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {[string match ICG* $cell] || [string match BUF* $cell]} {
      lappend found {*}[clock_flops_below [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      lappend found $pin
    }
  }
  return $found
}

# keep the weakest buffers off the band's long nets
# Design repair buffers a long net with the smallest buffer that meets the transition target, and timing repair
# sized few of them up: in the build of commit 353ed09 the crossbar requests crossed the band on chains of BUFx2
# and BUFx3 at about 160 ps per 100 um at SS, where the plan allows 70. Design and setup repair leave them out, and
# hold repair, which wants small delays, may use them.
set weak_buffers {BUFx2_ASAP7* BUFx3_ASAP7*}
proc keep_weak_buffers_out {} {
  set_dont_use $::weak_buffers
}
proc let_weak_buffers_in {} {
  unset_dont_use $::weak_buffers
}

# Read a routed stage's extracted parasitics for each corner.
proc read_stage_parasitics {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/$stage.spef
  }
}

# parasitics estimate
# The platform's values for M1, M8 and M9, and for M2 to M7, the vias and the placement estimate the values fitted
# to the extraction of a routed build of this top. With the platform's values, routed loads were 1.23 times the
# placement estimate over nets longer than 30 um (build of commit 00c48a5).
source $platform/setRC.tcl
source $root/flow/tlb_cluster/wire_rc.tcl

# cells kept out of repair
# The platform's list, plus DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# repair targets
# Repair aims at the B0 stepping's 90 ps on data while the SDC keeps the specification's 120 ps. Aimed at 90 ps
# on the platform's estimate, the routed top of commit 00c48a5 had 2,586 data pins over 90 ps at SS, more than the
# 3% of its instances that the B0 ECO may change. The fitted estimate now matches the routed loads on average, and
# the stage after routing repairs to the same 90 ps on the extracted wires. This timer does not apply the -clock_path
# limit, so the tree stage keeps the clocks' transitions itself.
proc set_repair_targets {} {
  set_max_transition 90 [current_design]
  set_max_transition 70 -clock_path [all_clocks]
}

# tighten the band's long paths for repair
# The band's long wires lose more to routing than the estimates show: in the build of commit 353ed09 the crossbar
# requests from the slices to the bank arbiters read -12.2 ps on the global route's estimate and -122.0 ps
# extracted, 75 ps of it on the data path. While repairing on an estimate, the setup uncertainty at the clock pins
# that capture these paths, the bank arbiters' registers and the slices, is raised by band_setup_extra ps, and
# restored after.
set band_setup_extra 60
proc band_capture_pins {} {
  return [concat [get_pins -hierarchical u_bank_arbiter*/*/CLK] [get_pins u_slice*/core_clk]]
}
proc sdc_setup_uncertainty {} {
  global constraints
  set file [open $constraints]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> value]} {
    error "no setup uncertainty for all clocks in $constraints"
  }
  return $value
}
proc tighten_band_paths {} {
  set_clock_uncertainty -setup [expr {[sdc_setup_uncertainty] + $::band_setup_extra}] [band_capture_pins]
}
proc restore_band_paths {} {
  set_clock_uncertainty -setup [sdc_setup_uncertainty] [band_capture_pins]
}

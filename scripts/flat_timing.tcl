# Flat cluster timing
# Run by scripts/flat_timing.sh, one mode and one corner a session.

# Return a setting from the environment, or its default.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
set kind [setting FLAT_KIND routed]
set out [setting FLAT_OUT build/checks]
set top_netlist [setting FLAT_TOP_NETLIST build/tlb_cluster/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/tlb_cluster/6_final.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST build/tlb_slice/6_final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/tlb_slice/6_final.spef]
set top_signoff [setting FLAT_TOP_SIGNOFF build/signoff-top/report.json]
set slice_signoff [setting FLAT_SLICE_SIGNOFF build/signoff-slice/report.json]
# Every driver with a load must carry parasitics. Unloaded ones, such as unused SRAM outputs, are not counted.
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]
set label "flat_timing $mode [string toupper $corner]"
set report_file $out/flat_timing_${mode}_$corner.txt
set summary_file $out/flat_timing_${mode}_$corner.summary
file delete -force $report_file $summary_file
sta::set_thread_count [setting FLAT_THREADS 2]

# Print the reason, and stop the session with the status that the driver reads as "could not run".
proc give_up {message} {
  global label
  puts "$label: ERROR: $message"
  exit 1
}

# Print a step with the minutes since the start.
set start [clock seconds]
proc step {message} {
  global label start
  puts [format "%s: %4.1f min, %s" $label [expr {([clock seconds] - $start) / 60.0}] $message]
}

# Run a command and return what it printed, stopping on an error or on any warning that allowed doesn't match.
proc quietly {what script {allowed {^$}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    give_up "$what: $message"
  }
  set warnings {}
  foreach warning [regexp -all -inline -line {^Warning.*$} $log] {
    if {![regexp $allowed $warning]} {
      lappend warnings $warning
    }
  }
  if {[llength $warnings]} {
    give_up "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $log
}

# check the inputs
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set liberty_dir $platform/lib/NLDM
set kit_corner [string toupper $corner]
# the revision's constraints: constraints/tlb_cluster for A0, constraints/tlb_cluster_b0 for B0
set sdc [setting FLAT_SDC_STEM constraints/tlb_cluster].$mode.sdc
# Read the library versions that the platform and the flow name. The platform also ships a newer SIMPLE
# library at FF, which neither reads.
set libraries {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
      SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
    lappend libraries $liberty_dir/asap7sc7p5t_$name
  }
}
foreach sram {fakeram_32x46 fakeram7_256x34 fakeram_256x64} {
  lappend libraries $liberty_dir/$sram.lib
}
set parasitics [expr {$top_spef ne "none" || $slice_spef ne "none"}]
if {$kind eq "routed" && ($top_spef eq "none" || $slice_spef eq "none")} {
  give_up "a routed run needs the parasitics of both levels"
}
foreach file [concat $libraries [list $top_netlist $slice_netlist $sdc]] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
foreach file [list $top_spef $slice_spef] {
  if {$file ne "none" && ![file readable $file]} {
    give_up "missing parasitics $file"
  }
}
puts "$label: $kind inputs"
puts "  top    $top_netlist, parasitics $top_spef"
puts "  slice  $slice_netlist, parasitics $slice_spef"
puts "  constraints $sdc"

# read the libraries of the corner
# ASAP7's SIMPLE libraries have timing groups from output pins.
suppress_msg 1212
step "reading [llength $libraries] libraries"
foreach file $libraries {
  quietly "read_liberty $file" {read_liberty $file}
}

# link the top with the slice as a module
step "linking tlb_cluster"
quietly "read_verilog $top_netlist" {read_verilog $top_netlist}
quietly "read_verilog $slice_netlist" {read_verilog $slice_netlist}
# Taps, fill and decaps have no Liberty and no signal pins, so they link as empty black boxes.
set physical_only {module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ not found}
quietly "link_design" {link_design tlb_cluster} $physical_only
set slices [get_cells u_slice*]
if {[llength $slices] != 8} {
  give_up "expected 8 slice instances, found [llength $slices]"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical] || [get_property $slice ref_name] ne "tlb_slice"} {
    give_up "[get_full_name $slice] is not linked to the slice's netlist"
  }
}

# count the leaf instances, and make sure that only taps and fill lack a Liberty cell
set leaf_cells 0
set slice_cells 0
set left_out 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr leaf_cells
  if {[string match u_slice0/* [get_full_name $cell]]} {
    incr slice_cells
  }
  if {[get_property $cell liberty_cell] eq "NULL"} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
      give_up "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
    incr left_out
  }
}
puts "$label: $leaf_cells leaf instances, $slice_cells in each slice, $left_out taps and fill as black boxes"

# read the parasitics, the slice's once for each instance
if {$parasitics} {
  step "reading the top's parasitics"
  quietly "read_spef $top_spef" {read_spef $top_spef}
  foreach slice $slices {
    set path [get_full_name $slice]
    step "reading the slice's parasitics for $path"
    quietly "read_spef -path $path" {read_spef -path $path $slice_spef}
  }
}

# The SRAMs have a typical view only. The slice's own constraints derate them by 10%, and the top's do not
# name them, so the derate is set here, ahead of the constraints to avoid timing the design twice.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# read the mode's constraints on the built tree
step "reading $sdc"
set ::clock_tree_built 1
quietly "read_sdc $sdc" {read_sdc $sdc}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# count the nets without parasitics
step "checking annotation"
source [file join [file dirname [file normalize [info script]]] annotation.tcl]
lassign [unannotated_drivers] unannotated unloaded partial
puts "$label: [llength $unannotated] loaded drivers lack parasitics, $unloaded drivers without a load"
if {$parasitics && [llength $unannotated] > $unannotated_max} {
  puts "  [join [lrange $unannotated 0 9] "\n  "]"
  give_up "[llength $unannotated] loaded drivers lack parasitics, more than $unannotated_max"
}

# measure the worst slack and its sum
step "timing"
set figures {}
set raw_worst {}
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  dict set raw_worst $side $worst
  set total [total_negative_slack -$delay]
  foreach value [list $worst $total] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      give_up "$side slack is not a measured figure ($value)"
    }
  }
  lappend figures ${side}_wns_ps [format %.1f $worst] ${side}_tns_ps [format %.1f $total]
}

# Name the level of a pin: a slice instance or the top.
proc level_of {pin} {
  if {[regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

# sort the endpoints of each level by slack
step "sorting [sta::endpoint_count] endpoints"
foreach pin [sta::endpoints] {
  set level [expr {[level_of $pin] eq "top" ? "top" : "slice"}]
  lappend ends(setup,$level) [list [get_property $pin slack_max] $pin]
  lappend ends(hold,$level) [list [get_property $pin slack_min] $pin]
}

# Split the worst slack by where the path starts and ends, from the worst path to each of the worst
# endpoints of each level. A class with no path among them is bounded by the last of those endpoints.
set worst_count 50
set classes {in_slices into_slices out_of_slices in_top}
foreach {side delay} {setup max hold min} {
  foreach class $classes {
    set class_worst($class) {}
  }
  foreach level {slice top} {
    set sorted [lsort -real -index 0 $ends($side,$level)]
    set bound($level) [lindex $sorted [expr {min($worst_count, [llength $sorted]) - 1}] 0]
    set pins [lmap entry [lrange $sorted 0 [expr {$worst_count - 1}]] {lindex $entry 1}]
    foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count $worst_count -endpoint_path_count 1] {
      set start [level_of [get_property $path startpoint]]
      set end [level_of [get_property $path endpoint]]
      if {$start eq $end} {
        set class [expr {$end eq "top" ? "in_top" : "in_slices"}]
      } else {
        set class [expr {$end eq "top" ? "out_of_slices" : "into_slices"}]
      }
      set slack [get_property $path slack]
      if {$class_worst($class) eq "" || $slack < $class_worst($class)} {
        set class_worst($class) $slack
      }
    }
  }
  foreach class $classes {
    set value $class_worst($class)
    if {$value eq ""} {
      set level [expr {$class in {in_slices into_slices} ? "slice" : "top"}]
      set value [format ">=%.1f" $bound($level)]
    } else {
      set value [format %.1f $value]
    }
    lappend figures ${side}_${class}_ps $value
  }
}
lappend figures unannotated_drivers [llength $unannotated]

# Return a sign-off run's worst slack of one mode and corner in ps, or "none" without that run.
proc signoff_slack {report side mode corner} {
  if {![file readable $report]} {
    return none
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -nocase "\"${side}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE\]+)" $text -> value]} {
    return none
  }
  return [format %.1f [expr {1000 * $value}]]
}

# compare with each level timed alone by sign-off, the top on the slice's views
foreach {level report} [list top $top_signoff slice $slice_signoff] {
  foreach side {setup hold} {
    set alone [signoff_slack $report $side $mode $corner]
    lappend figures ${side}_${level}_alone_ps $alone
  }
}
foreach side {setup hold} {
  set alone [dict get $figures ${side}_top_alone_ps]
  if {$alone ne "none"} {
    lappend figures ${side}_flat_minus_top_alone_ps [format %.1f [expr {[dict get $figures ${side}_wns_ps] - $alone}]]
  }
}

# write the report
set file [open $report_file w]
puts $file "Flat timing of tlb_cluster, mode $mode, corner $kit_corner ($kind)"
puts $file "top netlist $top_netlist, parasitics $top_spef"
puts $file "slice netlist $slice_netlist, parasitics $slice_spef, read for [llength $slices] instances"
puts $file "constraints $sdc, propagated clocks"
puts $file "$leaf_cells leaf instances, $left_out of them taps and fill"
puts $file ""
dict for {name value} $figures {
  puts $file [format "%-22s %s" $name $value]
}
puts $file ""
close $file
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# write the summary line
set line "$label $kind"
dict for {name value} $figures {
  append line " $name=$value"
}
set file [open $summary_file w]
puts $file $line
close $file
puts $line
puts "$label: wrote $report_file"

# Exit 2 on a timing miss, so that the driver can tell it from a run that could not complete. The verdict reads the
# timer's own figures: the report's are rounded to 0.1 ps, and a miss of 0.014 ps read -0.0 there and passed.
if {[dict get $raw_worst setup] < 0 || [dict get $raw_worst hold] < 0} {
  puts "$label: FAIL, negative slack"
  exit 2
}
puts "$label: PASS"
exit 0

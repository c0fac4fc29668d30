# B0 margin on a routed level

# Return a setting from the environment, or its default.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting B0_LEVEL tlb_slice]
set build [setting B0_BUILD build/$level]
set odb [setting B0_ODB $build/6_final.odb]
set spef [setting B0_SPEF $build/6_final.spef]
set slice_views [setting SLICE_VIEWS build/tlb_slice/views]
set out [setting B0_OUT build/checks]
set label "b0_margin $level"
set report_file $out/b0_margin_$level.txt
file mkdir $out
file delete -force $report_file
set_thread_count [setting B0_THREADS 2]

# B0 limits and the change allowance
set data_slew_limit 90
set clock_slew_limit 70
set hold_slack_limit 5
set change_fraction 0.03
set modes {func shift}
set corners {ss ff}

# Print the reason and stop with the status that means "could not run".
proc give_up {message} {
  puts "$::label: ERROR: $message"
  puts "$::label: FAIL, could not run"
  exit 1
}

set start [clock seconds]
proc step {message} {
  puts [format "%s: %4.1f min, %s" $::label [expr {([clock seconds] - $::start) / 60.0}] $message]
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
  foreach warning [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $log] {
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
# The slice reads the SRAMs' typical views, as its flow does. The top reads the slice's views of each corner.
set liberty_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach corner $corners {
  set kit_corner [string toupper $corner]
  set libraries($corner) {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
        SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      lappend libraries($corner) $liberty_dir/asap7sc7p5t_$name
    }
  }
  switch $level {
    tlb_slice {
      foreach sram {fakeram_32x46 fakeram7_256x34 fakeram_256x64} {
        lappend libraries($corner) $liberty_dir/$sram.lib
      }
    }
    tlb_cluster {
      lappend libraries($corner) $slice_views/tlb_slice_$corner.lib
    }
    default {
      give_up "unknown level $level"
    }
  }
}
foreach mode $modes {
  set sdc($mode) constraints/$level.$mode.sdc
}
foreach file [concat $libraries(ss) $libraries(ff) [list $odb $spef $sdc(func) $sdc(shift)]] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
puts "$label: database $odb"
puts "$label: parasitics $spef"

# The port budgets in the SDCs are taken from the clock arrival when they are read, so each mode is timed in a
# session of its own, with the parasitics read first, as the flow times its routed stages.
set mode [setting B0_MODE ""]
if {$mode ne ""} {
  append label " $mode"
}

# run each mode in its own session, then add up
if {$mode eq ""} {
  set figures_of {}
  foreach mode $modes {
    set part $out/b0_margin_${level}_$mode.part
    file delete -force $part
    puts "$label: timing mode $mode in its own session"
    set ::env(B0_MODE) $mode
    set ::env(B0_PART) $part
    if {[catch {exec [info nameofexecutable] -no_init -threads [setting B0_THREADS 2] -exit [info script] \
        >@ stdout 2>@ stderr} message]} {
      give_up "the session of mode $mode failed: [lindex [split $message \n] end]"
    }
    if {![file readable $part]} {
      give_up "the session of mode $mode wrote no $part"
    }
    set file [open $part]
    dict set figures_of $mode [read $file]
    close $file
  }
  unset ::env(B0_MODE)

  # Add up the modes. A pin or endpoint found in both modes counts once, since one change serves both.
  set instances {}
  set data_pins {}
  set clock_pins {}
  set hold_all {}
  set figures {}
  foreach mode $modes {
    set found [dict get $figures_of $mode]
    lappend instances [dict get $found instances]
    foreach {kind name} {data_pins data clock_pins clock} {
      foreach entry [dict get $found $kind] {
        lassign $entry pin slew
        if {![dict exists [set $kind] $pin] || $slew > [dict get [set $kind] $pin]} {
          dict set $kind $pin $slew
        }
      }
    }
    foreach corner $corners {
      lassign [dict get $found hold $corner] worst ends
      lappend figures [list hold_under_5ps_${mode}_$corner [llength $ends] [format "worst %.1f ps" $worst]]
      foreach end $ends {
        dict set hold_all $end 1
      }
    }
  }
  if {[llength [lsort -unique $instances]] != 1} {
    give_up "the sessions counted different instances: $instances"
  }
  set instances [lindex $instances 0]
  set allowance [expr {int(floor($change_fraction * $instances))}]

  # Return the worst of a dictionary's values, or 0 without any.
  proc worst_of {values} {
    return [expr {[dict size $values] ? [tcl::mathfunc::max {*}[dict values $values]] : 0.0}]
  }

  # one figure a line
  set total [expr {[dict size $data_pins] + [dict size $clock_pins] + [dict size $hold_all]}]
  set figures [concat \
    [list [list instances $instances "standard cells without fill and taps"]] \
    [list [list allowance_3pct $allowance {}]] \
    [list [list data_pins_over_90ps_ss [dict size $data_pins] [format "worst %.1f ps, both modes" [worst_of $data_pins]]]] \
    [list [list clock_pins_over_70ps_ss [dict size $clock_pins] [format "worst %.1f ps, both modes" [worst_of $clock_pins]]]] \
    $figures \
    [list [list hold_under_5ps_endpoints [dict size $hold_all] "every mode and corner, each endpoint once"]] \
    [list [list total $total [format "%.2f%% of instances, pins and endpoints" [expr {100.0 * $total / $instances}]]]]]

  # The verdict takes each figure and their total against the allowance, since every pin and endpoint can need
  # its own added or resized instance.
  set over {}
  foreach figure [lrange $figures 2 end] {
    lassign $figure name value
    if {$value > $allowance} {
      lappend over $name
    }
  }
  set verdict [expr {[llength $over] ? "FAIL, over 3% of instances: [join $over {, }]" : "PASS, within 3% of instances"}]

  set lines {}
  foreach figure $figures {
    lassign $figure name value note
    lappend lines [string trimright [format "%-28s %8s  %s" $name $value $note]]
  }
  foreach line $lines {
    puts "$label: $line"
  }
  puts "$label: $verdict"

  # write the report
  set file [open $report_file w]
  puts $file "B0 margin of $level on the routed database"
  puts $file "database $odb, parasitics $spef read for each corner"
  puts $file "constraints [join [lmap mode $modes {set sdc($mode)}] {, }], propagated clocks"
  puts $file "limits: data transition $data_slew_limit ps and clock transition $clock_slew_limit ps at SS,\
    hold slack $hold_slack_limit ps at SS and FF"
  puts $file ""
  puts $file [join $lines \n]
  puts $file ""
  puts $file "verdict $verdict"
  puts $file ""
  foreach {kind limit} [list clock $clock_slew_limit data $data_slew_limit] {
    puts $file "$kind pins over $limit ps at SS, worst first"
    foreach {pin slew} [lsort -stride 2 -index 1 -real -decreasing [set ${kind}_pins]] {
      puts $file [format "  %-60s %7.1f ps" $pin $slew]
    }
    puts $file ""
  }
  close $file
  foreach mode $modes {
    file delete -force $out/b0_margin_${level}_$mode.part
  }
  puts "$label: wrote $report_file"

  if {[llength $over]} {
    exit 2
  }
  exit 0
}


# read the libraries of each corner, the database, the parasitics and the mode's constraints
# ASAP7's SIMPLE libraries have timing groups from output pins. The kit's SIMPLE file at FF holds a newer
# library whose half adders and XOR cells have a few arcs that the SS library lacks. The flow reads the same
# files, so those warnings are let through, as is the second reading of an SRAM's one typical view.
suppress_message STA 1212
step "reading the libraries"
define_corners {*}$corners
foreach corner $corners {
  foreach file $libraries($corner) {
    quietly "read_liberty $file" {read_liberty -corner $corner $file} \
      {STA-1111|STA-1140\] .*/fakeram\w+\.lib}
  }
}
step "reading $odb"
quietly "read_db $odb" {read_db $odb}
foreach corner $corners {
  step "reading $spef for [string toupper $corner]"
  quietly "read_spef $spef" {read_spef -corner $corner $spef}
}
step "reading $sdc($mode)"
set ::clock_tree_built 1
quietly "read_sdc $sdc($mode)" {read_sdc $sdc($mode)}
set_propagated_clock [all_clocks]

# Replace the SDC's transition limit with B0's data limit.
set_max_transition $data_slew_limit [current_design]

# count the instances that the allowance is taken of
set block [ord::get_db_block]
set instances 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr left_out
    continue
  }
  incr instances
}
puts "$label: $instances standard cells without fill and taps, $left_out macros, fill and taps left out"

# Stop when a driver with a load has no parasitics. Unused SRAM outputs drive nets without wires.
step "checking annotation"
source [file join [file dirname [file normalize [info script]]] annotation.tcl]
lassign [unannotated_drivers] unannotated unloaded partial_count
puts "$label: [llength $unannotated] loaded drivers lack parasitics, $partial_count partly annotated,\
  $unloaded drivers without a load"
if {[llength $unannotated] || $partial_count} {
  give_up "[llength $unannotated] loaded drivers lack parasitics, the first [lindex $unannotated 0]"
}

# Measure the clock pins and clock ports directly. The checker in this OpenSTA applies no -clock_path limit:
# with 20 ps set on the clock paths of the routed slice it reported no clock pin, while clock pins reached
# 82.8 ps. A pin's slew is its worst over the corners, which is the SS corner's on the same parasitics.
step "transitions at SS"
set clock_objects {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_objects $pin
  }
}
foreach clock [all_clocks] {
  lappend clock_objects {*}[get_property $clock sources]
}
if {![llength $clock_objects]} {
  give_up "no clock pins found"
}
set clock_names {}
set clock_pins {}
foreach object $clock_objects {
  set name [get_full_name $object]
  dict set clock_names $name 1
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    give_up "no transition at clock pin $name"
  }
  if {$slew > $clock_slew_limit} {
    lappend clock_pins [list $name $slew]
  }
}

# Collect the data pins over 90 ps at SS from the checker's report.
set log [quietly "report_check_types" {report_check_types -max_slew -violators -scenes ss -digits 2}]
set data_pins {}
foreach line [split $log \n] {
  if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    give_up "unparsed line in the transition report: $line"
  }
  if {abs($limit - $data_slew_limit) > 0.01} {
    give_up "pin $pin has a transition limit of $limit ps, not $data_slew_limit"
  }
  if {![dict exists $clock_names $pin]} {
    lappend data_pins [list $pin $slew]
  }
}
puts "$label: [llength $data_pins] data pins over $data_slew_limit ps, [llength $clock_pins] of\
  [dict size $clock_names] clock pins and ports over $clock_slew_limit ps"

# Collect the hold endpoints with less than 5 ps of slack, the hold uncertainty that B0 adds, at each corner.
set hold {}
foreach corner $corners {
  step "hold endpoints at [string toupper $corner]"
  set worst [worst_slack -min -scene $corner]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    give_up "hold slack at $corner is not a measured figure ($worst)"
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_slack_limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  dict set hold $corner [list $worst [dict keys $ends]]
}

# hand the mode's findings to the driver
set file [open $::env(B0_PART) w]
puts $file [list instances $instances data_pins $data_pins clock_pins $clock_pins hold $hold]
close $file
puts "$label: mode $mode done"
exit 0

# Slice timing views and abstract

source flow/load.tcl
source flow/tlb_slice/settings.tcl

set stage $::env(SLICE_VIEW_STAGE)
set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEW_DIR)
file mkdir $views

# Load one corner only. With several loaded, the fast view takes the slow corner's clock to output.
load_stage $build/$stage.odb [list $corner]
read_constraints constraints/tlb_slice.views.sdc

# Read the routed parasitics, or estimate them on the placed database with an ideal clock.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set_propagated_clock [all_clocks]
  set source "$stage with extracted parasitics and the built clock tree"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "$stage with estimated parasitics and an ideal clock"
}

# The model counts source latency into its arcs, and the top gives its own.
set_clock_latency -source 0 [all_clocks]
set view $views/tlb_slice_$corner.lib
write_timing_model -library_name tlb_slice_$corner -cell_name tlb_slice $view
puts "Wrote $view from $source"

# add the derates' share to the input checks
# The model is written without the on-chip variation derates, which it ignores, while flat timing applies them to
# the slice's own data and clock paths. Paths into the slices read 19.7 ps worse in flat timing than at the top
# (build of commit 00c48a5). Each input's setup and hold check grows by what the functional SDC's derates take
# from its worst path inside the slice, measured here with the pin launched at the clock's edge.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] core_clk]
set_input_delay 0 -clock core_clk [get_ports $inputs]
proc input_slacks {inputs} {
  set slacks {}
  foreach input $inputs {
    foreach check {max min} {
      set path [lindex [find_timing_paths -from [get_ports $input] -path_delay $check] 0]
      if {$path ne ""} {
        dict set slacks $input $check [get_property $path slack]
      }
    }
  }
  return $slacks
}
set nominal [input_slacks $inputs]
set sdc [open $constraints]
foreach line [split [read $sdc] "\n"] {
  if {[string match set_timing_derate* $line]} {
    eval $line
  }
}
close $sdc
set derated [input_slacks $inputs]
set extra {}
dict for {input checks} $nominal {
  dict for {check slack} $checks {
    dict set extra $input $check [expr {$slack - [dict get $derated $input $check]}]
  }
}

# Rewrite the scalar check values of each input in the written view.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set changed 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
    set type [expr {$kind eq "setup" ? "max" : "min"}]
    if {![dict exists $extra $pin $type]} {
      error "$view: no measured path for the $kind check of $pin"
    }
  } elseif {[regexp {timing_type} $line]} {
    set type ""
  } elseif {$type ne "" && [regexp {_constraint\(} $line] && ![regexp {_constraint\(scalar\)} $line]} {
    error "$view: the $type check of $pin is not a scalar"
  } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + [dict get $extra $pin $type]}] $tail]
    incr changed
  }
  lappend patched $line
}
if {!$changed} {
  error "$view: no input check found to add the derates to"
}
set file [open $view w]
puts -nonewline $file [join $patched "\n"]
close $file
set setup_extra [lmap {input checks} $extra {expr {[dict exists $checks max] ? [dict get $checks max] : 0}}]
puts [format "Added the derates' share to %d check values of %d inputs, setup up to %.1f ps" $changed \
  [dict size $extra] [tcl::mathfunc::max {*}$setup_extra]]

# write the abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/tlb_slice.lef
  puts "Wrote $views/tlb_slice.lef"
}

# Cluster top clock skew and insertion delay

set corners {ss ff}
set input [expr {[info exists ::env(CLUSTER_CLOCK_STAGE)] ? $::env(CLUSTER_CLOCK_STAGE) : "4_cts"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
puts "Clock report on $build/$input.odb with the slice views of [string trim [exec cat $::env(SLICE_VIEWS)/SOURCE]]"
set_propagated_clock [all_clocks]

# read extracted parasitics where the stage has them, else estimate
if {[file exists $build/$input.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
  }
  puts "Parasitics: $build/$input.spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
}
report_wns
report_worst_slack -min

# Return {scene clock latency} for the late or early rise at a clock pin.
proc rise_latencies {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index scene transition clock
    lappend found [list $scene $clock [expr {[$path arrival] * 1e12}]]
  }
  $paths finish
  return $found
}

# collect the late and early latency of every sink, by class
set sinks {}
foreach pin [get_pins -hierarchical {*/CLK */core_clk}] {
  set name [get_name [[$pin instance] cell]]
  if {$name eq "tlb_slice"} {
    lappend sinks [list slice $pin]
  } elseif {[string match ICG* $name]} {
    lappend sinks [list clock_gate $pin]
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    lappend sinks [list flop $pin]
  }
}
set latencies {}
set clocks {}
foreach entry $sinks {
  lassign $entry class pin
  foreach side {max min} {
    foreach found [rise_latencies $pin $side] {
      lassign $found scene clock value
      dict lappend latencies [list $clock $scene $class $side] $value
      dict set clocks $clock 1
    }
  }
}

if {![dict size $clocks]} {
  error "no clock arrival found at any clock pin"
}

# print per clock and corner the insertion delay and the spread of each class of sink
foreach clock [dict keys $clocks] {
  foreach corner $corners {
    puts "\nClock $clock, corner [string toupper $corner]"
    puts [format "  %-11s %6s %9s %9s %9s %9s" sinks count "min ps" "mean ps" "max ps" "skew ps"]
    set flop_mean 0
    foreach class {flop clock_gate slice} {
      if {![dict exists $latencies [list $clock $corner $class max]]} {
        continue
      }
      set late [dict get $latencies [list $clock $corner $class max]]
      set early [dict get $latencies [list $clock $corner $class min]]
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
      if {$class eq "flop"} {
        set flop_mean $mean
      }
      puts [format "  %-11s %6d %9.1f %9.1f %9.1f %9.1f" $class [llength $late] $low $mean $high [expr {$high - $low}]]
    }
    puts [format "CLOCK %s %s insertion_ps %.1f" $clock $corner $flop_mean]

    # across the hierarchy
    # A slice's flops are clocked at its pin's arrival plus the slice's own insertion delay.
    if {[dict exists $latencies [list $clock $corner slice max]]} {
      set inside [slice_insertion $corner]
      set offsets {}
      foreach late [dict get $latencies [list $clock $corner slice max]] \
          early [dict get $latencies [list $clock $corner slice min]] {
        lappend offsets [expr {($late + $early) / 2 + $inside - $flop_mean}]
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      puts [format "  slice flops at the pin plus %.1f ps inside: %+.1f to %+.1f ps from the top's flops" $inside $low $high]
      puts [format "HIERARCHY %s %s slice_minus_top_ps %.1f %.1f" $clock $corner $low $high]

      # The slice's own report measures its flops' mean from its port, with the port's driving cell.
      set slice_report $root/build/tlb_slice/logs/6_clock_report.log
      if {[file exists $slice_report]} {
        set file [open $slice_report]
        set text [read $file]
        close $file
        if {[regexp "CLOCK $clock $corner insertion_ps (\\S+)" $text -> own]} {
          set pins [dict get $latencies [list $clock $corner slice max]]
          set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
          puts [format "  slice flops by the slice's own report (%.1f ps from its port): %+.1f ps from the top's flops" \
            $own [expr {$pin_mean + $own - $flop_mean}]]
        }
      }
    }
  }
}

# insertion and skew by tap
# Each tap of the spine clocks one column's band flops, directly and through its clock gates. Skew is the spread of
# the late arrivals, so that the derates' spread between early and late stays out of it, and the band's skew is that
# of every tap's flops together.
set block [ord::get_db_block]
foreach corner $corners {
  puts "\nTaps of core_clk, corner [string toupper $corner]"
  puts [format "  %-4s %6s %9s %9s %9s %9s %11s" tap flops "min ps" "mean ps" "max ps" "skew ps" "slice ps"]
  puts "  late arrivals; the slice's flops at its pin plus its own insertion delay"
  set band {}
  set taps 0
  for {set k 0} {[$block findInst band_clock_tap_$k] ne "NULL"} {incr k} {
    set late {}
    set early {}
    foreach pin [clock_flops_below [get_nets -of_objects [get_pins band_clock_tap_$k/Y]]] {
      foreach side {max min} {
        foreach found [rise_latencies $pin $side] {
          lassign $found scene clock value
          if {$scene eq $corner && $clock eq "core_clk"} {
            lappend [expr {$side eq "max" ? "late" : "early"}] $value
          }
        }
      }
    }
    if {![llength $late]} {
      error "no core_clk arrival at the flops of tap $k"
    }
    set slice {}
    foreach side {max} {
      foreach found [rise_latencies [get_pins u_slice$k/core_clk] $side] {
        lassign $found scene clock value
        if {$scene eq $corner && $clock eq "core_clk"} {
          lappend slice [expr {$value + [slice_insertion $corner]}]
        }
      }
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    puts [format "  %-4d %6d %9.1f %9.1f %9.1f %9.1f %11.1f" $k [llength $late] $low $mean $high [expr {$high - $low}] \
      [expr {[lindex $slice 0]}]]
    lappend band $low $high
    incr taps
  }
  if {!$taps} {
    error "no tap of the clock spine found"
  }
  set skew [expr {[tcl::mathfunc::max {*}$band] - [tcl::mathfunc::min {*}$band]}]
  puts [format "BAND core_clk %s skew_ps %.1f taps %d" $corner $skew $taps]
}
puts ""

# skew between launching and capturing registers, with the slices' own insertion
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
}

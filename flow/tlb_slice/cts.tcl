# Slice clock tree and timing repair

source flow/load.tcl
source flow/tlb_slice/settings.tcl
source flow/tlb_slice/backend.tcl

load_stage $build/3_place.odb $repair_corners
read_constraints $constraints
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock net. The tree builder would give them a macro tree of their own,
# clocked well before the registers, so they join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
puts "Detached [llength $sram_clocks] SRAM clock pins"

# Build the tree. Dummy loads are left out, because with two corners loaded the tree builder finds no
# master for the dummy cell that it picks (CTS-0118).
set clock_buffer ${clock_buffer}_$primary_vt
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels \
  -repair_clock_nets -dont_use_dummy_load

# Return the nets below a clock net, through buffers alone, that drive registers or clock gates.
proc ungated_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[ungated_leaves [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of the ungated tree. The register tree's own leaves lie
# up to 120 um from some SRAMs, which then clocked 200 ps late and needed 1,900 more hold buffers. Most
# leaves near them feed clock gates and are reached a little earlier than the registers behind the gates,
# which eases the SRAMs' 50 ps of hold.
foreach entry $sram_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [ungated_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the clock tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s clock on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Buffer the clock port, so that the long wire to the tree's root has a driver of its own.
buffer_clock_port $clock_buffer

# Read the constraints again with the tree built, so that port delays count from the registers' mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns

# Repair to the B0 transition targets, as at placement.
set_max_transition $data_slew_target [current_design]
set_max_transition $clock_slew_target -clock_path [all_clocks]

# Repair with the scan enable free, so that the shift paths into SI get their hold buffers.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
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

save_stage $build/4_cts.odb

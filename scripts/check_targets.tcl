# Target checks on a final database
# Usage: CHECK_LEVEL=slice|top CHECK_DB=build/tlb_slice/6_final.odb openroad -no_init -exit scripts/check_targets.tcl

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_DB)
set failures 0

# Print one target's figure, its limit and the outcome, and count a failure.
proc outcome {name figure limit passed} {
  global failures level
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-5s %-28s %-28s limit %-28s %s" $level $name $figure $limit $word]
  if {!$passed} {
    incr failures
  }
}

# Stop where the check cannot run, such as on a missing input.
proc give_up {message} {
  global level
  puts "$level ERROR: $message"
  exit 1
}

# targets of the specification
set slvt_limit 25.0
set hold_buffer_limit 8.0
set utilization_target 54.0
set utilization_tolerance 3.0
# outline fixed at RTL freeze, in um
set slice_core {102.384 180.36}

# read the database
if {$level ni {slice top}} {
  give_up "CHECK_LEVEL must be slice or top, not $level"
}
if {![file readable $odb]} {
  give_up "no readable database $odb"
}
puts "$level: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [dict get {slice tlb_slice top tlb_cluster} $level]
if {[$block getName] ne $design} {
  give_up "$odb holds [$block getName], not $design"
}

# Sort the instances. Fill and decaps are physical only, and taps are counted apart from the logic.
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set macro_area 0.0
set slvt_count 0
set fill_count 0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill_count
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_count
    }
    # repair_timing -hold names each buffer that it inserts hold<N>
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters $name
    }
  }
}
if {!$cell_count} {
  give_up "$odb has no standard cells"
}
puts [format "$level: %d standard cells of %.1f um2, taps %.1f um2, macros %.1f um2, %d fill and decap cells left out" \
  $cell_count $cell_area $tap_area $macro_area $fill_count]

# SLVT share, at every level
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
outcome slvt_cells [format "%.1f%% (%d of %d)" $slvt_pct $slvt_count $cell_count] "at most $slvt_limit%" \
  [expr {$slvt_pct <= $slvt_limit}]

if {$level eq "slice"} {
  # outline
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  outcome core_outline [format "%.3f x %.3f um" $width $height] "[join $slice_core " x "] um" \
    [expr {abs($width - [lindex $slice_core 0]) < 0.001 && abs($height - [lindex $slice_core 1]) < 0.001}]

  # The specification's utilization counts cells, taps and SRAMs over the core, as sign-off's utilisation_pct.
  set core_area [expr {$width * $height}]
  set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  outcome utilization [format "%.2f%%" $utilization] "$utilization_target +- $utilization_tolerance%" \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]

  # The rows are cut under the SRAMs and their halos, so their area is what the cells can use.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "slice utilization of the rows (cells and taps over the core less SRAMs and halos): %.2f%% of %.1f um2" \
    [expr {100 * ($cell_area + $tap_area) / $row_area}] $row_area]

  # Hold buffers. Any other master under the repair's names means that the names no longer single them out.
  puts "slice hold buffers by master: $hold_masters"
  dict for {name count} $hold_masters {
    if {![regexp {^(BUF|HB)} $name]} {
      give_up "hold buffer name pattern also matches $count $name cells"
    }
  }
  if {!$hold_count} {
    give_up "no instance matches the hold repair's names hold<N>"
  }
  set hold_pct [expr {100 * $hold_area / $cell_area}]
  outcome hold_buffer_area [format "%.2f%% (%d, %.1f um2)" $hold_pct $hold_count $hold_area] "under $hold_buffer_limit%" \
    [expr {$hold_pct < $hold_buffer_limit}]

  # compare with sign-off's figure
  set signoff_report [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "build/signoff-slice/report.json"}]
  set signoff_utilization ""
  if {[file readable $signoff_report]} {
    set file [open $signoff_report]
    regexp {"utilisation_pct":\s*([-0-9.eE]+)} [read $file] -> signoff_utilization
    close $file
  }
  if {$signoff_utilization eq ""} {
    outcome utilization_vs_signoff "no utilisation_pct" "in $signoff_report" 0
  } else {
    outcome utilization_vs_signoff [format "%.2f%% against %.2f%%" $utilization $signoff_utilization] "0.05 points apart" \
      [expr {abs($utilization - $signoff_utilization) <= 0.05}]
  }
}

if {$failures} {
  puts "$level: targets missed: $failures"
  exit 1
}
puts "$level: all targets met"

# Cluster top global placement

set input 2_3_pdn
source [file join [file dirname [info script]] open.tcl]

# drop synthesis buffers
remove_buffers

# buffer every port
# Outputs get a stronger buffer, which drives the 10 fF outside load within the 90 ps repair target. buffer_ports
# skips inputs under case analysis, so the two test pins get their buffers by hand.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# region for a unit
# Region members stay inside it, and other cells are kept out of it, so each box is only about twice the unit's
# cell area and leaves the rest of the band free.
proc unit_region {name patterns x_centre y_top} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 121 "region $name: no instance matches $patterns"
  }
  set side [expr {sqrt(2.0 * $area)}]
  set height [expr {min($side, 50.0)}]
  set width [expr {2.0 * $area / $height}]
  set core [$block getCoreArea]
  set x1 [expr {$x_centre - $width / 2}]
  set x1 [expr {min(max($x1, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - $width)}]
  set y1 [expr {$y_top - $height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu [expr {$x1 + $width}]] [ord::microns_to_dbu $y_top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2, box %.1f x %.1f um at x %.1f" $name [llength $members] $area \
    $width $height $x_centre]
}

# bank arbiters under their slices
# Each bank's arbiter sits below its own slice, so that every slice's miss bus runs once along the band and each
# arbiter taps it where it passes.
# The boxes hang 5.4 um (20 rows) below the band's top. Boxes that reached the top packed the units' cells under
# the slices' pins, where every slice's buses enter: 60% of the detailed route's markers lay in the band's top 10 um.
set band_top [expr {[ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]] - 1.08 - 5.4}]
for {set bank 0} {$bank < 8} {incr bank} {
  set box [[$block findInst u_slice$bank] getBBox]
  set x_centre [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  unit_region bank_arbiter$bank [list u_bank_arbiter$bank/*] $x_centre $band_top
}

# collector and broadcast at the middle of the band
# The bank results come in from both sides and the broadcast leaves for every slice, so both sit midway, where
# neither crosses more than half the band.
set west [[[$block findInst u_slice3] getBBox] xMax]
set east [[[$block findInst u_slice4] getBBox] xMin]
unit_region middle {u_collector/* u_broadcast/*} [ord::dbu_to_microns [expr {($west + $east) / 2}]] $band_top

# walker, fault and register units at the east end
# The walker and fault links and the register port enter on the east edge and are registered there.
set east_units {u_walk_queue/* u_fault_buffer/* u_inval_control/* u_counters/* u_csr_reg/* u_csr_core/*}
unit_region east_end $east_units [ord::dbu_to_microns [[$block getCoreArea] xMax]] $band_top

# place
# A coarse pass without the pins gives the cells rough places, the pins follow them, and the cells are then placed
# again with their pins.
global_placement -skip_io -density 0.55 -overflow 0.3
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -density 0.55

# port buffers at their pins
# Repair leaves the net between a port and its buffer alone, so each port buffer is moved next to its pin and the
# wire to the logic behind it is repaired instead.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "Moved $moved port buffers to their pins"

# drop the regions
# The regions only steer global placement. Repair buffers join no region, and the legalizer would push every one
# that lands in a region's box out of it.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_wns
report_tns

write_db $build/3_1_global_place.odb

# Parasitic annotation of a timed design
# The script that sources this defines quietly and give_up.

# Count the wire edges that leave a driver in the timing graph, which is flat.
proc wire_loads {pin} {
  set count 0
  foreach vertex [lindex [$pin vertices] 0] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Return the drivers with a load and no parasitics, the number of drivers without a load and the number of partly
# annotated drivers. Unused SRAM outputs drive nets without wires.
proc unannotated_drivers {} {
  set annotation [quietly "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "cannot read the annotation report"
  }
  set unannotated {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[wire_loads [get_pins $name]]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  return [list $unannotated $unloaded $partial]
}

# Clock net guides from a file

# Read the chosen nets' names, one a line.
proc read_clock_names {names_file} {
  set file [open $names_file]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

# Replace the chosen nets' guides by the file's (a net's name, then one line a guide: box, layer, via layer,
# congested), take their wires off, and return the number of guides read.
proc read_clock_guides {block guide_file chosen} {
  set tech [[ord::get_db] getTech]
  set file [open $guide_file]
  set net NULL
  set guides 0
  foreach line [split [read $file] \n] {
    if {$line in {( ) ""}} {
      continue
    }
    if {[llength $line] == 1} {
      set net [$block findNet $line]
      if {$net eq "NULL" || [lsearch -exact $chosen $line] < 0} {
        error "$guide_file names $line, which is no chosen net"
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    if {[llength $line] != 7 || $net eq "NULL"} {
      error "unparsed line in $guide_file: $line"
    }
    lassign $line x0 y0 x1 y1 layer via_layer congested
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    incr guides
  }
  close $file
  foreach name $chosen {
    set net [$block findNet $name]
    if {![llength [$net getGuides]] || [$net getWire] ne "NULL"} {
      error "net $name has no new guides or still has wires"
    }
  }
  return $guides
}

# Pin placement set-up

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List the ports of a link in pin order: valid, ready, then data from bit 0
proc link_ports {link} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${link}_data\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  set ports [list ${link}_valid ${link}_ready]
  foreach bit [lsort -integer $bits] {
    lappend ports "${link}_data\[$bit\]"
  }
  return $ports
}

# Return the track positions of a layer across its direction
proc track_positions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Pin placement in the turned slot

source [file join [file dirname [info script]] pin_procs.tcl]

# Keep both ends of an edge free for the pin placer's corner keep-out, and
# the base's 5 um between links
set corner_keepout [expr {round(10.0 * $dbu)}]
set link_gap [expr {round(5.0 * $dbu)}]

# Place the north edge on M5, every tenth track, from the east: the event,
# order and leg links in the base's north-to-south order
set m5_tracks [track_positions M5]
set m5_pitch [[$tech findLayer M5] getPitch]
set link_step 10
set index [expr {[llength $m5_tracks] - 1}]
while {[lindex $m5_tracks $index] > [$die xMax] - $corner_keepout - $m5_pitch} {
  incr index -1
}
set links {ev ord leg}
set link_pins {}
foreach link $links {
  if {[llength $link_pins]} {
    set target [expr {[lindex $m5_tracks $index] - $link_step * $m5_pitch - $link_gap}]
    while {[lindex $m5_tracks $index] > $target} {
      incr index -1
    }
  }
  set first 1
  foreach port [link_ports $link] {
    if {!$first} {
      incr index -$link_step
    }
    set first 0
    if {$index < 0 || [lindex $m5_tracks $index] < [$die xMin] + $corner_keepout + $m5_pitch} {
      error "Pins: the links do not fit on the north edge"
    }
    set x [lindex $m5_tracks $index]
    place_pin -pin_name $port -layer M5 -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    lappend link_pins $port
  }
}

# Place the east edge on M4, every fortieth track from the north, centred
# on the logic band above the macro row: clock, reset and scan
set east_pins [list clk rst_n scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend east_pins "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend east_pins "scan_out\[$chain\]"
}
# The macros are placed later, on the south core edge
set band_bottom [expr {[[$block getCoreArea] yMin] + [[[ord::get_db] findMaster fakeram_256x128] getHeight]}]
set m4_tracks [track_positions M4]
set east_step 40
set centre [expr {($band_bottom + [$die yMax]) / 2}]
set index 0
while {[lindex $m4_tracks $index] < $centre} {
  incr index
}
set index [expr {$index + $east_step * ([llength $east_pins] / 2)}]
foreach port $east_pins {
  set y [lindex $m4_tracks $index]
  if {$y < $band_bottom || $y > [$die yMax] - $corner_keepout} {
    error "Pins: $port falls outside the logic band on the east edge"
  }
  place_pin -pin_name $port -layer M4 -force_to_die_boundary \
    -location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu}]]
  incr index -$east_step
}

# Report the spans
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach link $links {
  set ports [link_ports $link]
  puts [format "Pins: %s link from %.3f to %.3f um on the north edge" $link \
    [pin_x [lindex $ports 0]] [pin_x [lindex $ports end]]]
}
puts [format "Pins: north edge %d pins on M5, every %d tracks" [llength $link_pins] $link_step]
puts [format "Pins: east edge %d pins on M4, every %d tracks, band from %.3f um" \
  [llength $east_pins] $east_step [expr {double($band_bottom) / $dbu}]]

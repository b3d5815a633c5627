# Pin placement

source [file join [file dirname [info script]] pin_procs.tcl]

# Keep both ends of an edge free for the pin placer's corner keep-out
set corner_keepout [expr {round(10.0 * $dbu)}]
set link_gap [expr {round(5.0 * $dbu)}]
set leg_move [expr {round(60.0 * $dbu)}]

# Place the west edge on M4, every tenth track, from the north
set m4_tracks [track_positions M4]
set west_step 10
set index [expr {[llength $m4_tracks] - 1}]
set m4_pitch [[$tech findLayer M4] getPitch]
while {[lindex $m4_tracks $index] > [$die yMax] - $corner_keepout - $m4_pitch} {
  incr index -1
}
set upper_pins [concat [link_ports ev] [link_ports ord]]
set ev_count [llength [link_ports ev]]
set position 0
foreach port $upper_pins {
  if {$position == $ev_count} {
    set target [expr {[lindex $m4_tracks $index] - $link_gap}]
    while {[lindex $m4_tracks $index] > $target} {
      incr index -1
    }
  } elseif {$position > 0} {
    incr index -$west_step
  }
  set y [lindex $m4_tracks $index]
  place_pin -pin_name $port -layer M4 -force_to_die_boundary \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]]
  incr position
}
set upper_end $index

# Place the leg link upward from 60 um plus the keep-out over the south edge
set leg_pins [link_ports leg]
set index 0
while {[lindex $m4_tracks $index] < [$die yMin] + $corner_keepout + $leg_move + $m4_pitch} {
  incr index
}
set index [expr {$index + $west_step * ([llength $leg_pins] - 1)}]
if {$index >= $upper_end} {
  error "Pins: the leg link overlaps the order link"
}
foreach port $leg_pins {
  set y [lindex $m4_tracks $index]
  place_pin -pin_name $port -layer M4 -force_to_die_boundary \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]]
  incr index -$west_step
}

# Place the north edge on M5, centred, every fortieth track from the west
set north_pins [list clk rst_n scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_pins "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_pins "scan_out\[$chain\]"
}
set m5_tracks [track_positions M5]
set north_step 40
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set index 0
while {[lindex $m5_tracks $index] < $centre} {
  incr index
}
set index [expr {$index - $north_step * ([llength $north_pins] / 2)}]
foreach port $north_pins {
  set x [lindex $m5_tracks $index]
  place_pin -pin_name $port -layer M5 -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  incr index $north_step
}

# Report the spans
set first_leg [[lindex [[$block findBTerm leg_valid] getBPins] 0] getBBox]
set last_leg [[lindex [[$block findBTerm [lindex $leg_pins end]] getBPins] 0] getBBox]
puts [format "Pins: west edge %d pins on M4, every %d tracks" \
  [expr {[llength $upper_pins] + [llength $leg_pins]}] $west_step]
puts [format "Pins: leg link from %.3f to %.3f um, %.3f um free below it" \
  [expr {double([$last_leg yMin]) / $dbu}] [expr {double([$first_leg yMax]) / $dbu}] \
  [expr {double([$last_leg yMin] - [$die yMin]) / $dbu}]]
puts [format "Pins: north edge %d pins on M5, every %d tracks" [llength $north_pins] $north_step]

# Macro rows

source [file join [file dirname [info script]] macro_procs.tcl]

set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend banks [find_macro "g_bank\[$bank\].u_slice.u_sram.u_macro"]
}
set entry_lo [find_macro "u_list_mgr.u_entry_lo.u_macro"]
set entry_hi [find_macro "u_list_mgr.u_entry_hi.u_macro"]
set head_tail [find_macro "u_list_mgr.u_htc.u_macro"]
set free_list [find_macro "u_list_mgr.u_free.u_macro"]

set wide_master [[lindex $banks 0] getMaster]
set wide_width [$wide_master getWidth]
set wide_height [$wide_master getHeight]
set narrow_width [[$head_tail getMaster] getWidth]
set narrow_height [[$head_tail getMaster] getHeight]

# Put macros on the placement grid, and their M4 pins on the M4 tracks
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set x_step $site_width
set y_step $row_height
while {$y_step % $m4_pitch != 0} {
  incr y_step $row_height
}

# Size each slice channel for two slices and their hold buffers at 60%
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match BUFx2_ASAP7_75t_* [$master getName]]} {
      set hold_buffer $master
    }
  }
}
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu ** 2}]
set macro_inputs 0
foreach mterm [$wide_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr macro_inputs
  }
}
set hold_area [expr {5 * $macro_inputs * $hold_buffer_area}]
set channel_density 0.60
set slice_cells {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend slice_cells [slice_cells "g_bank\[$bank\].u_slice."]
}
set owners {}
foreach cells $slice_cells {
  foreach inst $cells {
    dict incr owners $inst
  }
}
set slice_areas {}
foreach cells $slice_cells {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[dict get $owners $inst] == 1 && ![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
    }
  }
  lappend slice_areas $area
}
set pair_area 0.0
for {set pair 0} {$pair < 4} {incr pair} {
  set area [expr {[lindex $slice_areas [expr {2 * $pair}]] + [lindex $slice_areas [expr {2 * $pair + 1}]]}]
  set pair_area [expr {max($pair_area, $area + 2 * $hold_area)}]
}
set row_span [expr {double($wide_height) / $dbu}]
set channel_width [expr {round(($pair_area / ($channel_density * $row_span) ) * $dbu) + 2 * $halo_x}]
set channel_width [snap $channel_width 0 $x_step up]

# Stack the depth rows from the north, the south row on the core's south edge
set row_a_y [snap [expr {$core_uy - $wide_height}] 0 $y_step down]
set south_y [snap $core_ly 0 $y_step up]
set row_b_y [snap [expr {($row_a_y + $south_y) / 2}] 0 $y_step down]

# Place the face-to-face pairs from the east edge, backs 72 nm or more
# apart. The site grid can't make the backs touch, and a narrower gap breaks
# the wide-metal spacing of M4 between the macros' edge shapes.
set back_gap [expr {round(0.072 * $dbu)}]
set east_x [snap [expr {$core_ux - $wide_width}] $core_lx $x_step down]
foreach row_y [list $row_a_y $row_b_y] first_bank {0 4} {
  set right_x $east_x
  for {set pair 1} {$pair >= 0} {incr pair -1} {
    set left_x [snap [expr {$right_x - $channel_width - $wide_width}] $core_lx $x_step down]
    set left [lindex $banks [expr {$first_bank + 2 * $pair}]]
    set right [lindex $banks [expr {$first_bank + 2 * $pair + 1}]]
    place_macro -macro_name [$left getName] -orientation MY \
      -location [list [expr {double($left_x) / $dbu}] [expr {double($row_y) / $dbu}]]
    place_macro -macro_name [$right getName] -orientation R0 \
      -location [list [expr {double($right_x) / $dbu}] [expr {double($row_y) / $dbu}]]
    set right_x [snap [expr {$left_x - $wide_width - $back_gap}] $core_lx $x_step down]
  }
}
set depth_west_x $left_x

# Place the entry pair under the east pairs and the narrow macros behind it
set entry_lo_x [snap [expr {$east_x - $channel_width - $wide_width}] $core_lx $x_step down]
place_macro -macro_name [$entry_lo getName] -orientation MY \
  -location [list [expr {double($entry_lo_x) / $dbu}] [expr {double($south_y) / $dbu}]]
place_macro -macro_name [$entry_hi getName] -orientation R0 \
  -location [list [expr {double($east_x) / $dbu}] [expr {double($south_y) / $dbu}]]
set narrow_x [snap [expr {$entry_lo_x - $narrow_width - $back_gap}] $core_lx $x_step down]
set upper_y [snap [expr {$south_y + $narrow_height}] 0 $y_step up]
place_macro -macro_name [$free_list getName] -orientation R0 \
  -location [list [expr {double($narrow_x) / $dbu}] [expr {double($south_y) / $dbu}]]
place_macro -macro_name [$head_tail getName] -orientation R0 \
  -location [list [expr {double($narrow_x) / $dbu}] [expr {double($upper_y) / $dbu}]]

# Fix every macro where it stands
foreach inst [concat $banks [list $entry_lo $entry_hi $free_list $head_tail]] {
  $inst setPlacementStatus FIRM
}

# Report the channels and the local densities
set channel_rows [expr {double($channel_width - 2 * $halo_x) / $dbu * $row_span}]
set upper_channel [expr {double($row_a_y - $row_b_y - $wide_height) / $dbu}]
set lower_channel [expr {double($row_b_y - $south_y - $wide_height) / $dbu}]
set west_column [expr {double($depth_west_x - $core_lx) / $dbu}]
puts [format "Macros: slice channel %.3f um wide, hold allowance %.1f um2 a macro" \
  [expr {double($channel_width) / $dbu}] $hold_area]
for {set pair 0} {$pair < 4} {incr pair} {
  set area [expr {[lindex $slice_areas [expr {2 * $pair}]] + [lindex $slice_areas [expr {2 * $pair + 1}]]}]
  puts [format "Macros: channel of banks %d and %d, slices %.1f um2, density %.1f%% with hold buffers" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] $area [expr {100.0 * ($area + 2 * $hold_area) / $channel_rows}]]
}
puts [format "Macros: judge channel %.3f um, south channel %.3f um" $upper_channel $lower_channel]
puts [format "Macros: west column %.3f um wide" $west_column]
foreach inst [concat $banks [list $entry_lo $entry_hi $free_list $head_tail]] {
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-3s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {$west_column < 20.0 || $upper_channel < 5.0 || $lower_channel < 5.0} {
  error "Macros: the rows leave too little room for the west column or the channels"
}

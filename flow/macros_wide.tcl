# Macro row of the turned slot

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
set narrow_master [$head_tail getMaster]
set narrow_width [$narrow_master getWidth]
set narrow_height [$narrow_master getHeight]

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

# Size each slice channel for two slices and their hold buffers at 60%, as
# in the base, and the narrow pair's channel for its two macros' logic
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match BUFx2_ASAP7_75t_* [$master getName]]} {
      set hold_buffer $master
    }
  }
}
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu ** 2}]
set hold_area [expr {5 * [input_count $wide_master] * $hold_buffer_area}]
set narrow_hold_area [expr {5 * [input_count $narrow_master] * $hold_buffer_area}]
set channel_density 0.60
set groups {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend groups [slice_cells "g_bank\[$bank\].u_slice."]
}
lappend groups [slice_cells "u_list_mgr.u_htc."] [slice_cells "u_list_mgr.u_free."]
set slice_areas {}
for {set index 0} {$index < 10} {incr index} {
  lappend slice_areas [expr {[owned_area $groups $index] / $dbu ** 2}]
}
set pair_area 0.0
for {set pair 0} {$pair < 4} {incr pair} {
  set area [expr {[lindex $slice_areas [expr {2 * $pair}]] + [lindex $slice_areas [expr {2 * $pair + 1}]]}]
  set pair_area [expr {max($pair_area, $area + 2 * $hold_area)}]
}
set row_span [expr {double($wide_height) / $dbu}]
set channel_width [expr {round(($pair_area / ($channel_density * $row_span)) * $dbu) + 2 * $halo_x}]
set channel_width [snap $channel_width 0 $x_step up]
set narrow_logic [expr {[lindex $slice_areas 8] + [lindex $slice_areas 9] + 2 * $narrow_hold_area}]
set narrow_span [expr {double($narrow_height) / $dbu}]
set narrow_channel [expr {round(($narrow_logic / ($channel_density * $narrow_span)) * $dbu) + 2 * $halo_x}]
set narrow_channel [snap $narrow_channel 0 $x_step up]

# One row on the south core edge. From the east, the four depth pairs face
# to face, the west bank of each mirrored, with backs 72 nm or more apart:
# the site grid can't make the backs touch, and a narrower gap breaks the
# wide-metal spacing of M4 between the macros' edge shapes.
set south_y [snap $core_ly 0 $y_step up]
set back_gap [expr {round(0.072 * $dbu)}]
set right_x [snap [expr {$core_ux - $wide_width}] $core_lx $x_step down]
set pair_channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [snap [expr {$right_x - $channel_width - $wide_width}] $core_lx $x_step down]
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -orientation MY \
    -location [list [expr {double($left_x) / $dbu}] [expr {double($south_y) / $dbu}]]
  place_macro -macro_name [$right getName] -orientation R0 \
    -location [list [expr {double($right_x) / $dbu}] [expr {double($south_y) / $dbu}]]
  lappend pair_channels [list [expr {$left_x + $wide_width}] $right_x]
  set right_x [snap [expr {$left_x - $wide_width - $back_gap}] $core_lx $x_step down]
}

# The entry pair at the row's west end: the mirrored macro on the west core
# edge, and the walk channel what the depth pairs leave
set entry_lo_x [snap $core_lx $core_lx $x_step up]
set entry_hi_x $right_x
place_macro -macro_name [$entry_lo getName] -orientation MY \
  -location [list [expr {double($entry_lo_x) / $dbu}] [expr {double($south_y) / $dbu}]]
place_macro -macro_name [$entry_hi getName] -orientation R0 \
  -location [list [expr {double($entry_hi_x) / $dbu}] [expr {double($south_y) / $dbu}]]
set walk_channel [expr {$entry_hi_x - $entry_lo_x - $wide_width}]

# The narrow pair face to face on the north core edge at the band's west
# end, over the entry pair, leaving a passage above the row
set narrow_y [snap [expr {$core_uy - $narrow_height}] 0 $y_step down]
set head_tail_x $entry_lo_x
set free_x [snap [expr {$head_tail_x + $narrow_width + $narrow_channel}] $core_lx $x_step up]
place_macro -macro_name [$head_tail getName] -orientation MY \
  -location [list [expr {double($head_tail_x) / $dbu}] [expr {double($narrow_y) / $dbu}]]
place_macro -macro_name [$free_list getName] -orientation R0 \
  -location [list [expr {double($free_x) / $dbu}] [expr {double($narrow_y) / $dbu}]]

# Fix every macro where it stands
foreach inst [concat $banks [list $entry_lo $entry_hi $free_list $head_tail]] {
  $inst setPlacementStatus FIRM
}

# Report the channels and the local densities
set row_top [expr {$south_y + $wide_height}]
set band [expr {double($core_uy - $row_top) / $dbu}]
set passage [expr {double($narrow_y - $row_top) / $dbu}]
set channel_rows [expr {double($channel_width - 2 * $halo_x) / $dbu * $row_span}]
puts [format "Macros: slice channel %.3f um wide, hold allowance %.1f um2 a macro" \
  [expr {double($channel_width) / $dbu}] $hold_area]
for {set pair 0} {$pair < 4} {incr pair} {
  set area [expr {[lindex $slice_areas [expr {2 * $pair}]] + [lindex $slice_areas [expr {2 * $pair + 1}]]}]
  lassign [lindex $pair_channels $pair] from_x to_x
  puts [format "Macros: channel of banks %d and %d from %.3f to %.3f um, slices %.1f um2, density %.1f%% with hold buffers" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] [expr {double($from_x) / $dbu}] [expr {double($to_x) / $dbu}] \
    $area [expr {100.0 * ($area + 2 * $hold_area) / $channel_rows}]]
}
puts [format "Macros: walk channel %.3f um wide" [expr {double($walk_channel) / $dbu}]]
puts [format "Macros: narrow channel %.3f um wide, logic %.1f um2 with hold allowance, density %.1f%%" \
  [expr {double($narrow_channel) / $dbu}] $narrow_logic \
  [expr {100.0 * $narrow_logic / (double($narrow_channel - 2 * $halo_x) / $dbu * $narrow_span)}]]
puts [format "Macros: logic band %.3f um high, passage under the narrow pair %.3f um" $band $passage]
foreach inst [concat $banks [list $entry_lo $entry_hi $free_list $head_tail]] {
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-3s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {$walk_channel < 6 * $dbu || $passage < 5.0} {
  error "Macros: the row leaves too little room for the walk channel or the passage"
}

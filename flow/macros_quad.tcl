# Macro rows of the four-bank derivative

source [file join [file dirname [info script]] macro_procs.tcl]

set banks {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend banks [find_macro "g_bank\[$bank\].u_slice.u_sram.u_macro"]
}
set entry_lo [find_macro "u_list_mgr.u_entry_lo.u_macro"]
set entry_hi [find_macro "u_list_mgr.u_entry_hi.u_macro"]
set head_tail [find_macro "u_list_mgr.u_htc.u_macro"]
set free_list [find_macro "u_list_mgr.u_free.u_macro"]
set macros [concat $banks [list $entry_lo $entry_hi $free_list $head_tail]]

set depth_master [[lindex $banks 0] getMaster]
set depth_width [$depth_master getWidth]
set depth_height [$depth_master getHeight]
set entry_master [$entry_lo getMaster]
set entry_width [$entry_master getWidth]
set narrow_master [$head_tail getMaster]
set narrow_width [$narrow_master getWidth]
set narrow_height [$narrow_master getHeight]

# Put macros on the placement grid, and their M4 pins on the M4 tracks
set site [[lindex [$block getRows] 0] getSite]
set x_step [$site getWidth]
set y_step [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
while {$y_step % $m4_pitch != 0} {
  incr y_step [$site getHeight]
}

# Sum the logic that each slice owns among the slices, as the base does, and
# the logic that feeds the entry pair and the judge
set areas {}
foreach names {{bank0 bank1 bank2 bank3} walk judge} \
  prefixes {{g_bank[0].u_slice. g_bank[1].u_slice. g_bank[2].u_slice. g_bank[3].u_slice.}
            u_list_mgr.u_entry_ u_judge.} {
  set groups {}
  foreach prefix $prefixes {
    lappend groups [slice_cells $prefix]
  }
  set index 0
  foreach name $names {
    dict set areas $name [expr {[owned_area $groups $index] / $dbu ** 2}]
    incr index
  }
}

# Allow five BUFx2 hold buffers on every macro input
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match BUFx2_ASAP7_75t_* [$master getName]]} {
      set hold_buffer $master
    }
  }
}
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu ** 2}]
set depth_hold [expr {5 * [input_count $depth_master] * $hold_buffer_area}]
set entry_hold [expr {5 * [input_count $entry_master] * $hold_buffer_area}]

# Size the depth channel as the base does: both slices of a row and their
# hold allowance at 60% over the macro height, plus the halos
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set channel_density 0.60
set row_span [expr {double($depth_height) / $dbu}]
set row_logic {}
foreach {west east} {bank0 bank1 bank2 bank3} {
  lappend row_logic [expr {[dict get $areas $west] + [dict get $areas $east] + 2 * $depth_hold}]
}
set widest [tcl::mathfunc::max {*}$row_logic]
set channel_width [expr {round($widest / ($channel_density * $row_span) * $dbu) + 2 * $halo_x}]
set channel_width [snap $channel_width 0 $x_step up]

# Stack the depth rows from the north, the south row on the core's south edge
set row_a_y [snap [expr {$core_uy - $depth_height}] 0 $y_step down]
set south_y [snap $core_ly 0 $y_step up]
set row_b_y [snap [expr {($row_a_y + $south_y) / 2}] 0 $y_step down]

# Place each depth row as one face-to-face pair on the east core edge, the
# west bank mirrored so that both pin edges face the channel
set east_x [snap [expr {$core_ux - $depth_width}] $core_lx $x_step down]
set west_x [snap [expr {$east_x - $channel_width - $depth_width}] $core_lx $x_step down]
foreach row_y [list $row_a_y $row_b_y] west_bank {0 2} {
  set west [lindex $banks $west_bank]
  set east [lindex $banks [expr {$west_bank + 1}]]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($west_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($east_x) / $dbu}] [expr {double($row_y) / $dbu}]]
}

# Place the entry pair face to face on the east core edge. Its walk channel
# is as wide as a depth channel and lies mostly under the depth channels,
# because the fetched size and limit go up to the judge and every slice.
set entry_hi_x [snap [expr {$core_ux - $entry_width}] $core_lx $x_step down]
set entry_lo_x [snap [expr {$entry_hi_x - $channel_width - $entry_width}] $core_lx $x_step down]
place_macro -macro_name [$entry_lo getName] -orientation MY \
  -location [list [expr {double($entry_lo_x) / $dbu}] [expr {double($south_y) / $dbu}]]
place_macro -macro_name [$entry_hi getName] -orientation R0 \
  -location [list [expr {double($entry_hi_x) / $dbu}] [expr {double($south_y) / $dbu}]]

# Stack the two narrow macros behind the entry pair, pins to the west, with
# backs 72 nm or more apart. The site grid can't make the backs touch, and
# a narrower gap breaks the wide-metal spacing of M4 between the macros'
# edge shapes.
set back_gap [expr {round(0.072 * $dbu)}]
set narrow_x [snap [expr {$entry_lo_x - $narrow_width - $back_gap}] $core_lx $x_step down]
set upper_y [snap [expr {$south_y + $narrow_height}] 0 $y_step up]
place_macro -macro_name [$free_list getName] -orientation R0 \
  -location [list [expr {double($narrow_x) / $dbu}] [expr {double($south_y) / $dbu}]]
place_macro -macro_name [$head_tail getName] -orientation R0 \
  -location [list [expr {double($narrow_x) / $dbu}] [expr {double($upper_y) / $dbu}]]

# Fix every macro where it stands
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Report the channels and their densities
set channel_rows [expr {double($channel_width - 2 * $halo_x) / $dbu * $row_span}]
set pair_span [expr {double($core_ux - $west_x) / $dbu}]
set judge_channel [expr {double($row_a_y - $row_b_y - $depth_height) / $dbu}]
set south_channel [expr {double($row_b_y - $south_y - $depth_height) / $dbu}]
set west_column [expr {double($west_x - $core_lx) / $dbu}]
set walk_logic [expr {[dict get $areas walk] + 2 * $entry_hold}]
set judge_area [dict get $areas judge]
puts [format "Macros: depth channel %.3f um wide, pair span %.3f um, hold allowance %.1f um2 a macro" \
  [expr {double($channel_width) / $dbu}] $pair_span $depth_hold]
foreach {west east} {0 1 2 3} logic $row_logic {
  puts [format "Macros: channel of banks %d and %d from %.3f to %.3f um, slices %.1f um2, density %.1f%% with hold buffers" \
    $west $east [expr {double($west_x + $depth_width) / $dbu}] [expr {double($east_x) / $dbu}] \
    [expr {$logic - 2 * $depth_hold}] [expr {100.0 * $logic / $channel_rows}]]
}
puts [format "Macros: walk channel %.3f um wide, entry logic %.1f um2, density %.1f%% with hold buffers" \
  [expr {double($entry_hi_x - $entry_lo_x - $entry_width) / $dbu}] [expr {$walk_logic - 2 * $entry_hold}] \
  [expr {100.0 * $walk_logic / (double($entry_hi_x - $entry_lo_x - $entry_width - 2 * $halo_x) / $dbu * $row_span)}]]
puts [format "Macros: judge channel %.3f um, judge %.1f um2, density %.1f%% under the pair span" \
  $judge_channel $judge_area [expr {100.0 * $judge_area / ($judge_channel * $pair_span)}]]
puts [format "Macros: south channel %.3f um" $south_channel]
puts [format "Macros: west column %.3f um wide, %.3f um in front of the narrow macros" \
  $west_column [expr {double($narrow_x - $core_lx) / $dbu}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-3s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {$west_column < 20.0 || $judge_channel < 5.0 || $south_channel < 5.0} {
  error "Macros: the rows leave too little room for the west column or the channels"
}

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {round($::env(AON_SPARE_PITCH_UM) * $dbu)}]
set spare_reach [expr {$::env(AON_SPARE_REACH_UM) * $dbu}]

# Group contents, in the order they are placed
set spare_kinds {
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  aoi0 AOI21x1_ASAP7_75t_L
  oai0 OAI21x1_ASAP7_75t_L
  xor0 XOR2x1_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {kind master_name} $spare_kinds {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "Spares: $master_name is not loaded"
  }
}

# Sample the standard-cell area on a fine grid: every point of the core
# that no macro or its halo covers. Routed repair puts cells where
# placement left none, beside the macros' pins, so the groups cover the
# whole area rather than the placed cells.
set core [$block getCoreArea]
set halo [expr {round($::env(AON_SPARE_HALO_UM) * $dbu)}]
set step [expr {round($::env(AON_SPARE_GRID_UM) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set places {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set free 1
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend places [list $x $y]
    }
  }
}
if {[llength $places] == 0} {
  error "Spares: no standard-cell area"
}

# Seed a group in each tile of the pitch, at the free point nearest the
# centre of the tile's free points
set tiles [dict create]
foreach place $places {
  lassign $place x y
  set key [list [expr {($x - [$core xMin]) / $spare_pitch}] [expr {($y - [$core yMin]) / $spare_pitch}]]
  dict lappend tiles $key $place
}
set groups {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set sum_x 0
  set sum_y 0
  set members [dict get $tiles $key]
  foreach place $members {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set best {}
  set best_distance inf
  foreach place $members {
    set distance [expr {hypot([lindex $place 0] - $centre_x, [lindex $place 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend groups $best
}
set seeded [llength $groups]

# Add a group at the farthest point until every point has one within reach
set nearest [lrepeat [llength $places] inf]
set pending $groups
while {1} {
  foreach group $pending {
    lassign $group group_x group_y
    set index 0
    foreach place $places {
      set distance [expr {hypot([lindex $place 0] - $group_x, [lindex $place 1] - $group_y)}]
      if {$distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
      incr index
    }
  }
  set worst 0
  set worst_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_reach} {
    break
  }
  set pending [list [lindex $places $worst_index]]
  lappend groups [lindex $pending 0]
}
puts [format "Spares: %d groups, %d from tiles of %.0f um, farthest free point %.1f um from a group" \
  [llength $groups] $seeded [expr {double($spare_pitch) / $dbu}] [expr {$worst / $dbu}]]

# Find the clock and scan enable nets
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "Spares: clk or scan_en has no net"
}

# Build each group in two rows at its seed: a tie cell holds every input low
# but the flop's clock and scan enable, and the outputs stay open. The
# detailed placer legalizes them with the other cells. The flops stay free
# until the chains and the tree are built, since the tree builder and the
# stitching stop on a dont_touch cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width 0
foreach {kind master_name} $spare_kinds {
  incr half_width [[$db findMaster $master_name] getWidth]
}
set half_width [expr {$half_width / 2}]
set area 0
set index 0
foreach group $groups {
  lassign $group group_x group_y
  set prefix [format "spare_g%02d" $index]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  set x [expr {$group_x - $half_width / 2}]
  set y [expr {$group_y - $row_height}]
  $tie setLocation [expr {$x - [$tie_master getWidth]}] $y
  set placed_width 0
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $low}
      }
    }
    if {$placed_width >= $half_width} {
      set placed_width 0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {$x + $placed_width}] $y
    incr placed_width [$master getWidth]
  }
  foreach inst [list $tie {*}[lmap {kind master_name} $spare_kinds {$block findInst "${prefix}_$kind"}]] {
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  $low setDoNotTouch 1
  incr index
}
puts [format "Spares: %d cells in %d groups, %.1f um2" [expr {$index * ([llength $spare_kinds] / 2 + 1)}] $index $area]

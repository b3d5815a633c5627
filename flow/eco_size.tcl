# Metal-only order size change

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {$::env(AON_ECO_SPARE_REACH_UM) * $dbu}]

# Order packet size field, and the bits that make a size too large
set size_lsb 48
set size_width 32
set large_lsb 24

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Tell cells that end a combinational cone
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Return the registers and ports that a net depends on
proc support {net} {
  if {[info exists ::support_of($net)]} {
    return $::support_of($net)
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    set result [lmap bterm [$net getBTerms] {plain_name $bterm}]
  } elseif {[is_boundary [$driver getInst]]} {
    set master [[$driver getInst] getMaster]
    set result [expr {[string match TIE* [$master getName]] ? {} : [list [plain_name [$driver getInst]]]}]
  } else {
    set result {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set result [lsort -unique [concat $result [support [$iterm getNet]]]]
      }
    }
  }
  set ::support_of($net) $result
  return $result
}

# Evaluate a net with the given register outputs, from the cells' Liberty
# functions
proc evaluate {net values} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [is_boundary [$driver getInst]]} {
    set key "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
    if {![dict exists $values $key]} {
      error "ECO: no value for $key"
    }
    return [dict get $values $key]
  }
  set inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  set function [[$cell find_liberty_port [[$driver getMTerm] getName]] function]
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [evaluate [$iterm getNet] $values]
    }
  }
  set expression [string map {* && + ||} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $inputs &]} expression
  return [expr [subst $expression]]
}

# Find the size field's registers
set size_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_order_in\.capture_data\[([0-9]+)\]} [plain_name $inst] -> bit]
      && $bit >= $size_lsb && $bit < $size_lsb + $size_width} {
    dict set size_flops [expr {$bit - $size_lsb}] $inst
  }
}
if {[dict size $size_flops] != $size_width} {
  error "ECO: found [dict size $size_flops] of the $size_width size registers"
}
set all_bits [lsort [lmap {bit inst} $size_flops {plain_name $inst}]]
set large_bits [lsort [lmap {bit inst} $size_flops {expr {$bit >= $large_lsb ? [plain_name $inst] : [continue]}}]]

# Collect the logic that the size registers drive
set cone {}
set queue [lmap {bit inst} $size_flops {[$inst findITerm QN] getNet}]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  lappend cone $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_boundary $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Find the root of a tree over exactly the given registers: a net that
# depends on them alone, driven by a cell whose inputs each see fewer
proc tree_root {cone bits label} {
  set roots {}
  foreach net $cone {
    if {[support $net] ne $bits} {
      continue
    }
    set driver [driver_iterm $net]
    set whole 0
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [support [$iterm getNet]] eq $bits} {
        set whole 1
      }
    }
    if {!$whole} {
      lappend roots $net
    }
  }
  if {[llength $roots] != 1} {
    error "ECO: expected one $label net, found [llength $roots]: [lmap net $roots {plain_name $net}]"
  }
  return [lindex $roots 0]
}
set zero_net [tree_root $cone $all_bits "size compare"]
set large_net [tree_root $cone $large_bits "upper byte compare"]

# Learn each net's sense from its function at size 0, and check it at the
# edges of the range
proc size_values {size_flops size} {
  set values [dict create]
  dict for {bit inst} $size_flops {
    dict set values "[plain_name $inst]/QN" [expr {(($size >> $bit) & 1) ? 0 : 1}]
  }
  return $values
}
set test_sizes {0 1 0x00ffffff 0x01000000 0x80000000 0xffffffff}
set zero_high [evaluate $zero_net [size_values $size_flops 0]]
set large_low [evaluate $large_net [size_values $size_flops 0]]
foreach size $test_sizes {
  set values [size_values $size_flops $size]
  if {[evaluate $zero_net $values] != (($size == 0) == $zero_high)} {
    error "ECO: [plain_name $zero_net] is no compare of the size with zero"
  }
  if {[evaluate $large_net $values] != (($size > 0x00ffffff) != $large_low)} {
    error "ECO: [plain_name $large_net] is no compare of the upper byte with zero"
  }
}
puts "ECO: [plain_name $zero_net] is high when size [expr {$zero_high ? "==" : "!="}] 0"
puts "ECO: [plain_name $large_net] is high when size [expr {$large_low ? "<" : ">="}] 2^24"

# Choose the patch. The size net must also flag a large size, in its own
# sense, from one inverter and one 2-input gate:
#   high at zero, high when large:  INV(NOR(zero, large))
#   high at zero, high when small:  NAND(INV(zero), small)
#   high above zero, high when large:  NOR(INV(zero), large)
#   high above zero, high when small:  INV(NAND(zero, small))
set gate_kind [expr {$large_low ? "nand" : "nor"}]
set gate_first [expr {$zero_high != $large_low}]
puts "ECO: patch [expr {$gate_first ? "INV(${gate_kind}(size, upper))" : "${gate_kind}(INV(size), upper)"}]"

# Return the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the unused spares of a kind, nearest to a point first. A spare is
# unused while its output is open and its inputs hang on its group's tie.
proc free_spares {kind x y} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_g\\d+_${kind}\\d+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_low [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      lassign [centre $inst] inst_x inst_y
      lappend found [list [expr {hypot($inst_x - $x, $inst_y - $y)}] $inst]
    }
  }
  return [lsort -real -index 0 $found]
}

# Take the nearest unused spare of a kind, within reach of a point
proc take_spare {kind x y reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spares [free_spares $kind $x $y]
  if {![llength $spares] || [lindex $spares 0 0] > $reach} {
    error [format "ECO: no unused spare %s within %.1f um of (%.1f, %.1f)" \
      $kind [expr {$reach / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign [lindex $spares 0] distance inst
  puts [format "ECO: spare %s (%s), %.1f um from (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$distance / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $inst
}

# Pick the spares nearest the pins that the patch joins
set zero_driver [driver_iterm $zero_net]
set large_driver [driver_iterm $large_net]
set points [list [centre [$zero_driver getInst]] [centre [$large_driver getInst]]]
foreach iterm [$zero_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [centre [$iterm getInst]]
  }
}
set sum_x 0
set sum_y 0
foreach point $points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set patch_x [expr {$sum_x / [llength $points]}]
set patch_y [expr {$sum_y / [llength $points]}]
set gate [take_spare $gate_kind $patch_x $patch_y $spare_reach]
set inverter [take_spare inv $patch_x $patch_y $spare_reach]

# Record the routed wire of the nets that the patch touches
proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set touched [list $zero_net $large_net]
foreach inst [list $gate $inverter] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $touched [$iterm getNet]] < 0} {
      lappend touched [$iterm getNet]
    }
  }
}
set wire_before 0
foreach net $touched {
  incr wire_before [wire_length $net]
}

# Record the cells before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Free the two spares and their ties
foreach net $touched {
  $net setDoNotTouch 0
}
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

# Move the size net's driver onto a net of its own and join the spares
set zero_raw [odb::dbNet_create $block eco_size_zero_raw]
set middle [odb::dbNet_create $block eco_size_middle]
$zero_driver disconnect
$zero_driver connect $zero_raw
if {$gate_first} {
  [$gate findITerm A] connect $zero_raw
  [$gate findITerm B] connect $large_net
  [$gate findITerm Y] connect $middle
  [$inverter findITerm A] connect $middle
  [$inverter findITerm Y] connect $zero_net
} else {
  [$inverter findITerm A] connect $zero_raw
  [$inverter findITerm Y] connect $middle
  [$gate findITerm A] connect $middle
  [$gate findITerm B] connect $large_net
  [$gate findITerm Y] connect $zero_net
}
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 1
}
lappend touched $zero_raw $middle

# Check the new function at the edges of the range
foreach size $test_sizes {
  set expected [expr {($size == 0 || $size > 0x00ffffff) == $zero_high}]
  if {[evaluate $zero_net [size_values $size_flops $size]] != $expected} {
    error [format "ECO: the patched size net is wrong at size 0x%08x" $size]
  }
}
puts "ECO: the size net now flags sizes of 0 and above 2^24 - 1 at [llength $test_sizes] test sizes"

# Route the touched nets again, with every cell locked in place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_size_drc.rpt -verbose 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# Check that no cell was added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed]} {
  error "ECO: the change is not metal-only: [lrange $changed 0 9]"
}
puts "ECO: [dict size $start_cells] cells, none added, removed, moved or resized"

# Report the spares used, the nets rerouted and the wire added
set wire_after 0
foreach net $touched {
  incr wire_after [wire_length $net]
}
puts "ECO: spares used: [$gate getName] ([[$gate getMaster] getName]), [$inverter getName] ([[$inverter getMaster] getName])"
puts "ECO: nets rerouted: [llength $touched] ([join [lmap net $touched {plain_name $net}] {, }])"
puts [format "ECO: wire of the touched nets %.1f um before, %.1f um after, %.1f um added" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
  [expr {double($wire_after - $wire_before) / $dbu}]]

# Time the changed paths on extracted wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set patch_pins [get_pins "[$gate getName]/Y [$inverter getName]/Y"]
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -through $patch_pins -path_delay $delay -corner $corner -sort_by_slack \
    -group_path_count 1]
  if {![llength $paths]} {
    error "ECO: no $delay path through the patch"
  }
  puts [format "ECO: changed paths, %s at the %s corner, worst slack %.1f ps" \
    $delay $corner [get_property [lindex $paths 0] slack]]
  report_checks -through $patch_pins -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the changed layout
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

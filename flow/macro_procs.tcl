# Macro placement set-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Find a macro by its hierarchical name, with either separator
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {/ . \\ {}} [$inst getName]]
    if {$name eq $path} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macros: [llength $found] instances named $path"
  }
  return [lindex $found 0]
}

# Tell registers, clock gates and macros from logic
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Collect the cells under a hierarchical prefix and the logic that feeds only
# them. Flat synthesis names registers alone, so logic is found by its fan-out.
proc slice_cells {prefix} {
  set cells {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {/ . \\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0} {
      dict set cells $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue $iterm
        }
      }
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [[lindex $queue $next] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cells $inst] || ![is_logic $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [dict keys $cells]
}

# Snap down or up to a grid counted from an origin
proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  if {$direction eq "up"} {
    set steps [expr {int(ceil($steps - 1e-9))}]
  } else {
    set steps [expr {int(floor($steps + 1e-9))}]
  }
  return [expr {$origin + $steps * $step}]
}

# Sum the area of standard cells that one group alone owns
proc owned_area {groups index} {
  set owners {}
  foreach cells $groups {
    foreach inst $cells {
      dict incr owners $inst
    }
  }
  set area 0.0
  foreach inst [lindex $groups $index] {
    set master [$inst getMaster]
    if {[dict get $owners $inst] == 1 && ![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Count a macro master's signal inputs
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

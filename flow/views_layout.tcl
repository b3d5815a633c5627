# Layout views of the routed block

set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
read_db $::env(VIEWS_ODB)

# Write the abstract with pins and obstructions
write_abstract_lef $views_dir/$views_name.lef
puts "views_layout: wrote $views_dir/$views_name.lef"

# Write the netlist without taps, fill and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$views_name.v
puts "views_layout: wrote $views_dir/$views_name.v"

# Read the signal pins of the final DEF
set handle [open $::env(VIEWS_DEF)]
set pins {}
set units 1000
set in_pins 0
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set special [string match {*+ SPECIAL*} $line]
        set layer {}
        continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        continue
    }
    if {!$special && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
            error "views_layout: pin $name is placed $orient, only N is handled"
        }
        lappend pins [list $name $layer [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}]]
    }
}
close $handle
if {![info exists die_x1] || ![llength $pins]} {
    error "views_layout: no die area or no signal pins in $::env(VIEWS_DEF)"
}

# Give each pin the nearest edge and its distance along that edge
set rows {}
foreach pin $pins {
    lassign $pin name layer x y
    set gaps [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
                  south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {$edge in {west east}} {
        set position $y
    } else {
        set position $x
    }
    lappend rows [list $edge $layer $name $position]
}

# Write the pin order edge by edge, upright edges from north to south and
# level edges from west to east
set rows [lsort -command {apply {{a b} {
    set rank [dict create west {0 -1} north {1 1} east {2 -1} south {3 1}]
    lassign [dict get $rank [lindex $a 0]] edge_a sign
    lassign [dict get $rank [lindex $b 0]] edge_b
    if {$edge_a != $edge_b} {
        return [expr {$edge_a - $edge_b}]
    }
    return [expr {$sign * ([lindex $a 3] - [lindex $b 3])}]
}}} $rows]
set handle [open $views_dir/${views_name}_pins.txt w]
puts $handle [format "%-6s %-6s %-16s %s" edge layer pin position_um]
foreach row $rows {
    lassign $row edge layer name position
    puts $handle [format "%-6s %-6s %-16s %.3f" $edge $layer $name [expr {double($position) / $units}]]
}
close $handle
puts "views_layout: wrote $views_dir/${views_name}_pins.txt, [llength $rows] signal pins"

# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, in place of the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock net. The tree builder would put
# them on a tree of their own, clocked apart from their registers, so the
# tree finish hangs them on a branch planned for the macro rows instead.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate "NULL"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "Clock tree: [$inst getName] is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "Clock tree: [llength $::sram_clock_gates] SRAM clock gates taken off the clock net"

# Free the spare flops for the tree builder, which stops on a dont_touch
# sink. The tree finish holds them again once the chains are reordered.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr spare_flops
  }
}
puts "Clock tree: $spare_flops spare flops freed for the tree"

# Port buffers after global placement

# Timing-driven global placement can rebuffer a port net and leave its port
# on a logic gate, which sign-off refuses. Put a fixed buffer back between
# each such input port and its gates, at the port's pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(AON_PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  error "Port buffers: no cell $::env(AON_PORT_BUFFER_CELL)"
}
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # Leave the clock, scan and reset ports, which reach registers and clock
  # gates and are buffered by the tree and the scan steps
  set bare {}
  set sequential 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      set sequential 1
    } elseif {[$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
      lappend bare $iterm
    }
  }
  if {$sequential || ![llength $bare]} {
    continue
  }

  # Hang the gates on a new buffer at the pin, kept by later repairs
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set gate_net [odb::dbNet_create $block "port_buffer_${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gate_net
  foreach iterm $bare {
    $iterm disconnect
    $iterm connect $gate_net
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Port buffers: [$bterm getName] drove [llength $bare] gates, now through [$buffer getName]"
  incr restored
}
puts "Port buffers: $restored input ports buffered again"

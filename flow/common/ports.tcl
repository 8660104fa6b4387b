# PORT BUFFERS
# A port that switches meets one buffer or inverter and nothing else, so
# that it sees a known load or driver. Any other port gets a buffer of its
# own. Clock ports are left to the tree, and ports held by case analysis
# do not switch.
proc is_repeater_master {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]
    && [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

proc buffer_bare_ports {buffer_cell skip_patterns} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set iterms [$net getITerms]
    if {$skip || [llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [is_repeater_master [[[lindex $iterms 0] getInst] getMaster]]} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    lappend buffered $name
  }
  puts "port buffers: [llength $buffered] ports buffered ([lrange $buffered 0 9])"
  return $buffered
}

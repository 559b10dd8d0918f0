# =============================================================================
# ports.tcl : rls_top prediction port registers under their pins
# =============================================================================
# The prediction stream has a 400 ps budget outside the block, so its port
# registers stand in the bottom rows under the pins and get a clock leaf of
# their own, which is tuned to the mean arrival that the budgets count from.

proc is_clocked {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc passes {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Registers that launch onto a port's net through at most depth gates,
# buffers and inverters aside
proc launching_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clocked $inst]} {
      lappend found $inst
    } elseif {($depth > 0 || [passes $inst]) && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[launching_registers [$input getNet] [expr {[passes $inst] ? $depth : $depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Registers that capture a port's net through at most depth gates,
# buffers and inverters aside
proc capturing_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clocked $inst]} {
      if {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend found $inst
      }
    } elseif {($depth > 0 || [passes $inst]) && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capturing_registers [$output getNet] [expr {[passes $inst] ? $depth : $depth - 1}]]
        }
      }
    }
  }
  return $found
}

# The stream's port registers, each with the port it serves
proc prediction_port_registers {} {
  global floorplan
  set block [ord::get_db_block]
  set registers [dict create]
  foreach port [edge_ports $floorplan(pins_south)] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set found [capturing_registers $net 4]
    } else {
      set found [launching_registers $net 1]
    }
    if {![llength $found]} {
      error "ports: no register behind $port"
    }
    foreach inst $found {
      if {![dict exists $registers $inst]} {
        dict set registers $inst $port
      }
    }
  }
  return $registers
}

# Each output's own register in the bottom row under its pin, with the gates
# and buffers between them. Registers that serve several ports stay with the
# placer's choice.
proc place_port_registers {} {
  global floorplan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach port [edge_ports $floorplan(pins_south)] {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set found [launching_registers [$bterm getNet] 0]
    if {[llength $found] != 1} {
      continue
    }
    set inst [lindex $found 0]
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    $inst setLocation $x [$core yMin]
    incr moved
  }
  puts "ports: $moved prediction port registers under their pins"
}

# Ports whose net reaches a cell other than a buffer
proc unbuffered_ports {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend missing [$bterm getName]
        break
      }
    }
  }
  return $missing
}

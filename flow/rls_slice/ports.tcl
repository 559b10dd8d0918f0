# =============================================================================
# ports.tcl : dispatch port registers under their pins
# =============================================================================
# The global placer draws the port registers toward their fanout, up to 140 um
# south of the dispatch pins, and the wire from the pin then takes most of the
# 250 ps capture window. Each register, the gate that drives its D pin (the
# valid bit's reset term) and any buffer on the port's net are moved under
# the pin after global placement, and legalized with the rest.
proc data_gate {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set master [$gate getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      return ""
    }
    return $gate
  }
  return ""
}

proc place_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  set expected 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^disp_(valid|data\[[0-9]+\])$} [$bterm getName]]} {
      incr expected
    }
  }

  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^queue/port_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
      set port "disp_data\[$bit\]"
    } elseif {[string match {queue/port_valid*} $name]} {
      set port disp_valid
    } else {
      continue
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "ports: no port $port for $name"
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {[$core yMax] - [$master getHeight]}]
    $inst setLocation $x $y
    set gate [data_gate $inst]
    if {$gate ne ""} {
      $gate setLocation $x $y
      incr gates
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer setLocation $x $y
        incr gates
      }
    }
    incr moved
  }
  if {$moved != $expected} {
    error "ports: $moved port registers found for $expected dispatch inputs"
  }
  puts "ports: $moved dispatch port registers and $gates gates and buffers under their pins"
}

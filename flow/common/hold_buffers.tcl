# =============================================================================
# hold_buffers.tcl : hold buffers by the pins they serve
# =============================================================================
source flow/common/setup.tcl
read_db [stage_db $::env(FLOW_STAGE)]

# A hold buffer serves shift when every pin at the end of its chain is a
# scan input, and the functional paths otherwise.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

set shift 0
set functional 0
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  set loads [lsort -unique [chain_loads [[$inst findITerm Y] getNet]]]
  if {$loads eq "SI"} {
    incr shift
  } else {
    incr functional
  }
}
set report [open $build/$::env(FLOW_STAGE)/hold_buffers.rpt w]
puts $report [format "%-28s %6d" "hold buffers on shift" $shift]
puts $report [format "%-28s %6d" "hold buffers on functional" $functional]
dict for {master count} $masters {
  puts $report [format "  %-26s %6d" $master $count]
}
close $report
puts "hold buffers: $shift on shift paths, $functional on functional paths"

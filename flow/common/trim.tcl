# =============================================================================
# trim.tcl : last setup misses fixed by threshold swaps
# =============================================================================
# A cell and its faster threshold flavour share footprint and pins, so a
# swap on the routed block needs no new wire, only a new GDS. Cells on the
# paths under the margin move one flavour faster a round (RVT to LVT to
# SLVT) until no path is under it, with the extracted parasitics of the
# final stage.
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage final
set out $build/final
foreach corner {slow fast} {
  read_spef -corner $corner $out/$block.spef
}

# Half the routed-repair margin: the flow's extraction and sign-off's agreed
# within 1 ps on the slice.
set margin_ps 5.0
set faster {R L L SL}

proc faster_master {master} {
  global faster
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base tag]} {
    return NULL
  }
  if {![dict exists $faster $tag]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get $faster $tag]]
}

# An ECO revision keeps its start's clock tree (FLOW_KEEP_CLOCK), so the
# cells that drive clock nets are left alone there.
set keep_clock [expr {[info exists ::env(FLOW_KEEP_CLOCK)] && $::env(FLOW_KEEP_CLOCK)}]

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, $cells)}]
}

set block_db [ord::get_db_block]
set swapped [dict create]

# A swap stands only if it leaves the worst setup slack no worse and hold
# no lower than before or than the margin: a faster flavour loads its
# driver more, and in a rebuild of the slice (run v03) one round of swaps
# taken together took setup from -1.6 to -7.6 ps.
proc try_swap {inst master} {
  global margin_ps
  set old [$inst getMaster]
  set setup [worst_slack -max]
  set hold_floor [expr {min([worst_slack -min], $margin_ps)}]
  $inst swapMaster $master
  if {[worst_slack -max] < $setup - 0.05 || [worst_slack -min] < $hold_floor} {
    $inst swapMaster $old
    return 0
  }
  return 1
}

# Cells on the paths under the margin move one flavour faster a round
# (RVT to LVT to SLVT) until no path is under it or no swap stands.
proc swap_rounds {} {
  global margin_ps block_db keep_clock swapped
  set kept 0
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {![llength $ends]} {
      break
    }
    set candidates [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        # The database keeps the brackets of hierarchical names escaped.
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block_db findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] ne "NULL" || ($keep_clock && [on_clock_net $inst])} {
          continue
        }
        dict set candidates [$inst getName] $inst
      }
    }
    set count 0
    set tried 0
    dict for {name inst} $candidates {
      set master [faster_master [$inst getMaster]]
      if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
        incr tried
        if {[try_swap $inst $master]} {
          dict set swapped $name 1
          incr count
        }
      }
    }
    puts [format "trim: round %d, %d paths under %.1f ps, %d of %d swaps kept, setup WNS %.1f ps" \
      $round [llength $ends] $margin_ps $count $tried [worst_slack -max]]
    incr kept $count
    if {$count == 0} {
      break
    }
  }
  return $kept
}
# -----------------------------------------------------------------------------
# Launch registers
# -----------------------------------------------------------------------------
# Where a path under the margin has nothing left to swap, its launch
# register goes one flavour faster for a shorter clock-to-output, and back
# again if that takes hold on its own paths under the margin or leaves the
# worst setup slack lower.
proc launch_register {end} {
  global block_db
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {[string range $name [expr {$slash + 1}] end] ni {Q QN}} {
      continue
    }
    set inst [$block_db findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc register_hold_slack {inst} {
  set ends [find_timing_paths -path_delay min -from [get_cells [$inst getName]] -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc launch_pass {} {
  global margin_ps swapped
  set kept 0
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin_ps] {
    set inst [launch_register $end]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set faster_one [faster_master $master]
    if {$faster_one eq "NULL" || [$faster_one getWidth] != [$master getWidth]} {
      continue
    }
    set setup [worst_slack -max]
    $inst swapMaster $faster_one
    set hold [register_hold_slack $inst]
    if {$hold < $margin_ps || [worst_slack -max] < $setup - 0.05} {
      $inst swapMaster $master
      puts [format "trim: %s kept, hold %.1f ps, setup WNS %.1f ps when faster" \
        [$inst getName] $hold [worst_slack -max]]
      continue
    }
    dict set swapped [$inst getName] 1
    incr kept
    puts [format "trim: launch register %s to %s, setup WNS %.1f ps" [$inst getName] [$faster_one getName] [worst_slack -max]]
  }
  return $kept
}

# A launch register's swap can bring another path of the same endpoint to
# the top (run v03: the worst path's register was reached only once its
# neighbour had been swapped), so the rounds and the launch pass alternate
# until no path is under the margin or nothing more stands.
puts [format "trim: setup WNS %.1f ps, hold WNS %.1f ps before" [worst_slack -max] [worst_slack -min]]
for {set pass 0} {$pass < 5} {incr pass} {
  set kept [swap_rounds]
  if {[worst_slack -max] >= $margin_ps} {
    break
  }
  incr kept [launch_pass]
  if {$kept == 0 || [worst_slack -max] >= $margin_ps} {
    break
  }
}

puts [format "trim: setup WNS %.1f ps, hold WNS %.1f ps after, %d cells swapped, SLVT %.1f%%" \
  [worst_slack -max] [worst_slack -min] [dict size $swapped] [slvt_share]]
if {[slvt_share] > $design(slvt_max_pct)} {
  error "trim: SLVT share over $design(slvt_max_pct)%"
}

# The wires are those of the final stage, so the database is saved without
# a new extraction, which would drop the router's patches.
if {[dict size $swapped]} {
  save_stage final
  write_def $out/$block.def
  write_verilog -remove_cells [concat $kit(fill_cells) $kit(decap_cells)] $out/$block.v
  report_stage final spef
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=$design(top) -rd in_def=$out/$block.def \
    -rd in_files=[join $kit(cell_gds) " "] -rd seal_file= \
    -rd out_file=$out/$block.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
set figures [open $out/figures.txt a]
puts $figures [format "trim_swaps      %d" [dict size $swapped]]
close $figures

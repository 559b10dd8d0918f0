# =============================================================================
# patch.tcl : rls_top slew repair on the routed database by flavour swaps
# =============================================================================
# The routed repair (eco.tcl) ends with a measuring round. A load pin that
# is still over the slew limit there is mended here without new wires: the
# net's driver becomes the SLVT flavour of its own master, whose footprint
# and pins are the same, so the routed database keeps every wire and only
# the GDS changes. In run t12 one such pin was left, zone_repeater_905/A at
# 322.57 ps at the slow corner: its wire from zone_repeater_904 runs on M7
# 21.8 um east of both repeaters, with 21.8 um of M4 at the load's end, so
# the wire sets its slew. On that database the SLVT driver read 318.38 ps,
# a BUFx24 driver 316.09 ps (LVT) and 313.11 ps (SLVT), which needs a wider
# footprint and a new route.
#
# FLOW_PATCH_STEP=find extracts the routed database, picks the swaps and
# writes them to swaps.txt with the slews and worst slacks before and after;
# it fails if a pin stays over the limit or a swap leaves negative slack.
# FLOW_PATCH_STEP=apply makes the listed swaps on the routed database and
# saves the stage. They are two sessions because extraction drops the
# detailed router's patches from the session's database (final.tcl).
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage eco

set out $build/patch
file mkdir $out
set swaps_file $out/swaps.txt

# The slew limit of the kit's Liberty (default_max_transition 320 ps), which
# the sign-off reads too: on run t12's final database both read 322.57 ps at
# zone_repeater_905/A from the same extraction rules.
set patch_limit_ps 320.0

proc flavour {master tag} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set name $stem$tag
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Load pins over the limit at any loaded corner, as {pin slew_ps}, checked
# against OpenSTA's own count of slew violations.
proc over_limit {} {
  global patch_limit_ps
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew ne "" && $slew > $patch_limit_ps} {
        lappend pins [list $name $slew]
      }
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    error "patch: [llength $pins] load pins over $patch_limit_ps ps, OpenSTA counts $count slew violations"
  }
  return $pins
}

proc slacks {} {
  return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

switch $::env(FLOW_PATCH_STEP) {
  find {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $out/$block.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out/$block.spef
    }
    lassign [slacks] setup_before hold_before
    set pins [over_limit]
    set swaps {}
    set report [open $out/patch.rpt w]
    puts $report [format "before: %d load pins over %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      [llength $pins] $patch_limit_ps $setup_before $hold_before]
    foreach entry $pins {
      lassign $entry name slew
      set pin [get_pins $name]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "patch: $name has [llength $driver] drivers"
      }
      set inst [get_property $driver full_name]
      set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
      set master [get_property [get_cells $inst] ref_name]
      set faster [flavour $master SL]
      if {$faster eq "" || $faster eq $master} {
        error "patch: $name ([format %.1f $slew] ps) has driver $inst ($master) with no faster flavour"
      }
      replace_cell $inst $faster
      lappend swaps [list $inst $master $faster]
      puts $report [format "%s: %.2f ps -> %.2f ps, driver %s %s -> %s" $name $slew \
        [get_property $pin slew_max] $inst $master $faster]
    }
    lassign [slacks] setup_after hold_after
    set left [over_limit]
    puts $report [format "after: %d load pins over %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      [llength $left] $patch_limit_ps $setup_after $hold_after]
    close $report
    puts "patch: [llength $swaps] swaps, [llength $left] pins left over the limit"
    if {[llength $left] || $setup_after < 0 || $hold_after < 0} {
      error "patch: the swaps leave [llength $left] slew pins, setup WNS $setup_after ps, hold WNS $hold_after ps"
    }
    set channel [open $swaps_file.partial w]
    foreach swap $swaps {
      puts $channel [join $swap " "]
    }
    close $channel
    file rename -force $swaps_file.partial $swaps_file
  }
  apply {
    set channel [open $swaps_file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 3} {
        error "patch: unparsed line in $swaps_file: $line"
      }
      lassign $line inst from to
      set current [[[[ord::get_db_block] findInst $inst] getMaster] getName]
      if {$current ne $from} {
        error "patch: $inst is $current, the list says $from"
      }
      replace_cell $inst $to
      puts "patch: $inst $from -> $to"
    }
    save_stage patch
  }
  default {
    error "patch: FLOW_PATCH_STEP must be find or apply"
  }
}

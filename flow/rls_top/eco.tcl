# =============================================================================
# eco.tcl : rls_top repair on the extracted layout, then a new route
# =============================================================================
source flow/common/setup.tcl
source flow/$block/zones.tcl
source flow/$block/routing.tcl
source flow/$block/clock_groups.tcl
source flow/$block/clock_trim.tcl
set ::clock_tree_built 1
load_stage route

set out $build/eco
file mkdir $out
define_process_corner -ext_model_index 0 X

# The repair splits every net of more than this many loads, the slice's
# placement limit. Without a limit it chained the scan enable broadcast
# through buffers of up to 99 loads each, and after the last route the
# one of 95 loads (a BUFx24) reached 0.329 ns at FF on 16 pins (run t10),
# past the round's 20% slew margin. The setting lives here rather than in
# the top's setup, whose every change reruns the top from its floorplan.
set eco_max_fanout 32
set_max_fanout $eco_max_fanout [current_design]

proc extract {spef} {
  global kit
  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc misses {} {
  return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

# Signal nets with more loads than the limit, counted in the database:
# OpenSTA's own count (sta::max_fanout_violation_count) crashed in
# CheckFanouts on this design.
proc fanout_misses {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

# Repeaters whose wire across a slice has a load over eco(crossing_slew_ps)
# become eco(crossing_master); the count changed
proc upsize_crossings {} {
  global eco
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || ![string match zone_repeater_*_net [$net getName]]} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] ne $eco(crossing_master)
        && $worst > $eco(crossing_slew_ps)} {
      replace_cell [$driver getName] $eco(crossing_master)
      incr count
    }
  }
  return $count
}

# The route stage's guides of the wires across the slices (net_guides in
# routing.tcl), given back to those nets after each round's global route
proc crossing_guides {} {
  return [net_guides [lsearch -all -inline -not -exact [lmap net [[ord::get_db_block] getNets] {
    expr {[$net isDoNotTouch] && [string match zone_repeater_*_net [$net getName]] ? $net : ""}
  }] ""]]
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# -----------------------------------------------------------------------------
# Rounds of repair and routing
# -----------------------------------------------------------------------------
# Each round first delays the early clock taps and slice feeds on the
# extracted arrivals: the clock tree stage's estimates put the taps far
# from the clock port up to 90 ps later than extraction did on the views of
# run s08, which spread the registers over 124 ps. It then repairs slew,
# setup and hold on extracted parasitics, with margins, and moves the new
# cells into their zones. FastRoute gives the changed nets guides beside the
# routed ones that the database holds, every signal net loses its wires,
# and CUGR routes the top again. Wires kept on the unchanged nets did not
# serve: the detailed router's first pass stood at 130,000 violations when
# it was stopped.
#
# CUGR takes the pins' access points that the last detailed route stored,
# and those of cells that legalization moved no longer lie on their pins:
# it left a clock delay net that way without guides (GRT-0076) in every
# round of runs t07 and t08, and the rounds were routed on FastRoute's
# guides, which ran 94 of the wires across the slices more than 20 um
# east or west of their pins on M7, with up to 126 um of M4 at each end
# (run t08's final database, against 2 such wires after the route stage's
# CUGR on run t09). The access points are therefore computed again after
# legalization; on run t09's routed database, with delay buffers added at
# three taps and the cells legalized, CUGR then routed every net (GRT-0076
# without it). FastRoute's guides stay as the fallback, and the round's
# line in the log names the router that it used.
#
# The wires across the slices take the route stage's guides in every round,
# whichever router gave the others theirs. In the rounds, with the repair's
# cells and the detailed router's access points, CUGR's overflow rose from
# 254 to 621 and it too ran 93 of those wires more than 20 um off their
# pins on M7 (run t10's first round: 123 slew pins, 0.818 ns at worst,
# against 3 such wires and a worst repeater input of 0.323 ns after the
# route stage). Those nets are dont_touch and keep their pins, but for the
# repeaters that a round makes stronger.
set overflow ""
set rerouted 0
set crossing_guides [crossing_guides]
set violations [drc_count $build/route/drc.rpt]
set report [open $out/rounds.rpt w]
for {set round 0} {$round <= $eco(rounds)} {incr round} {
  extract $out/round_$round.spef
  lassign [misses] setup_misses hold_misses slew_misses
  set fanout_misses [fanout_misses $eco_max_fanout]
  set trim [tap_trim]
  set delays [::tcl::mathop::+ 0 {*}[lmap entry $trim {lindex $entry 1}]]
  set line [format "round %d: setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d, %d slew pins, %d nets over %d loads, %d DRC, %d clock delays due" \
    $round [worst_slack -max] $setup_misses [worst_slack -min] $hold_misses $slew_misses $fanout_misses \
    $eco_max_fanout $violations $delays]
  puts $report $line
  puts "eco: $line"
  report_clock_groups $out/clock_groups_$round.rpt
  if {$round == $eco(rounds) || $setup_misses + $hold_misses + $slew_misses + $delays + $violations == 0} {
    break
  }

  remove_fillers
  set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
  global_route -start_incremental
  foreach entry $trim {
    lassign $entry inst count
    delay_ahead $inst $count clock_trim_$round
    puts "eco: $count delay buffers ahead of [$inst getName]"
  }
  puts "eco: [upsize_crossings] repeaters across the slices changed to $eco(crossing_master)"
  repair_design -slew_margin $eco(slew_margin_pct)
  repair_timing -setup -setup_margin $eco(setup_margin_ps) -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $eco(hold_margin_ps) -allow_setup_violations -skip_buffer_removal
  puts "eco: [move_off_slices] cells moved off the slices, [join_zones] joined their zones"
  detailed_placement
  check_placement
  block_west_channel
  pin_access -verbose 0

  tee -variable log [list global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt \
                         -congestion_iterations $eco(grt_rounds) -allow_congestion -verbose]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {route_globally $out/congestion_cugr_$round.rpt} overflow]} {
    puts "eco: round $round, CUGR failed ($overflow), routing on FastRoute's guides"
    set overflow ""
    regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
    set router fastroute
  } else {
    set router cugr
  }
  puts "eco: round $round, global routing by $router, overflow [expr {$overflow eq "" ? "not reported" : $overflow}]"
  puts "eco: round $round, [restore_guides $crossing_guides] wires across the slices on the route stage's guides"
  puts "eco: round $round, [llength [slice_guide_nets]] nets with a guide inside a slice"
  detailed_route -output_drc $out/drc_$round.rpt -droute_end_iter $route(drt_iterations) -verbose 1
  set violations [drc_count $out/drc_$round.rpt]
  filler_placement $kit(fill_cells)
  check_placement

  # Saved ahead of the next round's extraction, which drops the router's
  # patches: the stage saved after it failed 16,000 minimum-area and corner
  # spacing rules in sign-off. It becomes the stage's database only once
  # every round has run, so that a stage stopped between rounds is run
  # again rather than taken as finished.
  global_connect
  write_db $out/rerouted.odb.partial
  file rename -force $out/rerouted.odb.partial $out/rerouted.odb
  set rerouted 1
}
close $report

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
report_stage eco spef
report_zones eco
report_clock_groups $out/clock_groups.rpt
report_clock_corners $out
set figures [open $out/figures.txt a]
if {$overflow ne ""} {
  puts $figures [format "grt_overflow    %d" $overflow]
}
puts $figures [format "drc_count       %d" $violations]
puts $figures [format "slew_misses     %d" [sta::max_slew_violation_count]]
close $figures
# With no round of repair the stage's database is the route stage's, whose
# patches the extraction above has dropped in this session.
if {$rerouted} {
  file rename -force $out/rerouted.odb [stage_db eco]
} else {
  file copy -force [stage_db route] [stage_db eco]
}

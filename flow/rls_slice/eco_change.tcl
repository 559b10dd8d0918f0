# =============================================================================
# eco_change.tcl : functional ECO on the routed slice
# =============================================================================
# Starts from the routed database of the revision before, adds the cones
# that eco_cone.tcl found, joins new registers to a clock leaf and a scan
# chain, places the new cells beside their neighbours with every other cell
# locked, and routes only the nets whose pins changed.
source flow/common/setup.tcl
source flow/rls_slice/scan.tcl
set ::clock_tree_built 1
set prefix $::env(FLOW_ECO_PREFIX)
set out $build/eco
file mkdir $out

read_views
read_db $::env(FLOW_ECO_START)
set_analysis
set eco_block [ord::get_db_block]

if {$::env(FLOW_ECO_STEP) eq "names"} {
  set names [open $out/existing.txt w]
  foreach inst [$eco_block getInsts] {
    puts $names [$inst getName]
  }
  close $names
  exit
}
source $out/cone.tcl

set db [ord::get_db]
set dbu [$eco_block getDbUnitsPerMicron]
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

set placed_status [dict create]
foreach inst [$eco_block getInsts] {
  dict set placed_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------
# Scan twins of the synthesized flops, as at the floorplan.
set new_insts {}
dict for {name entry} $eco_registers {
  lassign $entry master clock_net
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base suffix
  set scan_master [$db findMaster [dict get $scan(swap) $base]_$suffix]
  set inst [odb::dbInst_create $eco_block $scan_master $name]
  lappend new_insts $inst
}

# -----------------------------------------------------------------------------
# Cone cells and nets
# -----------------------------------------------------------------------------
proc boundary_net {name} {
  global eco_boundary eco_block
  lassign [dict get $eco_boundary $name] kind ref pin
  if {$kind eq "port"} {
    return [[$eco_block findBTerm $ref] getNet]
  }
  set inst [$eco_block findInst $ref]
  if {$inst eq "NULL"} {
    error "eco: boundary $ref is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $eco_block "${::prefix}_[string map {/ _} $ref]_$pin"]
    $iterm connect $net
  }
  return $net
}

set cone_nets [dict create]
set net_count 0
proc cone_net {name} {
  global eco_boundary cone_nets net_count eco_block prefix
  if {[dict exists $cone_nets $name]} {
    return [dict get $cone_nets $name]
  }
  if {[dict exists $eco_boundary $name]} {
    set net [boundary_net $name]
  } else {
    set net [odb::dbNet_create $eco_block "${prefix}_net_[incr net_count]"]
  }
  dict set cone_nets $name $net
  return $net
}

set cell_count 0
dict for {name entry} $eco_cells {
  lassign $entry master pins
  set inst [odb::dbInst_create $eco_block [$db findMaster $master] "${prefix}_cell_[incr cell_count]"]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    set net [cone_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set old_drivers {}
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

# A port target gets a port buffer from the cone's root, and the port
# leaves its old net, which may carry other constant loads.
foreach target $eco_targets {
  lassign $target kind name net_name
  set net [cone_net $net_name]
  touch $net
  if {$kind eq "port"} {
    set bterm [$eco_block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    lappend old_drivers {*}[drivers_of $old]
    touch $old
    set port_net [odb::dbNet_create $eco_block "${prefix}_port_[incr net_count]"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $eco_block [$db findMaster $eco(port_buffer)] "${prefix}_port_buffer_[incr cell_count]"]
    lappend new_insts $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    touch $port_net
    continue
  }
  set pin [[$eco_block findInst $name] findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend old_drivers {*}[drivers_of $old]
    touch $old
  }
  $pin connect $net
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# Cells whose outputs lost every load, back to the registers.
set removed 0
set queue $old_drivers
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$eco_block findInst [$inst getName]] eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    } else {
      touch $net
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $cell_count cells and [dict size $eco_registers] registers added, $removed cells removed"

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the existing cells it connects to,
# taken in a few passes so that cells deep in a cone follow their inputs.
proc mean_neighbour {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_insts {
    set location [mean_neighbour $inst]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
# A cell whose every neighbour is new and unplaced goes to the mean of the
# placed new cells.
set sum_x 0
set sum_y 0
set placed 0
foreach inst $new_insts {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr placed
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    if {$placed == 0} {
      error "eco: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] placed at the mean of the new cells"
  }
}

# -----------------------------------------------------------------------------
# Clock leaves and scan chains of new registers
# -----------------------------------------------------------------------------
# A new register hangs on the leaf of the nearest register and enters the
# chain right after a register of that leaf whose successor shares it.
proc nearest_register {inst} {
  global eco_block
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance -1
  foreach other [$eco_block getInsts] {
    if {$other eq $inst || [[$other getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set pin [$other findITerm CLK]
    if {[$pin getNet] eq "NULL" || [string match ${::prefix}* [$other getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

dict for {name entry} $eco_registers {
  set inst [$eco_block findInst $name]
  set neighbour [nearest_register $inst]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$neighbour findITerm SE] getNet]

  set predecessor NULL
  foreach iterm [$leaf getITerms] {
    set candidate [$iterm getInst]
    if {$candidate eq $inst || [[$candidate getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set successor [scan_successor $candidate]
    if {$successor ne "NULL" && [[$successor findITerm CLK] getNet] eq $leaf} {
      set predecessor $candidate
      break
    }
  }
  if {$predecessor eq "NULL"} {
    error "eco: no chain hop inside the leaf [$leaf getName] for $name"
  }
  set successor [scan_successor $predecessor]
  set hop [[$predecessor findITerm QN] getNet]
  [$successor findITerm SI] disconnect
  [$inst findITerm SI] connect $hop
  [$successor findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $hop
  puts "eco: $name on leaf [$leaf getName], scan after [$predecessor getName]"
}

# -----------------------------------------------------------------------------
# Legalization of the new cells only
# -----------------------------------------------------------------------------
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$eco_block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_status $name] && [dict get $placed_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$eco_block findNet $name] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets changed, every signal net routed again"

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# The detailed router, given guides for the changed nets only, left several
# hundred violations on the kept wires after two passes, so every signal net
# loses its wires and is routed again from new guides, as in the routed
# repair stage.
foreach net [$eco_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion_full.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $kit(fill_cells)
check_placement

set violations 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set names [open $out/new_cells.txt w]
foreach inst $new_insts {
  puts $names [$inst getName]
}
close $names
report_stage eco global_routing
set figures [open $out/figures.txt a]
puts $figures [format "drc_count       %d" $violations]
puts $figures [format "eco_cells_added %d" [llength $new_insts]]
puts $figures [format "eco_cells_removed %d" $removed]
puts $figures [format "eco_nets_changed %d" $rerouted]
close $figures
save_stage eco

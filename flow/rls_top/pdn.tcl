# =============================================================================
# pdn.tcl : rls_top power grid, M7 over the strip
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Slice supply pins
# -----------------------------------------------------------------------------
# The middle of the slices' M6 supply pins, from the abstract. Every slice
# stands at the same x, so one M7 pair serves all four.
set slice_master [[ord::get_db] findMaster [lindex $design(blocks) 0]]
set pin_left  ""
set pin_right ""
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] ne "M6"} {
      continue
    }
    if {$pin_left eq "" || [$shape xMin] < $pin_left} {
      set pin_left [$shape xMin]
    }
    if {$pin_right eq "" || [$shape xMax] > $pin_right} {
      set pin_right [$shape xMax]
    }
  }
}
if {$pin_left eq ""} {
  error "pdn: [$slice_master getName] has no M6 supply pin"
}
set slice_insts {}
set slice_origins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slice_insts $inst
    lappend slice_origins [lindex [$inst getOrigin] 0]
  }
}
if {[llength [lsort -unique $slice_origins]] != 1} {
  error "pdn: the slices stand at different x ([lsort -unique $slice_origins])"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_middle [expr {double([lindex $slice_origins 0] + ($pin_left + $pin_right) / 2) / $dbu}]
set core_left [expr {double([[ord::get_db_core] xMin]) / $dbu}]
set pair_offset [expr {$pin_middle - ($pdn(m7_width_um) + $pdn(m7_spacing_um)) / 2 - $core_left}]
puts [format "pdn: slice supply pins centred at x = %.3f um, M7 pair offset %.3f um" $pin_middle $pair_offset]

# -----------------------------------------------------------------------------
# Strip grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps in the caps and channels; M7 straps over the whole
# strip are the supply pins. pdngen's M6 to M7 vias stand 34 nm
# apart where the deck wants 45, hence the cut pitch.
define_pdn_grid -name strip -pins $floorplan(supply_layer)
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $pdn(m5_pitch_um) -offset $pdn(strap_offset_um)
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $pdn(strap_pitch_um) -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width $pdn(m7_width_um) -spacing $pdn(m7_spacing_um) \
  -pitch $pdn(m7_pitch_um) -offset $pdn(m7_offset_um)

# The slices' current enters their M6 pins at the pins' middle, 5.4 um from
# the nearest strap of the regular M7 grid, and that run of M6 held the top's
# drop at 1.07%. This pair stands over it.
add_pdn_stripe -grid strip -layer M7 -width $pdn(m7_width_um) -spacing $pdn(m7_spacing_um) \
  -pitch $pdn(m7_pitch_um) -offset $pair_offset -number_of_straps 1
# The dispatch repeaters crowd the first rows above each slice, and their
# current reached the nearest regular M6 strap, about 3 um away, over the
# M5 straps alone. The flow's drop map put those two rows at 0.7 to 0.85%,
# and the rest of the channel at 0.25 to 0.45%, so one more M6 pair stands
# over them in each channel and in the gap.
set slice_tops [lsort -real [lmap inst $slice_insts {expr {double([[$inst getBBox] yMax]) / $dbu}}]]
set slice_pitch [expr {[lindex $slice_tops 1] - [lindex $slice_tops 0]}]
foreach lower [lrange $slice_tops 0 end-1] upper [lrange $slice_tops 1 end] {
  if {abs($upper - $lower - $slice_pitch) > 1e-3} {
    error "pdn: the slices are not evenly spaced ([join $slice_tops {, }] um)"
  }
}
set core_bottom [expr {double([[ord::get_db_core] yMin]) / $dbu}]
set first_row [expr {$core_bottom + $kit(row_um) * ceil(([lindex $slice_tops 0] + $floorplan(halo_um) - $core_bottom) / $kit(row_um) - 1e-6)}]
set pair_height [expr {2 * 0.288 + 0.096}]
set row_pair_start [expr {$first_row + $kit(row_um) - $pair_height / 2}]
set regular [expr {fmod($row_pair_start - $core_bottom - 0.513, $pdn(strap_pitch_um))}]
if {$regular < $pair_height + 0.096 || $regular > $pdn(strap_pitch_um) - $pair_height - 0.096} {
  error [format "pdn: the repeater-row M6 pair at %.3f um meets a regular strap" $row_pair_start]
}
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch $slice_pitch \
  -offset [expr {$row_pair_start - $core_bottom}] -number_of_straps [llength $slice_tops]
puts [format "pdn: M6 pairs over the repeater rows from y = %.3f um, every %.3f um" $row_pair_start $slice_pitch]

add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} \
  -cut_pitch [list $pdn(v6_cut_pitch_um) $pdn(v6_cut_pitch_um)]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Their supply pins are M4 stripes across the whole macro, reached from the
# M5 straps above.
define_pdn_grid -name sram -macro -cells $design(macros) \
  -halo [lrepeat 4 $floorplan(halo_um)]
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# The slices' supply pins are their M6 straps, joined from the M7 straps
# that cross them. The strip's straps stop at this halo, inside the rows'
# halo: at 1 um, the first VSS rail above each slice met no strap.
define_pdn_grid -name slice -macro -cells $design(blocks) \
  -halo [lrepeat 4 $pdn(slice_halo_um)]
add_pdn_connect -grid slice -layers {M6 M7} \
  -cut_pitch [list $pdn(v6_cut_pitch_um) $pdn(v6_cut_pitch_um)]

pdngen

# -----------------------------------------------------------------------------
# Rails far from a strap
# -----------------------------------------------------------------------------
# Every point of an M2 rail must lie within two strap pitches of a via up
# to the M5 straps. In run t02 one VSS rail in the gap above slice_0 met
# its only via 140 um away, in the west channel, which gave the 52.9% drop.
proc rail_reach {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set rails {}
  set vias [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 20}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set reach {}
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    for {set bucket [expr {$y0 / 10}]} {$bucket <= $y1 / 10} {incr bucket} {
      if {[dict exists $vias $bucket]} {
        foreach x [dict get $vias $bucket] {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
    }
    if {![llength $xs]} {
      lappend reach [list [expr {$x1 - $x0}] $rail]
      continue
    }
    set xs [lsort -integer $xs]
    set longest [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
    for {set index 1} {$index < [llength $xs]} {incr index} {
      set longest [expr {max($longest, ([lindex $xs $index] - [lindex $xs $index-1]) / 2)}]
    }
    lappend reach [list $longest $rail]
  }
  return [lsort -integer -decreasing -index 0 $reach]
}

set reach_limit [expr {round(2 * $pdn(m5_pitch_um) * $dbu)}]
foreach net_name $design(supply) {
  set reach [rail_reach $net_name]
  set far {}
  foreach entry $reach {
    if {[lindex $entry 0] > $reach_limit} {
      lappend far $entry
    }
  }
  lassign [lindex $reach 0] longest rail
  puts [format "pdn: %s has %d rail segments, farthest point %.2f um from a strap via, %d beyond %.1f um" \
    $net_name [llength $reach] [expr {double($longest) / $dbu}] [llength $far] [expr {double($reach_limit) / $dbu}]]
  foreach entry [lrange $far 0 4] {
    lassign $entry longest rail
    puts [format "pdn:   %s rail at y = %.3f um, x = %.3f to %.3f um, %.2f um from a via" $net_name \
      [expr {([lindex $rail 1] + [lindex $rail 3]) / 2.0 / $dbu}] [expr {[lindex $rail 0] / double($dbu)}] \
      [expr {[lindex $rail 2] / double($dbu)}] [expr {double($longest) / $dbu}]]
  }
  if {[llength $far]} {
    error "pdn: [llength $far] $net_name rails reach no strap within [expr {double($reach_limit) / $dbu}] um"
  }
}

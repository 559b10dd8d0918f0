# =============================================================================
# sram_clock.tcl : SRAM clock pins onto register leaves after the tree
# =============================================================================
# The block's clock.tcl defines ungated_leaves and collects sram_clocks, a
# list of {pin root_net} of the SRAM clock pins it took off the tree.

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin goes to the nearest leaf that drives free registers,
# through a buffer of its own. The buffer is fed from the leaf buffer's input
# and placed beside the SRAM's pin, so it arrives with the leaf and the leaf
# keeps its load. On the leaf itself, the pin's wire broke the 60 ps clock
# slew limit.
proc sram_clock_buffer {pin leaf} {
  set block [ord::get_db_block]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "clock: leaf [$leaf getName] has no driver"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "clock: leaf buffer [$leaf_buffer getName] has no input net"
  }

  set name "clock_sram_[regsub -all {[^A-Za-z0-9]} [[$pin getInst] getName] _]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Outside the SRAM's pin edge and halo, then legalized with the rest.
  set pin_box [$pin getBBox]
  set sram_box [[$pin getInst] getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set x [expr {[$sram_box xMin] - [[$buffer getMaster] getWidth] - $gap}]
  } else {
    set x [expr {[$sram_box xMax] + $gap}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc hang_sram_clocks {sram_clocks} {
  foreach entry $sram_clocks {
    lassign $entry pin root
    set pin_box [$pin getBBox]
    set best ""
    set best_distance inf
    foreach leaf [ungated_leaves $root] {
      set location [net_driver_location $leaf]
      if {$location eq ""} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no ungated register leaf for [[$pin getInst] getName]"
    }
    set buffer [sram_clock_buffer $pin $best]
    puts "clock: [[$pin getInst] getName] on [$buffer getName], beside [$best getName]"
  }
}

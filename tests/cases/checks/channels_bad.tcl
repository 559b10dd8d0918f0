# =============================================================================
# channels_bad.tcl : top database with misplaced slices, taller die
# =============================================================================
# openroad -exit with CHECK_DB and CHECK_BAD_DB set. slice_1 moves 4 um
# south (channels of 12 and 4 um), slice_3 moves to 1 um from the west edge,
# and the die grows 20 um north (over 6:1).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move {name dx dy} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "channels_bad: no instance $name"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}

move slice_1 0 -4.0
set west [[[$block findInst slice_3] getBBox] xMin]
move slice_3 [expr {1.0 - double($west) / $dbu}] 0

set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + 20 * $dbu}]
$block setDieArea $die

write_db $::env(CHECK_BAD_DB)

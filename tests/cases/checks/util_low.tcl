# =============================================================================
# util_low.tcl : placed slice with a fifth of its logic cells removed
# =============================================================================
# openroad -exit with CHECK_DB and CHECK_BAD_DB set. Every fifth logic cell
# that is neither a flop nor a clock gate is removed, which takes the
# utilization well below the placement figure.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|TAP|DECAP|FILL)} [$master getName]]} {
    continue
  }
  incr index
  if {$index % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "util_low: no logic cell removed"
}
puts "util_low: $removed logic cells removed"

write_db $::env(CHECK_BAD_DB)

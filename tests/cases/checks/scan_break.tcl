# =============================================================================
# scan_break.tcl : slice database with one scan hop cut
# =============================================================================
# openroad -exit with CHECK_DB and CHECK_BAD_DB set. The scan input of the
# first flop whose SI meets another flop's output is tied to that flop's own
# output, which closes a loop of one flop and cuts its chain.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set cut NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set cut $inst
  break
}
if {$cut eq "NULL"} {
  error "scan_break: no scan flop"
}
set output [$cut findITerm QN]
set si [$cut findITerm SI]
$si disconnect
$si connect [$output getNet]
puts "scan_break: [$cut getName]/SI tied to its own QN"

write_db $::env(CHECK_BAD_DB)

# =============================================================================
# clock_report.tcl : slice insertion delay and skew by clock branch
# =============================================================================
source flow/common/setup.tcl
set ::clock_tree_built 1
set stage $::env(FLOW_STAGE)
load_stage $stage
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage/$block.spef
}

# Clock pins by branch: registers behind no gate, registers behind a clock
# gate, and the SRAMs' clock pins.
set branches [dict create free {} gated {} sram {}]
set todo [list [list [[[ord::get_db_block] findBTerm $cts(clock_port)] getNet] free]]
while {[llength $todo]} {
  lassign [lindex $todo 0] net branch
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend branches sram "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match ICG* $name]} {
      lappend todo [list [[$inst findITerm GCLK] getNet] gated]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend todo [list $output $branch]
      }
    } elseif {[$master findMTerm SI] ne "NULL" || [$master findMTerm CLK] ne "NULL"} {
      dict lappend branches $branch "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $build/$stage/clock_branches.rpt w]
puts $report [format "%-8s %-7s %6s %8s %8s %8s %8s" corner branch pins "min ps" "mean ps" "max ps" "skew ps"]
# Latest arrivals come from the slow corner and earliest from the fast one.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  foreach branch {free gated sram} {
    set pins [dict get $branches $branch]
    set values {}
    foreach pin $pins {
      lappend values [get_property [get_pins $pin] $property]
    }
    if {![llength $values]} {
      error "clock_report: no $branch clock pins"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $report [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
close $report
puts [read [set channel [open $build/$stage/clock_branches.rpt]]][close $channel]

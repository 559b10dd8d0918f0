# =============================================================================
# flat_timing.tcl : one flat sta session of the top and its slices
# =============================================================================
# Run by checks/flat_timing.py, which passes the files, the mode and the
# corner as FLAT_* variables and reads the lines written to FLAT_OUT.

# Slice ports of the boundary paths, by path
set boundary {
  dispatch      {disp_valid disp_data[*]}
  result_credit {res_credit}
  credit        {disp_credit}
  result        {res_valid res_data[*]}
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Both levels' cells and SRAMs. The top's setup names the slice as a hardened
# block, which the flat session reads as its netlist instead.
source flow/$::env(FLAT_BLOCK)/setup.tcl
set block_macros $design(macros)
set block_vt $design(vt)
source flow/$::env(FLAT_TOP)/setup.tcl
set design(macros) [lsort -unique [concat $design(macros) $block_macros]]
set design(vt) [lsort -unique [concat $design(vt) $block_vt]]
unset -nocomplain design(blocks)
source flow/common/kit.tcl

# Set after the kit, whose loops use the same names
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set out     $::env(FLAT_OUT)
set block   $::env(FLAT_BLOCK)

suppress_msg 1212
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set slices [get_cells -filter "ref_name == $block" *]
if {![llength $slices]} {
  error "flat_timing: no instance of $block in $::env(FLAT_TOP)"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_BLOCK_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the block's registers
# (at_mean_arrival, which the SDC sources). The top's sign-off reads each slice
# as a macro, whose registers that mean leaves out. Read flat, the same call
# would also average the slices' registers, which arrive later than the top's
# own, and so move every top port's reference pin: in run t06 from a top
# register at about 500 ps to one at 654 ps at slow, which tightened input
# setup and eased input hold by that much. Each time the SDC sources the
# helper, its register list is therefore cut to the registers outside the
# slices, so that the flat ports keep the budgets the top is signed off with.
set ::flat_slice_prefixes [lmap slice $slices { string cat [get_full_name $slice] / }]
proc flat_top_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" ||
      [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix $::flat_slice_prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
}
trace add execution source leave flat_top_registers

foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
trace remove execution source leave flat_top_registers
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  error "flat_timing: no SDC sourced the port budgets' helper, so the top's reference pins are unknown"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The gates' SE pins are
# therefore held at 0 here, which selects the same CLK to GCLK arc, and
# their enable checks are dropped, since the open gate ignores ENA.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift" && [llength $gates]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $gates
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set result [open $out.partial w]
puts $result "stamp $::env(FLAT_STAMP)"
puts $result "session $mode $corner"
puts $result "gates [llength $gates]"
# The loop's variable is not named check: the slice's setup, sourced above,
# holds its floorplan targets in an array of that name.
foreach {kind side} {setup max hold min} {
  puts $result [format "%s_wns_ps %.3f" $kind [worst_slack -$side]]
  puts $result [format "%s_tns_ps %.3f" $kind [total_negative_slack -$side]]
  puts $result [format "%s_failing %d" $kind [sta::endpoint_violation_count $side]]
}
puts $result "endpoints [sta::endpoint_count]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts $result "reference $clock $label"
}

# Drivers of nets without a load (clock tree dummies, unread SRAM outputs)
# have nothing to annotate and are counted apart.
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
array set annotation_count {unannotated 0 partial 0 unloaded 0}
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set kind unannotated
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set kind partial
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[has_load $name]} {
      incr annotation_count($kind)
      if {$annotation_count($kind) <= 5} {
        puts $result "unannotated_example $kind $name"
      }
    } else {
      incr annotation_count(unloaded)
    }
  }
}
foreach kind {unannotated partial unloaded} {
  puts $result "$kind $annotation_count($kind)"
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out.hold.rpt

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Mean of the early and late arrival of the rising edge at each register, in
# ps, the measure that the port budgets count from.
proc mean_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {0.5e12 * ([$late arrival] + [$early arrival])}]
}

set slice_names [lmap slice $slices { get_full_name $slice }]
array set arrival {}
foreach pin [all_registers -clock_pins] {
  set time [mean_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set cell [get_full_name [$pin instance]]
  set arrival($cell) $time
  set group top
  set first [lindex [split $cell /] 0]
  if {$first in $slice_names} {
    set group $first
  }
  lappend group_times($group) $time
}
foreach group [lsort [array names group_times]] {
  set times $group_times($group)
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $result [format "insertion %s %d %.1f %.1f %.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# -----------------------------------------------------------------------------
# Boundary pairs
# -----------------------------------------------------------------------------
# One path for each capture register through the slice's boundary pins gives
# its launch register.
foreach slice $slice_names {
  foreach {path ports} $boundary {
    set pins {}
    foreach port $ports {
      set pins [concat $pins [get_pins -quiet $slice/$port]]
    }
    puts $result "pins $path $slice [llength $pins]"
    if {![llength $pins]} {
      continue
    }
    set ends [find_timing_paths -through $pins -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set capture [get_full_name [[[$end path] pin] instance]]
      set launch [get_full_name [[[[$end path] start_path] pin] instance]]
      if {![info exists arrival($launch)] || ![info exists arrival($capture)]} {
        puts $result "pair $path $slice $launch $capture - -"
        continue
      }
      puts $result [format "pair %s %s %s %s %.1f %.1f" $path $slice $launch $capture \
        $arrival($launch) $arrival($capture)]
    }
  }
}

puts $result "end"
close $result
file rename -force $out.partial $out

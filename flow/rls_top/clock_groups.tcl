# =============================================================================
# clock_groups.tcl : rls_top clock arrivals by tap and slice feed
# =============================================================================
# The taps and feeds are found by name, so any stage after the clock tree
# can report them.

proc is_register {master} {
  global cts
  foreach pattern $cts(registers) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name] || [string match INV* $name]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $name]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Register clock pins below a net, through buffers and gates
proc register_pins {net} {
  set pins {}
  set todo [list $net]
  while {$todo ne ""} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        lappend todo $output
      } elseif {[is_register [$inst getMaster]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# The slice clock pin below a feed, through delay buffers
proc slice_pin {net} {
  global design
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $design(blocks)} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      set next [tree_output $inst]
    }
    set net $next
  }
  return ""
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean of the slice view's insertion delays that cts(slice_insertion) names
proc slice_insertion {} {
  global hardened cts
  set channel [open $hardened(rls_slice,lib,slow)]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind $cts(slice_insertion) {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in $hardened(rls_slice,lib,slow)"
    }
    lappend times $value
  }
  return [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# One line a tap or feed: its registers' arrivals at the clock pins, a
# slice's as its pin's arrival plus the view's insertion delay, the
# spread, and the worst slew at those pins. A last line a clock covers all
# of its registers. Arrivals are the late rising edge with the parasitics
# already read, slews the worst of the corners loaded.
proc report_clock_groups {file} {
  global cts
  set slice_delay [slice_insertion]
  set lines [list [format "%-40s %6s %8s %8s %8s %8s %8s" group registers least mean greatest spread slew]]
  foreach port $cts(clock_ports) {
    set all {}
    set all_slew 0.0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [[ord::get_db_block] getInsts]] {
      set name [$inst getName]
      if {[string match "clock_tap_${port}_*" $name]} {
        set pins [register_pins [[$inst findITerm Y] getNet]]
        set times [lmap pin $pins {pin_arrival $pin}]
      } elseif {$port eq $cts(port_clock) && [string match clock_feed_* $name]} {
        set pin [slice_pin [[$inst findITerm Y] getNet]]
        if {$pin eq ""} {
          continue
        }
        set pins [list $pin]
        set times [list [expr {[pin_arrival $pin] + $slice_delay}]]
        set name "$name (pin [format %.1f [pin_arrival $pin]] + [format %.1f $slice_delay])"
      } else {
        continue
      }
      set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]]
      set all_slew [expr {max($all_slew, $slew)}]
      if {![llength $times]} {
        continue
      }
      set times [lsort -real $times]
      if {![string match clock_feed_* $name]} {
        lappend all {*}$times
      }
      lappend lines [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $times] [lindex $times 0] \
        [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] $slew]
    }
    if {[llength $all]} {
      set all [lsort -real $all]
      lappend lines [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" "$port registers" [llength $all] \
        [lindex $all 0] [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end] \
        [expr {[lindex $all end] - [lindex $all 0]}] $all_slew]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "clock: $line"
  }
}

# Latency and skew one corner at a time, the slices' registers at their
# view's insertion delay. Without -scenes the least latency comes from the
# fast corner and the greatest from the slow one, and without the internal
# latency a slice counts at its pin.
proc report_clock_corners {dir} {
  foreach corner {slow fast} {
    tee -file $dir/clock_latency_$corner.rpt -quiet \
      [list report_clock_latency -scenes $corner -include_internal_latency -digits 1]
    tee -file $dir/clock_skew_$corner.rpt -quiet \
      [list report_clock_skew -scenes $corner -include_internal_latency -digits 1]
  }
}

# =============================================================================
# clock.tcl : rls_slice clock tree, SRAMs on the register tree
# =============================================================================
# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers and costs hold buffers at every
# SRAM input. Their clock pins are taken off before the tree is built and
# joined to the nearest ungated register leaf afterwards. Clock wires are
# estimated on M5 from the setup on.

# -----------------------------------------------------------------------------
# SRAM clock pins off
# -----------------------------------------------------------------------------
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $cts(macro_clock_pin)]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# The tree is built and balanced at the command corner, the first defined
# (slow). set_scene would name it, but fails in this OpenROAD build.
puts "clock: tree built at the [sta::cmd_scene] corner"
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) {*}$cts(options)

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------
# The tree builder clocks the gates on its macro tree and leaves the lanes'
# gated registers about 200 ps ahead of the free ones. Buffers ahead of each
# gate's clock pin bring the mean arrival of its registers to within half a
# buffer of the free registers' mean, which also gives each gate's enable
# that much more time.
proc register_clock_pins {net gated} {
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
      set master [$inst getMaster]
      set name [$master getName]
      set follow [expr {[string match BUF* $name] || [string match INV* $name]
                        || ($gated && [string match ICG* $name])}]
      if {$follow} {
        set output [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } elseif {[$master findMTerm SI] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# insert_buffer crashes on these pins in this OpenROAD build, so the buffer
# is added in the database.
set clock_delays 0
proc delay_gate_clock {gate} {
  global cts clock_delays
  set block [ord::get_db_block]
  set count [incr clock_delays]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(balance_buffer)] \
    "clock_delay_$count"]
  set delayed [odb::dbNet_create $block "clock_delay_net_$count"]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc balance_gates {root} {
  global cts
  set block [ord::get_db_block]
  set free [register_clock_pins $root 0]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list $inst [register_clock_pins [[$inst findITerm GCLK] getNet] 1]]
    }
  }
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $free]
    set inserted 0
    foreach gate $gates {
      lassign $gate inst pins
      set late [expr {$target - [mean_arrival $pins]}]
      if {$late > $cts(balance_step_ps) / 2.0} {
        delay_gate_clock $inst
        incr inserted
      }
    }
    puts [format "clock: round %d, free registers at %.1f ps, %d gates delayed" \
      $round $target $inserted]
    if {$inserted == 0} {
      break
    }
  }
}

balance_gates [[[ord::get_db_block] findBTerm $cts(clock_port)] getNet]

# -----------------------------------------------------------------------------
# SRAM clock pins on register leaves
# -----------------------------------------------------------------------------
# A leaf qualifies when its driver is a tree buffer whose path back to the
# SRAM's former clock net passes no clock gate.
proc ungated_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {$todo ne ""} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        # The tree's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

source flow/common/sram_clock.tcl
hang_sram_clocks $sram_clocks

# -----------------------------------------------------------------------------
# Scan chains in leaf order
# -----------------------------------------------------------------------------
source flow/rls_slice/scan.tcl
source flow/rls_slice/restitch.tcl
restitch_scan_chains_by_leaf

# =============================================================================
# rls_top.sdc : top-level timing constraints
# =============================================================================
# The sign-off files set timing_mode to func or shift. The flow leaves it unset.
set top_mode flow
if {[info exists ::timing_mode]} {
  set top_mode $::timing_mode
  unset ::timing_mode
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# In shift mode both clock ports carry the 100 MHz scan clock.
set scan_period 10000.0
if {$top_mode eq "shift"} {
  set core_period $scan_period
  set srs_period  $scan_period
} else {
  set core_period  1000.0
  set srs_period   1250.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name srs_clk -period $srs_period [get_ports srs_clk]
set_clock_uncertainty -setup 35 [get_clocks srs_clk]
set_clock_uncertainty -hold   8 [get_clocks srs_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
if {$top_mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off, so the resets pass their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift runs in test mode, where the reset ports bypass their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow leaves scan_en and test_mode free, so that it times and repairs
  # the shift paths as well. Both switch at the scan clock's rate at most, so
  # their own paths get one scan clock period, whichever clock captures them.
  set_max_delay $scan_period -from [get_ports {scan_en test_mode}]
  # scan_en and test_mode change only between modes, so they need no hold check.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] rls_common.sdc]

# Mean clock arrivals
set core_outside [at_mean_arrival core_clk]
set srs_outside  [at_mean_arrival srs_clk]

# -----------------------------------------------------------------------------
# SRS stream on srs_clk
# -----------------------------------------------------------------------------
set srs_stream_budget [expr {$top_mode eq "shift" ? 0.4 * $srs_period : 560.0}]

port_budget input  $srs_outside $srs_stream_budget [get_ports {srs_tdata[*] srs_tvalid srs_tlast}]
port_budget output $srs_outside $srs_stream_budget [get_ports srs_tready]

# -----------------------------------------------------------------------------
# Prediction stream on core_clk
# -----------------------------------------------------------------------------
set pred_stream_budget [expr {$top_mode eq "shift" ? 0.4 * $core_period : 400.0}]

port_budget input  $core_outside $pred_stream_budget [get_ports pred_tready]
port_budget output $core_outside $pred_stream_budget [get_ports {pred_tdata[*] pred_tvalid pred_tlast}]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# Chains 0 and 1 enter through the srs_clk registers and change to core_clk
# at a lockup latch ahead of slice_0. Every other chain is on core_clk, and
# every chain ends on core_clk.
set srs_scan_in   [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in  [delete_from_list [get_ports scan_in[*]] $srs_scan_in]
set core_scan_out [get_ports scan_out[*]]

port_budget input  $core_outside [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
port_budget input  $core_outside [expr {0.4 * $core_period}] $core_scan_in
port_budget output $core_outside [expr {0.4 * $core_period}] $core_scan_out
port_budget input  $srs_outside  [expr {0.4 * $srs_period}]  $srs_scan_in

# Lockup latches, once the flow has stitched the chains. Each passes its
# srs_clk chain on at the falling edge, half a scan period ahead of the
# core_clk capture. In shift mode both ports carry the scan clock, so the hop
# is timed as it runs. Elsewhere its path to core_clk is a crossing that only
# shifts, bounded by that half period.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] && $top_mode ne "shift"} {
  # Lockup hop: shifts only, half a scan period from the latch's open edge.
  set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from $lockup_latches -to [get_clocks core_clk]
  # Lockup hop: the latch holds its data for half a scan period, so no hold check.
  set_false_path -hold -from $lockup_latches -to [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset port reaches rls_reset_sync and rls_sync instances in functional mode and, in
# test mode, the reset nets behind them. Its paths are bounded to one period
# of the clock that captures them, and it has no hold or removal check, since
# no clock launches it.

# core_rst_n into the core domain: one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
# core_rst_n also reaches the srs_clk side's synchronizer: one srs_clk period.
set_max_delay $srs_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks srs_clk]
# core_rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# srs_rst_n into the srs domain: one srs_clk period.
set_max_delay $srs_period -ignore_clock_latency -from [get_ports srs_rst_n] -to [get_clocks srs_clk]
# srs_rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports srs_rst_n]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# core_clk and srs_clk are asynchronous, and no clock group is declared, so a
# crossing that is not listed below fails setup. The Gray pointers, the flush
# handshake and the stream enable enter the first stage (stage_first) of an
# rls_sync. The ingest FIFO's words are read only after their write pointer
# has passed its synchronizer.

# Data pins of the first synchronizer stages that a clock captures.
proc sync_first_stages {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match */stage_first*/D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "rls_top.sdc: no synchronizer first stage on $clock"
  }
  return $pins
}

set core_sync_inputs [sync_first_stages core_clk]
set srs_sync_inputs  [sync_first_stages srs_clk]

# The storage registers of the ingest FIFO, clocked through their gates.
set fifo_words {}
foreach cell [all_registers -cells] {
  if {[string match */storage*entry_beat* [get_full_name $cell]]} {
    lappend fifo_words $cell
  }
}
if {![llength $fifo_words]} {
  error "rls_top.sdc: no ingest FIFO storage registers"
}

# Every crossing is bounded by the shorter of the two periods. A Gray bus
# whose bits skew by more than its source clock's period can have two
# successive codes in flight at once, and the FIFO words are qualified by
# such a bus, so the source period bounds them as much as the destination's.
set crossing_bound [expr {min($core_period, $srs_period)}]

# Crossings into core_clk: the Gray write pointer and the flush handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks srs_clk] -to $core_sync_inputs
# Crossings into core_clk: the synchronizer absorbs a hold miss.
set_false_path -hold -from [get_clocks srs_clk] -to $core_sync_inputs

# Crossings into srs_clk: the Gray read pointer, the flush handshake and the
# stream enable.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $srs_sync_inputs
# Crossings into srs_clk: the synchronizer absorbs a hold miss.
set_false_path -hold -from [get_clocks core_clk] -to $srs_sync_inputs

# FIFO words: stable from their write until the write pointer has crossed.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# A FIFO word is held at least two core_clk cycles before it is read.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# =============================================================================
# rls_slice.sdc : slice timing constraints
# =============================================================================
# The sign-off files set timing_mode to func or shift. The flow leaves it unset.
set slice_mode flow
if {[info exists ::timing_mode]} {
  set slice_mode $::timing_mode
  unset ::timing_mode
}

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
set scan_period 10000.0
set core_period [expr {$slice_mode eq "shift" ? $scan_period : 1000.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
if {$slice_mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$slice_mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift runs in test mode.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow leaves scan_en and test_mode free, so that it times and repairs
  # the shift paths as well. Both switch at the scan clock's rate at most, so
  # their own paths get one scan clock period.
  set_max_delay $scan_period -from [get_ports {scan_en test_mode}]
  # scan_en and test_mode change only between modes, so they need no hold check.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] rls_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets on core_clk
# -----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Boundary paths are registered on both sides, and the top's repeated wires
# along the strip take the rest of the period. The slice captures its inputs
# within 250 ps of the pin and launches its outputs within 200 ps.
# The dispatch bus arrives no earlier than 100 ps after the mean clock, which
# the top holds with its own repeaters and hold buffers. Hold buffers inside
# the slice would take that time from the 250 ps capture window.
port_budget input  $core_outside [expr {0.75 * $core_period}] [get_ports {disp_valid disp_data[*]}] \
  [expr {0.10 * $core_period}]
port_budget input  $core_outside [expr {0.75 * $core_period}] [get_ports res_credit]
port_budget output $core_outside [expr {0.80 * $core_period}] [get_ports {res_valid res_data[*] disp_credit}]

# The reset comes from a pipeline register at the top, down the west channel,
# and is registered once at the slice's pin.
port_budget input  $core_outside [expr {0.60 * $core_period}] [get_ports rst_n]

# scan_en and test_mode arrive from the west edge with 40% of the period used
# outside the top. Each chain runs from slice to slice through a channel, so
# either end keeps 300 ps.
port_budget input  $core_outside [expr {0.50 * $core_period}] [get_ports {scan_en test_mode}]
port_budget input  $core_outside [expr {0.70 * $core_period}] [get_ports scan_in[*]]
port_budget output $core_outside [expr {0.70 * $core_period}] [get_ports scan_out[*]]

# =============================================================================
# rls_common.sdc : variation, loads and drivers of both levels
# =============================================================================
# Read by rls_slice.sdc and rls_top.sdc after their clocks and case analysis,
# and before their port budgets, which depend on these settings.

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 5 [all_outputs]

# The session that writes the slice's Liberty sets timing_views to 1, because
# write_timing_model would fold the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# A budget is the delay outside the block, counted from the mean clock arrival
# at the block's registers (at_mean_arrival). The -min defaults to 0, which
# keeps every port's hold check without credit for the driver outside.
source /opt/signoff/sdc.tcl

proc port_budget {direction outside delay ports {minimum 0}} {
  set_${direction}_delay {*}$outside -max $delay   $ports
  set_${direction}_delay {*}$outside -min $minimum $ports
}

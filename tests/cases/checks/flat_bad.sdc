# =============================================================================
# flat_bad.sdc : a failing setup margin and a late slice_1 clock
# =============================================================================
# Read after constraints/rls_top.func.sdc. The setup uncertainty leaves no
# core_clk path its period, and the slowed clock buffers of slice_1 put its
# registers well over 50 ps after the top's.
set_clock_uncertainty -setup 900 [get_clocks core_clk]

set late_buffers [get_cells slice_1/clkbuf_*]
set_timing_derate -early -cell_delay 1.5 $late_buffers
set_timing_derate -late  -cell_delay 1.5 $late_buffers

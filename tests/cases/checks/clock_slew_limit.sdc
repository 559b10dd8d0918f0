# =============================================================================
# clock_slew_limit.sdc : a clock-path slew limit with no measurement
# =============================================================================
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

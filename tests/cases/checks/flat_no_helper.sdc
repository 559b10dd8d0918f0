# =============================================================================
# flat_no_helper.sdc : clocks without the port budgets' helper
# =============================================================================
# Read alone in place of the top's SDC. Without the helper the flat session
# cannot name the top's reference pins, so the session must stop.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name srs_clk -period 1250 [get_ports srs_clk]

# =============================================================================
# setup.tcl : rls_slice flow settings by stage
# =============================================================================
# Plain data: the stage scripts, the stamps and the floorplan check read it.

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(top)           rls_slice
set design(sdc)           constraints/rls_slice.sdc
set design(macros)        fakeram_256x128
set design(vt)            {LVT RVT SLVT}
set design(slvt_max_pct)  28
set design(supply)        {VDD VSS}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every register is mapped to DFFHQN, which the
# floorplan swaps for SDFH.
set synth(corner)         slow
set synth(period_ps)      1000
set synth(hierarchical)   1
set synth(keep_min_size)  0
set synth(adder_map)      0
set synth(abc_script)     speed
set synth(dont_use)       {DFFHQx4*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set floorplan(die_um)         {192.0 234.9}
set floorplan(core_margin_um) 1.08
set floorplan(halo_um)        1.0
set floorplan(pin_rows_um)    10.0
set floorplan(weight_datapath_um) 16.0
set floorplan(tap_distance)   25
set floorplan(orient)         {p_left MY p_right R0 weights MY}
set floorplan(pins_north)     {disp_valid disp_data disp_credit}
set floorplan(pins_south)     {res_valid res_data res_credit}
set floorplan(pins_west)      {core_clk rst_n scan_en test_mode scan_in scan_out}
set floorplan(layer_north)    M5
set floorplan(layer_south)    M5
set floorplan(layer_west)     M4
set floorplan(supply_layer)   M6
# The strap offset puts p_left's east edge midway between two M5 strap pairs.
set floorplan(strap_pitch_um) 5.4
set floorplan(strap_offset_um) 3.06
set floorplan(util_target)    46.0
set floorplan(util_tolerance) 2.0

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------
# Utilization at global placement and placement that grows to the routed
# target (specification, section 7)
set check(util_placed)           43.0
set check(util_placed_tolerance) 1.9

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan(chains)          4
set scan(swap)            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(no_chain_end)    {*rls_sync*}
set scan(strip_um)        5.0
set scan(leaf_strip_um)   12.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)        0.60
# Timing-driven global placement and the placement stage's timing repair
# are off: on the slice of the factored update (166,000 cells) the first
# alone took 51 minutes, and that slice is not laid out until its area is
# brought down.
set place(timing_driven)  0
set place(repair_timing)  0
set place(setup_margin)   0.0
set place(slew_margin_pct) 10
set place(max_fanout)     32

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(options)          {-sink_clustering_enable -repair_clock_nets -balance_levels}
set cts(wire_layer)       M5
set cts(hold_margin_ps)   10
set cts(hold_cells)       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
set cts(macro_clock_pin)  clk
set cts(clock_port)       core_clk
set cts(balance_buffer)   BUFx4_ASAP7_75t_L
set cts(balance_step_ps)  20
set cts(balance_rounds)   16

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route(min_layer)      M2
set route(max_layer)      M6
set route(clock_min)      M4
set route(adjustment)     0.25

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
set eco(setup_margin_ps)  10
set eco(hold_margin_ps)   15
set eco(port_buffer)      BUFx4_ASAP7_75t_R
set eco(sink_reach_um)    40

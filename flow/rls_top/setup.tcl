# =============================================================================
# setup.tcl : rls_top flow settings by stage
# =============================================================================
# Plain data: the stage scripts, the stamps and the floorplan check read it.

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(top)           rls_top
set design(sdc)           constraints/rls_top.sdc
set design(macros)        fakeram7_64x256
set design(vt)            {LVT RVT SLVT}
set design(slvt_max_pct)  28
set design(supply)        {VDD VSS}

# The slice is a hardened block: its abstract and one Liberty view a corner,
# from the placed slice or from the final one. The make file names the
# folder and the slice's GDS in FLOW_SLICE_VIEWS and FLOW_SLICE_GDS.
set slice_views build/rls_top/slice_views
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
}
set design(blocks)                  rls_slice
set hardened(rls_slice,lef)         $slice_views/rls_slice.lef
set hardened(rls_slice,lib,slow)    $slice_views/rls_slice_slow.lib
set hardened(rls_slice,lib,fast)    $slice_views/rls_slice_fast.lib
set hardened(rls_slice,lib,typical) $slice_views/rls_slice_typical.lib
set hardened(rls_slice,gds)         build/rls_slice/final/rls_slice.gds
if {[info exists ::env(FLOW_SLICE_GDS)]} {
  set hardened(rls_slice,gds) $::env(FLOW_SLICE_GDS)
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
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
# The strip is 6:1 and one slice plus the west channel wide, so a W x H slice
# gives 6 (W + 4) = 4 H + 5 x 8 + N + S. The north cap N holds the history
# SRAMs against the north edge, with the ingest and the history logic between
# their pin edges and the dispatcher band below, so N is at least 1.5 + 46.8
# + 10.2 = 58.5 um. The south cap S holds output_fifo with the output unit
# beside it, at least 1.5 + 46.8 = 48.3 um. A slice may therefore be at most
# 1.5 W - 30.7 um tall, and the south cap takes any rest. Macro origins lie on
# the 48 nm M4 and M5 track grid, so every macro pin is on a track.
set floorplan(aspect)           6.0
set floorplan(west_channel_um)  4.0
set floorplan(channel_um)       8.0
set floorplan(channel_max_um)   10.0
set floorplan(edge_band_um)     1.5
set floorplan(dispatch_band_um) 10.2
set floorplan(macro_grid_um)    0.048
set floorplan(core_margin_um)   0.54
set floorplan(halo_um)          1.0
set floorplan(tap_distance)     25
set floorplan(slices)           {slice_0 slice_1 slice_2 slice_3}
set floorplan(orient)           {slice_* R0 history_even MY history_odd R0 output_fifo R0}

# Pins, in order along each edge. The SRS pins lie over the ingest between
# the history SRAMs, the prediction pins under the output unit. West pins
# face the block they serve: the ingest and reset synchronizers in the north
# cap, the chains into slice_0 and out of slice_3, and the clock root midway
# down the strip.
set floorplan(pins_north)       {srs_tdata srs_tvalid srs_tlast srs_tready}
set floorplan(pins_south)       {pred_tdata pred_tvalid pred_tlast pred_tready}
set floorplan(pins_west_cap)    {srs_clk srs_rst_n core_rst_n scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_out[7] scan_out[6] scan_out[5] scan_out[4]}
set floorplan(pins_west_in)     {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set floorplan(pins_west_root)   {core_clk scan_en test_mode}
set floorplan(pins_west_out)    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set floorplan(pins_west)        {core_clk srs_clk core_rst_n srs_rst_n scan_en test_mode scan_in scan_out}
set floorplan(layer_north)      M5
set floorplan(layer_south)      M5
set floorplan(layer_west)       M4
set floorplan(supply_layer)     M7

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M7 straps run the strip's length over the slices, whose M6 straps are their
# supply pins, and over the top's own M5 and M6 grid. The M7 straps are the
# top's supply pins.
set pdn(strap_pitch_um)   5.4
set pdn(strap_offset_um)  0.3
set pdn(m7_width_um)      0.544
set pdn(m7_spacing_um)    0.096
set pdn(m7_pitch_um)      10.8
set pdn(m7_offset_um)     2.0
set pdn(v6_cut_pitch_um)  0.078

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains 0 to 3 run through the slices. The top's own chains take the flops
# of one clock each, by chain number: three for core_clk, one for srs_clk.
set scan(chains)          {4 core_clk 5 core_clk 6 core_clk 7 srs_clk}
set scan(swap)            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(no_chain_end)    {*stage_first*}
set scan(strip_um)        5.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)        0.50
set place(timing_driven)  1
set place(repair_timing)  1
set place(setup_margin)   0.0
set place(slew_margin_pct) 10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(wire_layer)       M5
set cts(hold_margin_ps)   10
set cts(macro_clock_pin)  clk
set cts(registers)        {DFF* SDF*}
set cts(clock_ports)      {core_clk srs_clk}
set cts(balance_buffer)   BUFx4_ASAP7_75t_L
set cts(balance_step_ps)  25
set cts(balance_rounds)   24

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route(min_layer)      M2
set route(max_layer)      M7
set route(clock_min)      M4
set route(adjustment)     0.25

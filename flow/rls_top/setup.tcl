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
# gives 6 (W + 4) = 4 H + 5 C + N + S for channels C. The north cap N holds
# the history SRAMs against the north edge, with the ingest and the history
# logic between their pin edges and the dispatcher band below, so N is at
# least 1.5 + 46.8 + 10.2 = 58.5 um. The south cap S holds output_fifo with
# the output unit beside it, at least 1.5 + 46.8 = 48.3 um. With C = 9.9 um a
# slice may be at most 1.5 W - 33.1 um tall, and the south cap takes any rest.
# Macro origins lie on the 48 nm M4 and M5 track grid, so every macro pin is
# on a track.
#
# Each channel holds a return stage with its repeaters and hold buffers, 3,100
# to 3,700 cells after the clock tree in 8 um channels. The 168.48 um slice
# frees 26 um of the strip, so the channels take 9.9 um, the most that stays
# under the 10 um limit once the slice origins are rounded up to the track
# grid.
set floorplan(aspect)           6.0
set floorplan(west_channel_um)  4.0
set floorplan(channel_um)       9.9
set floorplan(channel_max_um)   10.0
set floorplan(edge_band_um)     1.5
set floorplan(dispatch_band_um) 10.2
set floorplan(macro_grid_um)    0.048
set floorplan(core_margin_um)   0.54
set floorplan(halo_um)          1.0
set floorplan(sram_pin_rows_um) 10.0
set floorplan(tap_distance)     25
set floorplan(slices)           {slice_0 slice_1 slice_2 slice_3}
set floorplan(orient)           {slice_* R0 history_even MY history_odd R0 output_fifo R0}

# Pins, in order along each edge. The SRS pins lie over the ingest between
# the history SRAMs, the prediction pins under the output unit. West pins
# face the block they serve: the ingest and reset synchronizers and the
# chains of slice_0 and slice_1 in the north cap, their chain ends beside
# slice_1, the clock root and the chains of slice_2 and slice_3 in the
# channel below slice_1, and their chain ends in the south cap.
set floorplan(pins_north)       {srs_tdata srs_tvalid srs_tlast srs_tready}
set floorplan(pins_south)       {pred_tdata pred_tvalid pred_tlast pred_tready}
set floorplan(pins_west_cap)    {srs_clk srs_rst_n core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set floorplan(pins_west_out)    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set floorplan(pins_west_root)   {core_clk scan_en test_mode scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set floorplan(pins_west_south)  {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set floorplan(pins_west)        {core_clk srs_clk core_rst_n srs_rst_n scan_en test_mode scan_in scan_out}
set floorplan(layer_north)      M5
set floorplan(layer_south)      M5
set floorplan(layer_west)       M4
set floorplan(supply_layer)     M7

# Zones, north to south, by instance name prefix. Each slice and its halo is
# a hard placement blockage, and the rows between the slices form the zones.
# Each unit is held to its zone, the core reset pipeline to the zone of the
# units that it resets, and repeaters join the zone that they stand in.
set floorplan(zone_modules)     {north_cap {ingest/ history/ dispatch/ core_reset/ srs_reset/
                                            srs_core_reset/ unit_rst_n}
                                 channel_0 {return_0/ slice_rst_n[0]}
                                 channel_1 {return_1/ slice_rst_n[1]}
                                 channel_2 {return_2/ slice_rst_n[2]}
                                 channel_3 {return_3/ slice_rst_n[3]}
                                 south_cap {result_output/ output_rst_n}}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M7 straps run the strip's length over the slices, whose M6 straps are their
# supply pins, and over the top's own M5 and M6 grid. The M7 straps are the
# top's supply pins. One more M7 pair crosses the middle of the slices' M6
# pins, where the slices' current enters them. The M5 straps stand at half
# the M6 pitch: the dispatch repeaters fill the channels' first rows, and at
# 5.4 um their rails and via stacks held 1.1% of drop. The strip's straps stop half a
# micron from a slice, inside the rows' 1 um halo, so that the first rail of
# every row beside a slice still meets a strap.
set pdn(strap_pitch_um)   5.4
set pdn(m5_pitch_um)      2.7
set pdn(strap_offset_um)  0.3
set pdn(m7_width_um)      0.544
set pdn(m7_spacing_um)    0.096
set pdn(m7_pitch_um)      10.8
set pdn(m7_offset_um)     2.0
set pdn(v6_cut_pitch_um)  0.078
set pdn(slice_halo_um)    0.5

# The flow's own drop estimate: each slice at its last sign-off run's power
# on the top bench's workload (run s07), each SRAM at the specification's
# figure, at the typical supply.
set pdn(slice_mw)         46.0
set pdn(sram_mw)          4.0
set pdn(supply_v)         0.70

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains 0 to 3 run through slice_0 and slice_1, chains 4 to 7 through
# slice_2 and slice_3, as the RTL wires them. The top's own flops are shared
# out evenly: the srs_clk flops to chains 0 and 1, each then passing a lockup
# latch ahead of its slices, and the core_clk flops from north to south to
# chains 2 to 7.
set scan(chains)          {0 srs_clk 1 srs_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk}
set scan(swap)            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(no_chain_end)    {*stage_first*}
set scan(strip_um)        5.0
set scan(lockup)          DLLx1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)        0.60
set place(timing_driven)  1
set place(repair_timing)  1
set place(setup_margin)   0.0
set place(slew_margin_pct) 10
# Each wire across a slice runs about 180 um on M7 from one repeater to the
# next, with no room for another between them. The repair does not resize
# the driver of a dont_touch wire, and in run t06 one BUFx8 left 0.332 ns
# at the next repeater (179 um of M7 with M6 jogs at the channel), so the
# repeaters are BUFx12f.
set place(repeater)       BUFx12f_ASAP7_75t_L
set place(crossing_max_loads) 4
# A launch repeater more than this far from the median x of its wire's
# loads moves there once the west pins have their buffers
# (align_launch_repeaters in zones.tcl).
set place(align_um)       10.0
set place(port_buffer)    BUFx4_ASAP7_75t_L
set place(pin_buffer)     BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Trunk buffers stand 1 um into the west channel. A tap drives its zone's
# local tree, a feed one slice's clock pin. Delay buffers are added ahead of
# the early taps and feeds, and then ahead of early subtrees, in steps of
# about one buffer.
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(tap_buffer)       BUFx12_ASAP7_75t_L
set cts(feed_buffer)      BUFx8_ASAP7_75t_L
set cts(trunk_x_um)       1.0
set cts(wire_layer)       M5
set cts(hold_margin_ps)   10
set cts(macro_clock_pin)  clk
set cts(registers)        {DFF* SDF* DLL*}
set cts(clock_ports)      {core_clk srs_clk}
set cts(port_clock)       core_clk
set cts(balance_buffer)   BUFx4_ASAP7_75t_L

# Feeds aim at the mean of the slice view's least and greatest insertion
# delay. Aimed at the greatest (352.8 ps in the view of run s08), the flat
# timing of the routed top put the slice's input queue and result registers
# 275 to 290 ps behind its pin at the slow corner, and the dispatch path's
# skew at -53.4 ps.
set cts(slice_insertion)  {min_clock_tree_path max_clock_tree_path}
set cts(balance_step_ps)  25
# The prediction port registers' tap aims 20 ps ahead of the latest group and
# rounds its delay down. The port budgets count from the mean arrival, and
# in run t04 the tap came out 34 ps after the mean at the slow corner and 80
# ps after the reference register at the fast one (its trunk branch is long
# wire, which the fast corner speeds up less than buffers), so the input
# pred_tready missed hold by 8.4 ps there.
set cts(tap_lead_ps)      {clock_tap_core_clk_ports 20}
set cts(balance_rounds)   24
set cts(align_rounds)     6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# route(global) is fastroute or cugr. FastRoute, with every layer under M7
# taken out over the slices by region adjustments, still derated the routing
# resources by only 30% and ran into its overflow iterations, so the top is
# routed by CUGR, which puts the buses that cross a slice on M7.
set route(min_layer)      M2
set route(max_layer)      M7
set route(clock_min)      M4
set route(adjustment)     0.25
set route(global)         cugr
set route(drt_iterations) 16
# M5 and M6 are kept this far from each slice's west edge, where its M4
# pins are: vias at the edge put their M6 ends into the slice's obstruction
# (run t04: 7 shorts within 0.3 um of the edge).
set route(west_halo_um)   0.2
# M3 and M5 are obstructed in the west channel beside each slice, but
# within this distance of a cell or port there, and in pieces no shorter
# than the second figure (block_west_channel).
set route(west_hole_um)   1.0
set route(west_piece_min_um) 3.0
# The pieces stop this far from the supply straps on M5 and their via
# stacks, which stand in the straps' width.
set route(west_strap_pad_um) 0.05
# M7 is obstructed this far on each side of a slice's west edge along the
# slice, up to the straps in the channel, and over the slice on to the next
# boundary of the global routers' gcells (block_west_edge_m7). The gcell is
# the global routers' own on this top (GCELLGRID STEP 570 from 0 in the
# route stage's log). Over the slice the obstruction reaches 1.8 um, on to
# 6.27 um: ended at 5.13 um (0.6 um), CUGR on run t09's clock tree database
# still ran one net (zone_repeater_497_net, the route stage's 6 violations)
# on M4 across slice_2's west edge through two gcells of the slice's
# obstruction to climb to M7 in the third. Ended at 6.27 um, that shortcut
# crosses four, and no net had a guide below M7 over a slice (overflow 254
# against 246); 3.0 um gave the same.
set route(west_m7_um)     1.8
set route(gcell_um)       0.57
# FastRoute's congestion iterations when it gives its guides to the nets
# that CUGR ran inside a slice (mend_slice_guides in routing.tcl)
set route(mend_iterations) 5
# The ends of the wires across the slices keep this far clear of each M7
# strap pair, in up to route(strap_passes) passes of moves and legalization
# (clear_crossing_pins in routing.tcl). Of the 749 such wires on the route
# database of the mend's trial (run g01) whose routes were no shorter than
# their pins' half perimeter, 191 ran over it by more than 5 um, and 182 of
# those had a repeater or tap within 0.6 um of a pair, 166 within 0.3 um;
# of the 599 within 5 um, 134 had one within 0.3 um.
set route(strap_clear_um) 0.4
set route(strap_passes)   3
# A wire across the slices whose guides run longer than its pins' half
# perimeter by more than this counts as a detour in the route stage's
# figures.
set route(detour_um)      20.0

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# Margins on the extracted layout, above the sign-off's own limits, because
# the routes of repaired nets come out longer than their estimates.
set eco(slew_margin_pct)  20
set eco(setup_margin_ps)  10
# Flat timing of both levels read hold 5.2 ps worse than the top on the
# slice views (run t05: -0.5 ps against +4.7 at sign-off, slice_3 result
# words into return_3), so the hold margin carries that much more.
set eco(hold_margin_ps)   21
# In run t06 the second extraction still found 4 clock delays due (core_clk
# registers 58.1 ps apart at SS): the trunk beside the slices now runs on M7,
# which the clock tree stage's M5 estimate does not see, so a second round
# places them.
set eco(rounds)           2
# The wires across the slices are dont_touch, and the repair does not size
# their repeaters. Each round changes a repeater to the stronger master where
# a load of its wire has more slew than this on the extracted layout: after
# run t09's route stage the worst such load read 320.8 ps against the
# sign-off's 320 ps with a BUFx12f, 313.2 ps with a BUFx16f (the wire
# dominates), and each round routes the wires again.
set eco(crossing_slew_ps) 280
set eco(crossing_master)  BUFx16f_ASAP7_75t_L
set eco(grt_rounds)       5


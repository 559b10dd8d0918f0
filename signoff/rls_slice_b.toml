# =============================================================================
# rls_slice_b.toml : sign-off of slice revision B, update skip
# =============================================================================
include = "signoff/rls_slice.limits.toml"
design  = "$design_file"

# The patched RTL and the builds are found under build/ by default. A run on
# another build folder sets them with -D.
[vars]
design_file = "designs/rls_slice_b.json"
slice_build = "build/rls_slice_b"
start_build = "build/rls_slice"

[files]
synth = "$slice_build/synth/rls_slice.v"
odb   = "$slice_build/final/rls_slice.odb"
gds   = "$slice_build/final/rls_slice.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rls_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rls_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Shares of the period outside the slice, from the mean clock arrival at the
# slice's registers, so one set holds in func and shift. Dispatch is captured
# within 250 ps of the pin and results launch within 200 ps of it.
# The dispatch bus arrives at least 10% of the period after the mean clock,
# which the top's repeaters and hold buffers guarantee. Every other input
# keeps a minimum of 0.
[[timing.port]]
name       = ["*"]
input_pct  = [10.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = ["disp_valid", "disp_data*"]
input_pct = [10.0, 75.0]

[[timing.port]]
name      = ["res_credit"]
input_pct = [0.0, 75.0]

[[timing.port]]
name       = ["res_valid", "res_data*", "disp_credit"]
output_pct = [0.0, 80.0]

[[timing.port]]
name      = ["rst_n"]
input_pct = [0.0, 60.0]

[[timing.port]]
name      = ["scan_en", "test_mode"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 70.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 70.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after floorplan; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["res_data[162]"]
reason = "spare result bit, tied low until revision C drives it"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset bypass or test point, so test mode only selects shift at the top; kept for a uniform test interface"

# -----------------------------------------------------------------------------
# Register correspondence
# -----------------------------------------------------------------------------
[[retimed]]
registers = ["gen_lane[*].lane_unit.product_*", "gen_lane[*].lane_unit.accumulator_*",
             "gen_lane[*].lane_unit.partial_*", "gen_lane[*].lane_unit.operand_*",
             "memory_port.sram_*", "memory_port.transpose_pending"]
reason = "synthesis merges the lanes' equal sign-extension bits and restructures their products, and recodes the memory port's sequence; the final netlist is proved equal to the synthesized one"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
[frozen]
start  = "$start_build/final/rls_slice.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 1 only adds gates ahead of the write-back enable registers of the routed base slice, so its clock tree, pins and outline stay as routed"

# At most 1% of the slice's cells may move or resize beyond the ECO's own:
# 625 of the 62,535 cells of the routed base slice (run s08). The two
# bounds add up to 625, so no split of moved and resized cells passes 1%.
# The ECO stage places its new cells in free sites and moves none, while
# the threshold swaps after its route resize cells, so resizing takes
# four fifths of the budget.
[[goal]]
figure = "cells_moved"
max    = 125

[[goal]]
figure = "cells_resized"
max    = 500

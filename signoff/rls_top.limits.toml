# Aldergrove-RLS top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                    # ceiling: twice the estimated 12,000 cells of the top level alone

[limits]
ir_drop_pct = 0.8                # the top grid's share of the 2% static drop a rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "srs_clk"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "srs_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = ["srs_t*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["pred_t*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_refresh_cycles"  # FIGURE refresh_cycles from the top bench's workload run
max = 3900

[[goal]]
figure = "die_area_um2"          # the 6:1 strip around four slices of that outline: 144.102 x 864.612 um
max = 124600

# Aldergrove-RLS slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the estimated 26,000 cells of one slice

[limits]
ir_drop_pct = 1.2                # the slice's share of the 2% static drop a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "bench_update_cycles"   # FIGURE update_cycles from the slice bench's workload run
max = 120

[[goal]]
figure = "die_area_um2"          # the outline that 46% utilization gives at RTL freeze: 140 x 175 um
max = 24500

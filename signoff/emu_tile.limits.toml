kind = "block"
kit = "asap7"
cells = 27000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 1.6, fakeregfile_64x64 = 0.9 }

[[goal]]
figure = "bench_lut_evals_per_tile_cycle"
min = 32

[[goal]]
figure = "die_area_um2"
max = 34969

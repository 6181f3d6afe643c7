kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["prim_valid", "prim_data", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["prim_ready"]
modes = ["func"]
output_ns = [0.0, 0.38]
load_ff = 2.0

[[timing.port]]
name = ["rec_valid", "rec_data"]
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 6.0

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["prim_valid", "prim_data", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["prim_ready"]
modes = ["shift"]
output_ns = [0.0, 0.38]
load_ff = 2.0

[[timing.port]]
name = ["rec_valid", "rec_data"]
modes = ["shift"]
output_ns = [0.0, 0.47]
load_ff = 6.0

[[timing.port]]
name = ["rec_ready"]
modes = ["shift"]
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in", "scan_en"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 40.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_prims_per_cycle"
min = 0.9

[[goal]]
figure = "bench_record_cycles"
max = 10

[[goal]]
figure = "bench_bank_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
min = 31500
max = 31800

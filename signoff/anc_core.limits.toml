kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_phase*"]
modes = ["shift"]
period_ns = 12.5
uncertainty_ns = [0.008, 0.075]
optional = true

[[timing.port]]
name = ["stream_in_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["stream_out_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_iteration_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 175300

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[goal]]
figure = "die_area_um2"
max = 36200

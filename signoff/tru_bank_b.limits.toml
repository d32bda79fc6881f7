kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x28 = 0.5

[[goal]]
figure = "die_area_um2"
max = 9750.0

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

# Outline: about 187.92 x 105.30 um gives the 48% starting utilization of
# the netlist that placement starts from, scan flip-flops included; the
# bound allows 2% for row and pin-grid snapping.
[[goal]]
figure = "die_area_um2"
max = 20200

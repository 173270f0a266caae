# Trinidad-FRG slice partition: the specification's limits.
kind = "block"
kit = "asap7"
# Ceiling: twice the corrected planned size of about 65,000 cells at synthesis
# (60,358 measured at DOMAINS = 48, plus the reorder-slot change).
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# The outline that 54% slice utilization gives: 11,867 um2 of placed cells in
# the first full pass, about 3,100 um2 more for the reorder-slot change,
# 3,612 um2 of macros, taps and margins.
[[goal]]
figure = "die_area_um2"
max = 32500

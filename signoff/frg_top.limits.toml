# Trinidad-FRG top level: the specification's limits.
kind = "block"
kit = "asap7"
# Ceiling: twice the corrected planned size of about 33,000 own cells at
# synthesis (32,871 measured).
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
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

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["xq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_link_tx_rate"
min = 1.0

[[goal]]
figure = "bench_link_rx_rate"
min = 1.0

[[goal]]
figure = "bench_completion_latency_max"
max = 8

[[goal]]
figure = "bench_pass_latency_min"
min = 2

[[goal]]
figure = "bench_pass_latency_max"
max = 2

# The outline that 54% slice utilization gives: eight slices of at most
# 32,500 um2 in a row with channels of 6.3 um, the 80 um band, a south strip
# of rows for the L2 port buffers, and margins, at about 2.3:1.
[[goal]]
figure = "die_area_um2"
max = 350000

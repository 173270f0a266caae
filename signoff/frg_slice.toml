include = "signoff/frg_slice.limits.toml"
design = "designs/frg_slice.json"
# The timing audit of a routed level runs on one thread for 35 to 70 minutes,
# past the default time-out when the machine is loaded
patience = 6

[files]
synth = "build/frg_slice/synth/frg_slice.v"
def = "build/frg_slice/results/asap7/frg_slice/base/6_final.def"
gds = "build/frg_slice/results/asap7/frg_slice/base/6_final.gds"

# Port budgets of the slice, derived in constraints/README.rst. The L2
# budget includes the top's 25 ps port buffer, as in the slice's SDC.
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rx_valid*", "rx_flit*"]
modes = ["func"]
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["tx_valid", "tx_flit*", "tx_links*", "tx_last", "rx_credit*", "stat_*"]
modes = ["func"]
output_pct = [0.0, 65.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/frg_slice.sdc"]
vars = { FRG_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/frg_slice.sdc"]
vars = { FRG_MODE = "shift" }

# The flow builds from the platform copy, so the memory's views come from there too.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, and the RTL ties scan_out low"

# Scan lockup latches, added by the layout at the end of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_out_*"]
reason = "a lockup latch ends each chain ahead of scan_out, open while clk is low, so that a shifted bit cannot skip a stage across the clock skew to the next slice or the top's segment"

# Reserved response header bits, driven low as the interface specification defines
[[allow]]
what = "constant_output"
names = ["l2_rsp_header[15]", "l2_rsp_header[30]", "l2_rsp_header[31]"]
reason = "reserved bits of the response header, which doc/interface.rst defines as always 0"

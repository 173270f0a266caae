include = ["signoff/frg_top.limits.toml", "signoff/frg_top.sources.toml"]
design = "design.json"

[files]
synth = "build/frg_top/synth/frg_top.v"
def = "build/frg_top/results/asap7/frg_top/base/6_final.def"
gds = "build/frg_top/results/asap7/frg_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frg_top.sdc"]
vars = { FRG_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/frg_top.sdc"]
vars = { FRG_MODE = "shift" }

# Views of the hardened slice, written by its layout
[[macro]]
name = "frg_slice"
lef = "build/frg_slice/views/frg_slice.lef"
gds = "build/frg_slice/results/asap7/frg_slice/base/6_final.gds"
lib = { slow = "build/frg_slice/views/frg_slice_slow.lib", typical = "build/frg_slice/views/frg_slice_typical.lib", fast = "build/frg_slice/views/frg_slice_fast.lib" }

# The memory inside the slice, from the platform copy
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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins; each asserts its two-flop reset synchronizer directly and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both reset nets directly"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.request$*", "u_apb_regs.u_apb_reset_sync.stable$*"]
reason = "the request level and the released APB reset, into two-flop synchronizers in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_register_file.acknowledge$*", "u_reset_control.link_up$*"]
reason = "the acknowledge level and the core up flag, into two-flop synchronizers in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.request_address*", "u_apb_regs.u_bridge.request_write*", "u_apb_regs.u_bridge.request_data*"]
reason = "held while the request is high, and read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_register_file.read_data*"]
reason = "held while the acknowledge is high, and loaded only behind the synchronized acknowledge"

# Reserved response header bits of every slice, driven low as the interface specification defines
[[allow]]
what = "constant_output"
names = ["l2_rsp_header[15]", "l2_rsp_header[30]", "l2_rsp_header[31]", "l2_rsp_header[47]", "l2_rsp_header[62]", "l2_rsp_header[63]", "l2_rsp_header[79]", "l2_rsp_header[94]", "l2_rsp_header[95]", "l2_rsp_header[111]", "l2_rsp_header[126]", "l2_rsp_header[127]", "l2_rsp_header[143]", "l2_rsp_header[158]", "l2_rsp_header[159]", "l2_rsp_header[175]", "l2_rsp_header[190]", "l2_rsp_header[191]", "l2_rsp_header[207]", "l2_rsp_header[222]", "l2_rsp_header[223]", "l2_rsp_header[239]", "l2_rsp_header[254]", "l2_rsp_header[255]"]
reason = "reserved bits of each slice's response header, which doc/interface.rst defines as always 0"

include = ["signoff/frg_top.limits.toml", "signoff/frg_top.sources.toml"]
design = "design.json"
# The timing audit of a routed level runs on one thread for 35 to 70 minutes,
# past the default time-out when the machine is loaded
patience = 6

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
modes = ["func", "shift"]
reason = "outside pins; each asserts its two-flop reset synchronizer directly and is released through it, in test mode too, since neither synchronizer has a bypass"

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


# Reserved response header bits, tied low in the top as doc/interface.rst defines
[[allow]]
what = "constant_output"
names = ["l2_rsp_header[15]", "l2_rsp_header[30]", "l2_rsp_header[31]", "l2_rsp_header[47]", "l2_rsp_header[62]", "l2_rsp_header[63]", "l2_rsp_header[79]", "l2_rsp_header[94]", "l2_rsp_header[95]", "l2_rsp_header[111]", "l2_rsp_header[126]", "l2_rsp_header[127]", "l2_rsp_header[143]", "l2_rsp_header[158]", "l2_rsp_header[159]", "l2_rsp_header[175]", "l2_rsp_header[190]", "l2_rsp_header[191]", "l2_rsp_header[207]", "l2_rsp_header[222]", "l2_rsp_header[223]", "l2_rsp_header[239]", "l2_rsp_header[254]", "l2_rsp_header[255]"]
reason = "reserved bits 15, 30 and 31 of each slice's response header, always 0; the top ties them itself because the slice's pins for them have no timing arc"

# APB write data above the one writable field
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register field is the 4-bit link enable (doc/interface.rst, register map); the other write data bits are ignored"

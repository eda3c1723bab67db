# the compact derivative of bluegill_csm: the same top module and function in an outline at 70% starting utilization,
# with its own design description, SDCs and layout
include = "signoff/bluegill_csm_compact.limits.toml"
design = "designs/bluegill_csm_compact.json"
patience = 3

# cfg_clk is made outside from the same root at half rate, its rising edges on every other core_clk rising edge
related_clocks = [["core_clk", "cfg_clk"]]

# another layout folder can be judged with -D layout=FOLDER
[vars]
layout = "build/bluegill_csm_compact"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bluegill_csm_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bluegill_csm_compact.shift.sdc"]

# the tester samples the chains only in shift, and in the functional mode the scan ports keep a fifth of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.189]
output_ns = [0.0, 0.189]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only a two-flop synchronizer in cfg_clk; the core reset is then registered once more in core_clk, which is timed with cfg_clk as one synchronous pair"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode may bypass the reset synchronizers in scan shift, and the tester holds both resets steady while the chains shift"

[power]
workload = "test=workload"


[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words and the two low address bits are ignored, as the interface specification states"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "the lockup latch of scan chain 7: open while cfg_clk is low, it holds the bit of the last cfg_clk flop for half a shift period, so the core_clk flop after it takes the old bit whatever the skew between the two trees"

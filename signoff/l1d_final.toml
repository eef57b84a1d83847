include = "signoff/l1d.limits.toml"
design = "build/final/designs/l1d_final.json"

[vars]
synth = "build/l1d_final/synth"
layout = "build/l1d_final/results/asap7/l1d_final/base"
bank = "build/l1d_bank/results/asap7/l1d_bank/base"
tag = "build/l1d_tag_final/results/asap7/l1d_tag_final/base"
base = "build/l1d/results/asap7/l1d/base"

[files]
synth = "$synth/l1d.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "l1d_bank"
lef = "$bank/views/l1d_bank_final.lef"
lib = { slow = "$bank/views/l1d_bank_final_slow.lib", typical = "$bank/views/l1d_bank_final_typical.lib", fast = "$bank/views/l1d_bank_final_fast.lib" }
gds = "$bank/6_final.gds"

[[macro]]
name = "l1d_tag"
lef = "$tag/views/l1d_tag_final.lef"
lib = { slow = "$tag/views/l1d_tag_final_slow.lib", typical = "$tag/views/l1d_tag_final_typical.lib", fast = "$tag/views/l1d_tag_final_fast.lib" }
gds = "$tag/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/sram/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement, so the synthesized netlist has the rtl's tied scan outputs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "only word accesses exist, so the APB address bits 1:0 are ignored, and no register has a field in write-data bits 14:9 or 30:25 (Registers and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "held inactive by the tester while the chains shift; the synchronizers have no scan flip-flops"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2"]
reason = "the APB reset as synchronized in pclk resets the core side of the bridge through its own synchronizer, asserted at once and released two clk edges after it rises, so that the core side leaves reset only after a pclk edge has cleared the request toggle; in shift presetn is held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge", "u_core_regs.core_in_reset", "u_core_regs.configured", "u_core_regs.inject_armed"]
reason = "handshake toggles and core status into the other domain's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_op", "u_apb.request_index", "u_apb.request_way_disable", "u_apb.request_inject", "u_core_regs.snapshot"]
reason = "held from the request toggle to its acknowledge, and read only once the synchronized toggle has arrived"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so the partitions' scan flip-flops never load their scan inputs"

# the final drop keeps the base top's outline and pins
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop is laid out in the base top's outline, with every base pin where it is"

[[goal]]
figure = "bench_forward_latency_cycles"
max = 7

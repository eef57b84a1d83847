include = "signoff/l1d_tag.limits.toml"
design = "build/final/designs/l1d_tag_final.json"

[vars]
synth = "build/l1d_tag_final/synth"
layout = "build/l1d_tag_final/results/asap7/l1d_tag_final/base"
base = "build/l1d_tag/results/asap7/l1d_tag/base"

[files]
synth = "$synth/l1d_tag.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["model/sram/fakeram7_256x34.sv"]

# in the data banks, which the top's testbench runs beside this partition
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

# partition budgets, derived in the data bank's constraints
[[timing.port]]
name = ["fill_valid", "fill_ready", "fill_addr*", "fill_half", "fill_last", "fill_state*", "fill_poison", "fill_data*", "co_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["cr*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rl*", "gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n", "ld*", "st_*", "way_disable*", "ln_*", "inj_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["ld*", "st_*", "init_done", "lk*", "ln_*", "inj_*", "lose*", "fill_dropped", "fill_orphan", "fwd_*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/l1d_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_tag_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement, so the synthesized netlist has the rtl's tied scan outputs"

[[allow]]
what = "unread_input"
names = ["st_addr[14]", "st_addr[15]", "st_addr[16]", "st_addr[17]", "st_addr[18]", "st_addr[19]", "st_addr[20]", "st_addr[21]", "st_addr[22]", "st_addr[23]", "st_addr[24]", "st_addr[25]", "st_addr[26]", "st_addr[27]", "st_addr[28]", "st_addr[29]", "st_addr[30]", "st_addr[31]", "st_addr[32]", "st_addr[33]", "st_addr[34]", "st_addr[35]", "st_addr[36]", "st_addr[37]", "st_addr[38]", "st_addr[39]", "st_addr[40]", "st_addr[41]", "st_addr[42]", "st_addr[43]", "st_addr[44]", "st_addr[45]"]
reason = "a store names its way and is never compared with a tag, so the partition reads only the set and half-line bits of its address; the upper bits stay on the port as the interface between the levels defines it"

[[retimed]]
registers = ["u_reload_data.*", "u_line_ctl.*", "u_grant.*", "u_ld0_queue.*", "u_ld1_queue.*", "u_st_queue.*", "u_lookup0.*", "u_lookup1.*", "u_arbiter.*", "u_castout.*", "u_tag_ops.*", "u_fill_port.*", "rl_age*", "co_age*", "gnt_inject*"]
reason = "the rtl check pairs none of these registers with the RTL's, most of them in generate blocks and arrays (3,002 unmatched, 174 only in the netlist); the equivalence checker proves the synthesized netlist equal to the patched RTL (make equiv-l1d_tag_final, a step of make signoff, EQUIVALENT) and the equiv check the final netlist equal to the synthesized one"

# the final drop keeps the base partition's outline and pins
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop is laid out in the base outline, with every base pin where it is"

[[goal]]
figure = "bench_forward_latency_cycles"
max = 7

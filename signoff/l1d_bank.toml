include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[vars]
synth = "build/l1d_bank/synth"
layout = "build/l1d_bank/results/asap7/l1d_bank/base"

[files]
synth = "$synth/l1d_bank.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

# in the tag partition, which the top's testbench runs beside this one
[[macro]]
name = "fakeram7_256x34"
model = ["model/sram/fakeram7_256x34.sv"]

# partition budgets, derived in the data bank's constraints
[[timing.port]]
name = ["rst_n", "gnt_*", "st_*", "rl_*", "lk*", "inj_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["cr_*", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.9]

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
sdc = ["constraints/l1d_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement, so the synthesized netlist has the rtl's tied scan outputs"

include = "signoff/stlb_bank.limits.toml"
design = "designs/stlb_bank.json"

[files]
synth = "build/bank/synth/stlb_bank.v"
def = "build/bank/finish/stlb_bank.def"
gds = "build/bank/finish/stlb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# first budget version, derived in Budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

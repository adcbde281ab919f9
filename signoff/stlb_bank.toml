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

# Port budgets, second version (Budgets, Second version). The entry for "*" holds scan_en and
# scan_out, the loosest lines; the named entries after it tighten it for the other groups, one
# entry for each line of the functional constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.04, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [-0.01, 0.57]
output_ns = [0.04, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.01, 0.57]
output_ns = [0.04, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.01, 0.57]
output_ns = [0.04, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.04, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.02, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.02, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# shift mode: every port 0 to 4000 ps, and scan_en and scan_in 5000 ps, which leaves the top
# 1000 ps behind its own port at 4000 ps
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

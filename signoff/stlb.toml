include = "signoff/stlb.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/stlb.v"
def = "build/top/finish/stlb.def"
gds = "build/top/finish/stlb.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "stlb_bank"
lef = "build/bank/views/stlb_bank.lef"
gds = "build/bank/finish/stlb_bank.gds"
lib = { slow = "build/bank/views/stlb_bank_SS.lib", fast = "build/bank/views/stlb_bank_FF.lib", typical = "build/bank/views/stlb_bank_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

include = "signoff/kura_bank.limits.toml"
design = "designs/kura_bank.json"
patience = 2

[files]
synth = "build/kura_bank/1_synth.v"
odb = "build/kura_bank/6_final.odb"
gds = "build/kura_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kura_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kura_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"

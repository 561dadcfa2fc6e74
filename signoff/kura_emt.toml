include = "signoff/kura_emt.limits.toml"
design = "designs/kura_emt.json"
patience = 4

[files]
synth = "build/kura_emt/1_synth.v"
odb = "build/kura_emt/6_final.odb"
gds = "build/kura_emt/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "kura_bank"
lef = "build/kura_bank/views/kura_bank.lef"
gds = "build/kura_bank/6_final.gds"
lib = { slow = "build/kura_bank/views/kura_bank_slow.lib", fast = "build/kura_bank/views/kura_bank_fast.lib", typical = "build/kura_bank/views/kura_bank_typical.lib" }
report = "build/signoff/kura_bank/report.json"

[[mode]]
name = "func"
sdc = ["constraints/kura_emt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kura_emt.shift.sdc"]

# scan ports in functional mode, where scan_en holds their paths off; the budget is derived in the constraints document
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"


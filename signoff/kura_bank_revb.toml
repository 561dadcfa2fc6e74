include = "signoff/kura_bank.limits.toml"
design = "designs/kura_bank.json"
patience = 2

[files]
synth = "build/kura_bank/1_synth.v"
odb = "build/kura_bank_revb/6_final.odb"
gds = "build/kura_bank_revb/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the register files of the top, which the bank's bench simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Revision B's hold uncertainty and transition limit are read after each mode's own file
[[mode]]
name = "func"
sdc = ["constraints/kura_bank.func.sdc", "constraints/revision_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kura_bank.shift.sdc", "constraints/revision_b.sdc"]

# port budgets of the partition, derived in the constraints document from the top's pipeline
[[timing.port]]
name = ["rst_n", "read_*", "write_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["match_*", "event_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

# an engineering change on Revision A's final database
[frozen]
start = "build/kura_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# at most 2% of Revision A's 17,339 cells added or resized, counted together, and 1% moved
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 346

[[goal]]
figure = "cells_moved"
max = 173

[power]
workload = "test=random"

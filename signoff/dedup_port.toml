include = "signoff/dedup_port.limits.toml"
design = "designs/dedup_port.json"
patience = 2

[files]
synth = "build/dedup_port/1_synth.v"
def = "build/dedup_port/6_final.def"
gds = "build/dedup_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dedup_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# PORT BUDGETS
# Derived from the top's budgets less the top's port buffer and wire (see constraints/dedup_port.common.tcl)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "desc_credit"
modes = ["func"]
input_ns = [0.0, 0.4067]

[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 0.4067]

[[timing.port]]
name = "wmark_*"
modes = ["func"]
output_ns = [0.0, 0.4067]

[[timing.port]]
name = "port_present"
modes = ["func"]
output_ns = [0.0, 0.4067]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3355]
output_ns = [0.0, 0.3355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top_eco.frozen.toml"]
name = "dedup_top-eco"
design = "designs/dedup_top_eco.json"
patience = 3

# The counter ECO on the frozen top of release 1.0, with the ECO partition's views in place of 1.0's. Its RTL and
# bench are the patched copies in build/eco/source, and its layout comes from the frozen final database.
[files]
synth = "build/eco/dedup_top/1_synth_patched.v"
def = "build/eco/dedup_top/6_final.def"
gds = "build/eco/dedup_top/6_final.gds"

# FROZEN
# The top's own ring node takes the same change as the partitions', so its netlist changes as well. Ports, pins,
# pin order and outline stay, and only the ECO's new cells move.
[frozen]
start = "build/dedup_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed top of release 1.0"

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[macro]]
name = "dedup_port"
lef = "build/eco/dedup_port/views/dedup_port.lef"
gds = "build/eco/dedup_port/views/dedup_port.gds"
lib = { slow = "build/eco/dedup_port/views/dedup_port_ss.lib", typical = "build/eco/dedup_port/views/dedup_port_tt.lib", fast = "build/eco/dedup_port/views/dedup_port_ff.lib" }
report = "build/signoff/dedup_port-eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Own four-state reset check: without the table clear the first decisions are unknown.
[[fault]]
patch = "tests/faults/table_clear_one_row.patch"
build = "make eco-source"
command = "make xcheck ECO=1"
says = "XCHECK FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain; transparent only while shift clocks are low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "port*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions' reset pins; inside, each feeds only its synchronisers, as the partition's own crossings check shows"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_registers.u_crossing.g_kept_return.u_destination_request_sync.stage1_q"]
modes = ["func"]
reason = "raw core reset into the ring side's synchroniser, which clears the ring node's copy of the core counters while core_clk may be stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_ring_reset_sync.stage1_q"]
modes = ["func"]
reason = "raw core and ring resets into the top's two-flop synchronisers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q", "u_ring_reset_sync.stage2_q"]
modes = ["func"]
reason = "a synchronised reset taken into the other domain's synchroniser, so either side of the ring crossing clears both"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_crossing.acknowledge_q", "u_registers.u_crossing.request_q"]
reason = "toggle and acknowledge of the ring configuration's and counters' handshake, each through dedup_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_crossing.held_q", "u_registers.u_crossing.return_held_q"]
reason = "held words of the ring crossing's toggle handshake, which pass no synchroniser: the 34-bit configuration word is loaded with its toggle and unchanged until its acknowledge returns, and copied whole into the core side only in the cycle that the synchronised toggle shows a new word; the counter and status word is taken in that cycle and copied to the ring side only when the synchronised acknowledge arrives"

# ECO CEILINGS
# From the patch (doc/plan.rst, Counter ECO): 81 cone cells, 3 registers and a copied clock gate, at most 3 hold
# buffers on each of the 69 changed registers' crossing paths and 10 for slew; the old cones with their 145 hold
# buffers.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 230

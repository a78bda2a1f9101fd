include = "signoff/dedup_top.limits.toml"
name = "dedup_top"
design = "designs/dedup_top.json"
patience = 3

# Release 1.6: the compact top laid out again from the RTL of the tree on the partition's views, with islands of
# spare cells added to its routed database by the spares stage.
[files]
synth = "build/dedup_top/1_synth.v"
def = "build/dedup_top/6_final.def"
gds = "build/dedup_top/6_final.gds"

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
lef = "build/dedup_port/views/dedup_port.lef"
gds = "build/dedup_port/views/dedup_port.gds"
lib = { slow = "build/dedup_port/views/dedup_port_ss.lib", typical = "build/dedup_port/views/dedup_port_tt.lib", fast = "build/dedup_port/views/dedup_port_ff.lib" }
report = "build/signoff/dedup_port/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Own four-state reset check: without the table clear the first decisions are unknown.
[[fault]]
patch = "tests/faults/table_clear_one_row.patch"
command = "make xcheck"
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
modes = ["func", "shift"]
reason = "raw resets into the partitions' reset pins; inside, each feeds only its synchronisers, as the partition's own crossings check shows"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_registers.u_crossing.g_kept_return.u_destination_request_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw core reset into the ring side's synchroniser, which clears the ring node's copy of the core counters while core_clk may be stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_ring_reset_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw core and ring resets into the top's two-flop synchronisers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q", "u_ring_reset_sync.stage2_q"]
modes = ["func", "shift"]
reason = "a synchronised reset taken into the other domain's synchroniser, so either side of the ring crossing clears both"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_crossing.acknowledge_q", "u_registers.u_crossing.request_q"]
reason = "toggle and acknowledge of the ring configuration's and counters' handshake, each through dedup_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_crossing.held_q", "u_registers.u_crossing.return_held_q"]
reason = "held words of the ring crossing's toggle handshake, which pass no synchroniser: the 34-bit configuration word is loaded with its toggle and unchanged until its acknowledge returns, and copied whole into the core side only in the cycle that the synchronised toggle shows a new word; the counter and status word is taken in that cycle and copied to the ring side only when the synchronised acknowledge arrives"

# AREA
# The broker carries eight of these blocks, so the compact outline must give back a fifth of 1.1's 126,128 um2.
[[goal]]
figure = "die_area_um2"
max = 100000

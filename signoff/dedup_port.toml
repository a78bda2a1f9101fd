include = "signoff/dedup_port.limits.toml"
name = "dedup_port"
design = "designs/dedup_port.json"
patience = 2

# Release 1.6: the partition laid out again from the RTL of the tree, with islands of spare cells added to its
# routed database by the spares stage.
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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain; transparent only while shift clocks are low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_queue.u_pointer_sync.acknowledge_q", "u_descriptor_queue.u_pointer_sync.request_q", "u_registers.u_config_sync.acknowledge_q", "u_registers.u_config_sync.request_q"]
reason = "toggles and acknowledges of the descriptor queue's and the ring configuration's handshakes, each through dedup_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_side.port_present"]
to = ["u_registers.u_status_sync.stage1_q"]
reason = "port_present is read by the ring node through dedup_sync as a status bit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_reset_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw ring reset into its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
to = ["u_registers.u_config_sync.g_kept_return.u_destination_request_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw core and port resets into the ring side's synchroniser, which clears the ring node's copy of the counters while the port clock may be stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
to = ["u_reset_control.u_port_reset_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw core and port resets into the port side's synchronisers, which request the port side's reset"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.port_reset_q", "u_reset_control.u_core_reset_sync.stage2_q", "u_reset_control.u_ring_reset_sync.stage2_q"]
modes = ["func", "shift"]
reason = "a synchronised reset taken into another domain's synchroniser, so either side of a crossing clears both"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_sync.held_q", "u_registers.u_config_sync.return_held_q", "u_descriptor_queue.u_pointer_sync.held_q", "u_descriptor_queue.u_pointer_sync.return_held_q"]
reason = "held words of the toggle handshakes, which pass no synchroniser: the 4-bit configuration word and the pointer and watermark word are loaded with their toggle and unchanged until its acknowledge returns, and copied whole into the destination register only in the cycle that the synchronised toggle shows a new word; their return words are taken in that cycle and copied to the source side only when the synchronised acknowledge arrives"

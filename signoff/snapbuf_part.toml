include = "signoff/snapbuf_part.limits.toml"
design = "designs/snapbuf_part.json"

# The partition build folder. A run on another names it with -D part_build=FOLDER.
[vars]
part_build = "build/snapbuf_part"

[files]
synth = "$part_build/snapbuf_part.synth.v"
odb = "$part_build/snapbuf_part.final.odb"
gds = "$part_build/snapbuf_part.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snapbuf_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snapbuf_part.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout flow, and the RTL ties the chain outputs low"

# FIXED AXI FIELDS
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_arlen", "axi_arsize", "axi_arburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "AXI4 fields that are fixed by the burst format: four-beat row writes, eight-beat chunk reads, 16-byte beats, INCR, row and chunk aligned addresses"

# PORT BUDGETS
# Every core port meets a top register in the channel beside the partition, so each side takes
# about half of the core period. The entries name the port groups one by one, since a later entry
# can only tighten a "*" entry.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "part_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dump_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The memory ports' 500 ps each way, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and resets
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_L"

# COVERAGE
[[coverage.exclude]]
module = "part_read_engine"
text = ["default: walk_state <= WALK_IDLE;"]
reason = "the walk state uses 11 of the 16 codes of its enum, resets to WALK_IDLE and is only ever assigned named states, so no input reaches another code"

[[coverage.exclude]]
module = "part_realigner"
text = ["default: state <= IDLE;"]
reason = "the dump state uses 7 of the 8 codes of its enum, resets to IDLE and is only ever assigned named states, so no input reaches the eighth"

[[coverage.exclude]]
module = "part_window"
text = ["default: state <= IDLE;"]
reason = "the window state uses 8 of the 16 codes of its enum, resets to IDLE and is only ever assigned named states, so no input reaches another code"

# CLOCK CROSSINGS
# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and reaches only its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mem_rst_n"]
to = ["u_mem_reset.stage1"]
modes = ["func"]
reason = "the memory reset pin is asserted asynchronously and reaches only its two-stage reset synchronizer"

# Clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_write.request"]
to = ["u_write.u_clear_memory.u_request_sync.stage1"]
reason = "the clear request is a level that stays high until the acknowledge has been seen"

[[crossing]]
scheme = "synchroniser"
from = ["crossing_clear"]
to = ["u_write.u_clear_core.u_acknowledge_sync.stage1"]
reason = "the clear acknowledge is a level that stays high until the request has been seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.memory_restarted"]
to = ["u_write.u_clear_core.u_restarted_sync.stage1"]
reason = "the memory side's stop status is a level that stays high until the request has been seen"

# Write FIFO and descriptor FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_write.u_write_fifo.g_sync[*].u_commit_sync.in", "u_write.u_write_fifo.g_sync[*].u_release_sync.in"]
to = ["u_write.u_write_fifo.g_sync[*].u_commit_sync.stage1", "u_write.u_write_fifo.g_sync[*].u_release_sync.stage1"]
reason = "Gray commit and release pointers of the write FIFO, which count whole rows"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.u_descriptor_fifo.g_sync[*].u_write_sync.in", "u_write.u_descriptor_fifo.g_sync[*].u_read_sync.in"]
to = ["u_write.u_descriptor_fifo.g_sync[*].u_write_sync.stage1", "u_write.u_descriptor_fifo.g_sync[*].u_read_sync.stage1"]
reason = "Gray write and read pointers of the two-entry descriptor FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_write.u_descriptor_fifo.entry"]
reason = "descriptor FIFO words are popped only once the write Gray pointer through u_write.u_descriptor_fifo.g_sync[*].u_write_sync shows them written"

# Dump start
[[crossing]]
scheme = "synchroniser"
from = ["u_read.start_toggle"]
to = ["u_read.u_engine.u_start_sync.stage1"]
gated_by = ["mem_clear"]
reason = "the start toggle moves once a dump's windows are ready, and the memory-side clear holds its synchronizer at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_read.dump_replaced"]
to = ["u_read.u_engine.u_replaced_sync.stage1"]
gated_by = ["mem_clear"]
reason = "the replaced flag is a level that rises at most once after a trigger's arrival and falls only at the next arrival, before that dump's start toggle moves, and the memory-side clear holds its synchronizer at zero"

[[crossing]]
scheme = "qualified"
from = ["u_read.dump_base", "u_read.dump_log2", "u_read.dump_ring", "u_read.dump_valid_from_row", "u_read.dump_length", "u_read.dump_chunk_base"]
to = ["u_read.u_engine.held_*"]
reason = "dump settings are held on the core side for the whole dump and captured when the start toggle's copy through u_read.u_engine.u_start_sync moves, while it is stable"

[[crossing]]
scheme = "qualified"
from = ["u_read.start_offsets", "u_read.u_engine.window_flagged"]
to = ["u_read.u_engine.lane_start", "u_read.u_engine.chosen_offset", "u_read.u_engine.chosen_flagged"]
reason = "start registers and window flags stay fixed from the start toggle to the end of the walk and are read only by the walk that the toggle's copy through u_read.u_engine.u_start_sync starts"

# Return buffer slots and end of walk
[[crossing]]
scheme = "synchroniser"
from = ["u_read.u_realigner.g_full_sync[*].u_full_sync.in"]
to = ["u_read.u_realigner.g_full_sync[*].u_full_sync.stage1"]
gated_by = ["part_ready"]
reason = "full toggles of the return buffer slots, whose synchronizers the core clear holds at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_read.u_engine.g_free_sync[*].u_free_sync.in"]
to = ["u_read.u_engine.g_free_sync[*].u_free_sync.stage1"]
gated_by = ["mem_clear"]
reason = "free toggles of the return buffer slots, whose synchronizers the memory-side clear holds at zero"

[[crossing]]
scheme = "qualified"
from = ["u_read.slot_errors"]
to = ["u_read.u_realigner.operation_error"]
reason = "slot error bits are written before the slot's full toggle moves and are read only once its copy through u_read.u_realigner.g_full_sync[*].u_full_sync shows the slot full"

[[crossing]]
scheme = "synchroniser"
from = ["u_read.done_toggle"]
to = ["u_read.u_realigner.u_done_sync.stage1"]
gated_by = ["part_ready"]
reason = "the walk's done toggle, whose synchronizer the core clear holds at zero"

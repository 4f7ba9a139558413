include = "signoff/snapbuf_part.limits.toml"
design = "designs/snapbuf_part.json"

[files]
synth = "build/snapbuf_part/snapbuf_part.synth.v"
odb = "build/snapbuf_part/snapbuf_part.final.odb"
gds = "build/snapbuf_part/snapbuf_part.final.gds"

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
# about half of the core period. The memory ports keep the top's 500 ps budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

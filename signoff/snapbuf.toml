include = "signoff/snapbuf.limits.toml"
design = "designs/snapbuf.json"

[files]
synth = "build/snapbuf/1_synth.v"
odb = "build/snapbuf/snapbuf.final.odb"
gds = "build/snapbuf/snapbuf.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snapbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snapbuf.sdc"]

# PARTITION
[[macro]]
name = "snapbuf_part"
lef = "build/snapbuf_part/views/snapbuf_part.lef"
gds = "build/snapbuf_part/snapbuf_part.final.gds"
lib = { slow = "build/snapbuf_part/views/snapbuf_part_slow.lib", typical = "build/snapbuf_part/views/snapbuf_part_typical.lib", fast = "build/snapbuf_part/views/snapbuf_part_fast.lib" }

# MEMORIES INSIDE THE PARTITION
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
reason = "scan flops are swapped in and chained in the layout flow, and the RTL ties the top's own chain outputs low"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the functional ports in func. Scan ports get the memory channel's
# 500 ps in both modes, and shift mode keeps the functional budgets at its 10 ns clocks.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dump_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

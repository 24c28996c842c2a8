# Narrowed search partition, for the stepping with the wider east neighbour
include = "signoff/rme_part.limits.toml"
design = "designs/rme_part.json"
patience = 3

[files]
synth = "build/rme_part_narrow/results/asap7/rme_part/base/1_2_yosys.v"
odb = "build/rme_part_narrow/results/asap7/rme_part/base/6_final.odb"
gds = "build/rme_part_narrow/results/asap7/rme_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rme_part/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Top-level memories, simulated in the top's bench around the partition
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Partition port budgets: ours, from the top's spine and AND chain
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The partition's own bench, for slots that the top's engine never sends
[[extra_bench]]
top = "rme_part_tb"
files = ["tb/rme_part_bench_pkg.sv", "tb/rme_part_tb.sv"]
inc = []
plusargs = ["+test=lookup", "+test=beats", "+test=errors", "+test=order", "+test=access", "+test=reset"]
timescale = "1ns/1ps"
defines = []

# Narrowed top level with four placed narrowed partitions, for the stepping with the wider east neighbour
include = ["signoff/rme_top.limits.toml", "signoff/rme_top_narrow.bumps.toml"]
design = "designs/rme_top.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

# The routed partition's views and layout
[vars]
part_views = "build/rme_part_narrow/abstract"
part_gds = "build/rme_part_narrow/results/asap7/rme_part/base/6_final.gds"

[files]
synth = "build/rme_top_narrow/results/asap7/rme_top/base/1_2_yosys.v"
odb = "build/rme_top_narrow/results/asap7/rme_top/base/6_final.odb"
gds = "build/rme_top_narrow/results/asap7/rme_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rme_top/shift.sdc"]

[[macro]]
name = "rme_part"
lef = "$part_views/rme_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/rme_part_slow.lib", typical = "$part_views/rme_part_typ.lib", fast = "$part_views/rme_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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

# Outputs that the interface fixes and inputs that it leaves unread
[[allow]]
what = "constant_output"
names = ["ev_data[0]", "ev_data[1]", "ev_data[2]", "ev_data[3]", "ev_data[4]", "ev_data[5]", "ev_data[6]", "ev_data[7]", "ev_data[8]", "ev_data[9]", "ev_data[10]", "ev_data[11]", "ev_data[12]", "ev_data[13]", "ev_data[14]", "ev_data[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bits 14:0 of an event word are reserved as zero and bit 31 of its kind is zero for the five kinds in use; a response is OKAY or SLVERR, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the slave ignores address bits 1:0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and released through the two-stage synchronizers of rme_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronizers released, so the reset pins reach no register in shift"

# Scan ports in the functional mode, and every port in shift, where the
# specification gives no budget: held to what the constraints give them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["lk_*", "res_*", "s_axi_*", "irq", "ev_*"]
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

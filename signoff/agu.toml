# Ibanda-AGU top level: sign-off configuration
include = "signoff/agu.limits.toml"
design = "designs/agu.json"
patience = 4

[files]
synth = "build/agu/1_synth.v"
odb = "build/agu/6_final.odb"
gds = "build/agu/6_final.gds"

# Drivers and loads at the ports, which the specification leaves to the
# project: each input comes from a BUFx4 beside the edge and each clock from a
# BUFx8, and each output sees about 20 um of wire and one gate input (4.5 fF).
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.5

# Scan ports get 40% of the core period each way in the functional mode, as
# the tile's ports do, and 4 ns each way against the shift clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The streams keep their functional budgets in the shift mode
[[timing.port]]
name = "proj_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cache_rd_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cache_wr_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "score_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[mode]]
name = "func"
sdc = ["constraints/agu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_shift.sdc"]

[[macro]]
name = "agu_tile"
lef = "build/agu_tile/views/agu_tile.lef"
gds = "build/agu_tile/6_final.gds"
lib = { slow = "build/agu_tile/views/agu_tile_SS.lib", typical = "build/agu_tile/views/agu_tile_TT.lib", fast = "build/agu_tile/views/agu_tile_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after placement"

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

# SRAM power for the drop analysis, as the specification gives it: 4 mW
# for each single-port macro and 3 mW for each two-port one
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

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

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_chain.config_request", "u_ring.u_core_port.config_acknowledge", "u_ring.u_core_port.status_request", "u_ring.u_chain.status_acknowledge"]
reason = "four-phase handshake: each request and acknowledge is one register into a two-flop cdc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_chain.config_data", "u_ring.u_core_port.status_data"]
reason = "held data of the handshake, stable from before its request rises until its acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers' first stages are scan flops that also take the chain's data; the shift is tested by the project's scan shift simulation"

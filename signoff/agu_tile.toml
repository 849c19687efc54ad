# Ibanda-AGU array tile: sign-off configuration
include = "signoff/agu_tile.limits.toml"
design = "designs/agu_tile.json"

[files]
synth = "build/agu_tile/1_synth.v"
odb = "build/agu_tile/6_final.odb"
gds = "build/agu_tile/6_final.gds"

# Port budgets of the tile, which sits inside the top: an input comes from a top
# register through one repeater and the channel, and an output goes to a top
# register beside the tile. Each side gets 40% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[mode]]
name = "func"
sdc = ["constraints/agu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_tile_shift.sdc"]

# models for the top-level bench, which tests the tile where it stands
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

[[allow]]
what = "unread_input"
names = ["qs_data[15]", "ks_data[15]"]
reason = "the sign bit of a token scale is ignored by the epilogue, so bit 15 of both scale inputs drives nothing"

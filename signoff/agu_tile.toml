# Ibanda-AGU array tile: sign-off configuration
include = "signoff/agu_tile.limits.toml"
design = "designs/agu_tile.json"

[files]
synth = "build/agu_tile/1_synth.v"
odb = "build/agu_tile/6_final.odb"
gds = "build/agu_tile/6_final.gds"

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

# Ibanda-AGU top level: sign-off configuration
include = "signoff/agu.limits.toml"
design = "designs/agu.json"
patience = 4

[files]
synth = "build/agu/1_synth.v"
odb = "build/agu/6_final.odb"
gds = "build/agu/6_final.gds"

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

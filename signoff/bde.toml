include = "signoff/bde.limits.toml"
design = "designs/bde.json"

[files]
synth = "build/bde/synth.v"
def = "build/bde/final.def"
gds = "build/bde/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bde.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bde.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "bde_lane"
lef = "build/bde_lane/views/bde_lane.lef"
gds = "build/bde_lane/final.gds"
lib = { slow = "build/bde_lane/views/bde_lane_slow.lib", typical = "build/bde_lane/views/bde_lane_typical.lib", fast = "build/bde_lane/views/bde_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

include = "signoff/bde.limits.toml"
design = "designs/bde.json"

[files]
synth = "build/bde/synth/bde.v"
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
lib = { slow = "build/bde_lane/views/bde_lane_ss.lib", typical = "build/bde_lane/views/bde_lane_tt.lib", fast = "build/bde_lane/views/bde_lane_ff.lib" }

# schedule start and the phase and up flags: clk_core, 60% of the period outside
[[timing.port]]
name = "sched_start"
modes = ["func"]
input_ns = [0.0, 0.5625]

[[timing.port]]
name = ["host_phase", "stg_phase", "host_up", "stg_up"]
modes = ["func"]
output_ns = [0.0, 0.5625]

# clock ports are driven harder than data ports
[[timing.port]]
name = ["clk_core", "clk_fab"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

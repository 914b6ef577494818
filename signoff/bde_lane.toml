include = "signoff/bde_lane.limits.toml"
# electrical limits that the SDC of every mode sets
timing.max_slew_ns = 0.2
timing.max_fanout = 32

design = "designs/bde_lane.json"

# The top divides clk_div2 from clk_core with rising edges aligned, so the
# gearbox crossings are timed as synchronous paths.
related_clocks = [["clk_core", "clk_div2"]]

[files]
synth = "build/bde_lane/synth.v"
def = "build/bde_lane/final.def"
gds = "build/bde_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bde_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bde_lane.shift.sdc"]

# bank ports, as at the top
[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# spine and divided reset: registered at both ends, 60% of clk_div2 outside
[[timing.port]]
name = ["spine_*", "rst_div2_n"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

# core reset and scan: 60% of clk_core outside
[[timing.port]]
name = ["rst_core_n", "scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5625]
output_ns = [0.0, 0.5625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock ports are driven harder than data ports
[[timing.port]]
name = ["clk_core", "clk_div2"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The top never reads the pair bit of a write acknowledgement, so this bench
# drives the lane on its own ports to check it, with the other spine and
# bank port rules of the lane.
[[extra_bench]]
top = "lane_ports_tb"
files = ["tests/lane/lane_ports_tb.sv"]
plusargs = ["+test=acks", "+test=traffic +seed=1", "+test=resets"]
timescale = "1ns/1ps"

# Power at the workload: 24% below release 1.1's 15.22 mW, by clock gating.
[[goal]]
figure = "power_mw"
max = 11.5

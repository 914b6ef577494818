include = "signoff/bde.limits.toml"
# electrical limits that the SDC of every mode sets
timing.max_slew_ns = 0.2
timing.max_fanout = 32

design = "designs/bde.json"

# The constraint audit searches from every one of the 9,060 ports twice, at
# about 0.45 s an input port, some 90 minutes a mode against a 60-minute
# time-out, and the modes run one after the other.
patience = 3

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

# the lane as the top was built with it: the top's own copies of its views and GDS
[[macro]]
name = "bde_lane"
lef = "build/bde/lane/bde_lane.lef"
gds = "build/bde/lane/bde_lane.gds"
lib = { slow = "build/bde/lane/bde_lane_ss.lib", typical = "build/bde/lane/bde_lane_tt.lib", fast = "build/bde/lane/bde_lane_ff.lib" }

# clk_core behind the divider's gates, ahead of the divided clocks' buffers
[[timing.clock]]
name = ["clk_div2_gate", "clk_div4_gate"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028125]

# schedule start and the phase and up flags: clk_core, 60% of the period outside
[[timing.port]]
name = "sched_start"
modes = ["func"]
input_ns = [0.0, 0.5625]

[[timing.port]]
name = ["host_phase", "stg_phase", "host_up", "stg_up"]
modes = ["func"]
output_ns = [0.0, 0.5625]

# The divider's phase flags are clocked apart: with the two gate enable
# flops they sit on a branch of their own just behind the divider's gates,
# because the enables must change while the gates' clk_core is low and take
# the flags in half a cycle. The divider's reset stages and counter are on
# the register tree with the top's other clk_core registers. The flow's
# hold chains on host_phase and stg_phase make up the flags' early clock.
[[timing.offset]]
name = ["u_clocks.u_divider.div2_phase*", "u_clocks.u_divider.div4_phase*"]
reason = "the divider's phase flags, clocked with its two gate enable flops on a branch about 190 ps after the divider's gates at SS, so that the enables, which take the flags half a cycle later, change while the gates' clk_core is low; stg_phase and host_phase leave from them through hold chains that the flow sizes against the port budget"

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

# AHB inputs that the register block never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are 32-bit words at word addresses, the transfer type needs only its upper bit, and no register is wider than 12 bits"

# Resets are asserted asynchronously and released through the reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_div_n", "rst_fab_n"]
reason = "each reset port reaches only the synchronizers of its domain and the divider's joint-reset synchronizer"

# clk_fab handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_handshake.request", "u_registers.u_config_handshake.acknowledge", "u_registers.u_counter_handshake.request", "u_registers.u_counter_handshake.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes between clk_fab and the divided domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_handshake.request_data", "u_registers.u_counter_handshake.request_data", "u_registers.u_counter_handshake.response_data"]
reason = "handshake data held still from the request until the synchronized acknowledge, and taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cfg_ready"]
reason = "configuration state of the divided side, synchronized into clk_fab to start a resend"

# Reset state between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.core_reset_wide", "u_resets.div_reset_wide", "u_resets.fab_reset_wide"]
reason = "each domain's stretched reset state, through a two-flop synchronizer into clk_fab or clk_div2"

# Scan ports, live only in mode shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs reach only scan inputs of flops and lanes, which scan_en low holds off in mode func"

# The chain's last flop follows the placement, so any register-block flop may end it.
[[crossing]]
scheme = "other"
from = ["u_registers.*"]
to = ["scan_out"]
reason = "the last flop of the clk_fab chain drives its scan output, which is sampled only in mode shift"

# the test clock below the divided and fabric trees' muxes in mode shift
[[timing.clock]]
name = ["scan_div2", "scan_div4", "scan_fab"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The engine's power at the workload, lanes included, after clock gating
# (release 1.1: 160.0 mW).
[[goal]]
figure = "power_mw"
max = 130

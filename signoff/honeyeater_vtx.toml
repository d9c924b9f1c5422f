# honeyeater_vtx top level with four hardened quadrant engines
include = "signoff/honeyeater_vtx.limits.toml"
design = "design.json"

# The engine's views: its placed abstract, or with -D engine_views=...
# the one that CI writes from its global placement
[vars]
engine_views = "build/vtx_engine"

[[mode]]
name = "func"
sdc = ["constraints/honeyeater_vtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honeyeater_vtx_shift.sdc"]

[files]
synth = "build/honeyeater_vtx/synth.v"
odb = "build/honeyeater_vtx/final.odb"
gds = "build/honeyeater_vtx/final.gds"

# SRAMs with the project's own models, the engine's too
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The engine, hardened by its own flow and read here by its views
[[macro]]
name = "vtx_engine"
lef = "$engine_views/abstract.lef"
gds = "build/vtx_engine/final.gds"
lib = { slow = "$engine_views/abstract_slow.lib", typical = "$engine_views/abstract_typical.lib", fast = "$engine_views/abstract_fast.lib" }

# Scan flops replace the plain flops after synthesis, and chains 16 to
# 19 drive scan_out in place of the RTL's constant
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for its scan twin and stitches chains 16 to 19 after global placement"

# Synthesis maps the ranked lists' arrays as wide memories and names each
# flop by row and bit, so a netlist name can be the RTL's name of another
# bit
[[retimed]]
registers = ["u_collector.g_rank*"]
reason = "synthesis merges the ranked lists' entry writes into wide memory rows, so u_collector.g_rank[0].u_rank.id[1][0] of the netlist holds the RTL's id[4][0]; with these registers matched by proof and random cycles instead of by name, the first full pass's final netlist matched the RTL"

# The interface ignores the APB protection attribute
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "apb_pprot is part of the APB4 port set, and the interface states that the block ignores it"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach only two-flop synchronizers: rst_n two in the clk domain (u_core_reset and u_core_reset_east) and one in the pclk domain, presetn one in each. The two clk copies can resolve one edge of rst_n a cycle apart, which is harmless, because each side stays in reset for at least 63 common cycles and no transfer reaches the collector in the first cycles after release"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in[15:0] run straight to the engines' scan inputs and scan_in[19:16] to the top's first scan flops, and in func mode scan_en holds every scan flop on its D input, so no scan input reaches a register"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req$*", "u_apb_bridge.ack$*"]
reason = "the bridge's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_address*", "u_apb_bridge.req_write*", "u_apb_bridge.req_wdata*", "u_apb_bridge.req_strobe*", "u_apb_bridge.ack_rdata*", "u_apb_bridge.ack_error*"]
reason = "request and response words are held stable from before the request or acknowledge toggles until the other side has taken them"

# Scan, clock and reset ports. Scan keeps the link budget in functional
# mode and 4.5 ns of the 10 ns shift period outside the top.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# The functional ports keep their budgets in shift mode
[[timing.port]]
name = "trk*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

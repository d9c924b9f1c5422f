# Quadrant engine, hardened once and placed four times at the top
include = "signoff/vtx_engine.limits.toml"
design = "designs/vtx_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/vtx_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_engine_shift.sdc"]

[files]
synth = "build/vtx_engine/synth.v"
odb = "build/vtx_engine/final.odb"
gds = "build/vtx_engine/final.gds"

# SRAMs with the project's own models, since the kit's have other ports
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Scan flops replace the plain flops after synthesis, and the chains
# drive scan_out in place of the RTL's constant
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after global placement"

# The slot index g of a candidate is 6 bits wide for two lanes. With one
# lane of 24 slots its top bit is always 0.
[[allow]]
what = "constant_output"
names = ["cand_data[116]"]
reason = "slot index bit 5 of the candidate word is 0 with LANES = 1, since g = j * LANES + l stays below 24"

# Port budgets from the engine's mean register clock arrival. In shift
# mode the scan ports get 7.0 ns of the 10 ns period outside the engine:
# 4.5 ns beyond the top and 2.5 ns of the top's spine wiring.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Faults of the project's own checks, each on a copy of the built engine
[[fault]]
name = "slvt_everywhere"
build = "BLOCK=vtx_engine openroad -no_init -exit scripts/faults/slvt_everywhere.tcl"
command = "make check-engine"
says = "is over 25%"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
name = "netlist_twice"
build = "python3 scripts/faults/grow_netlist.py"
command = "make check-engine"
says = "over the plan's ceiling"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
name = "crowded_core"
build = "BLOCK=vtx_engine openroad -no_init -exit scripts/faults/crowded_core.tcl"
command = "make check-engine"
says = "is over 70%"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
name = "store_facing_edge"
build = "BLOCK=vtx_engine openroad -no_init -exit scripts/faults/store_facing_edge.tcl"
command = "make check-engine"
says = "faces its pins into the west core edge"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
patch = "scripts/faults/unconstrained_input.patch"
command = "make check-engine"
says = "check_setup in func mode"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
patch = "scripts/faults/unmatched_name.patch"
command = "make check-engine"
says = "read_sdc said"
needs = ["build/vtx_engine/global_place.odb", "build/vtx_engine/synth.v"]

[[fault]]
name = "unreset_cand_valid"
patch = "scripts/faults/unreset_cand_valid.patch"
command = "make fourstate"
says = "fourstate: FAIL vtx_engine"

[[fault]]
name = "scan_enable_tied_low"
build = "STAGE=place BLOCK=vtx_engine openroad -no_init -exit scripts/faults/scan_enable_tied_low.tcl"
command = "make scan-shift STAGE=place SCAN_LEVELS=vtx_engine"
says = "FAIL vtx_engine scan shift"
needs = ["build/vtx_engine/place.odb"]

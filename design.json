{
  "top": "honeyeater_vtx",
  "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0396, "target_ns": 1.0396},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low"}],
  "bench": {"top": "honeyeater_vtx_tb", "files": ["tb/top/*.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=order", "+test=edges", "+test=select", "+test=errors",
                         "+test=align,first_event", "+test=full_rate", "+test=backpressure", "+test=apb",
                         "+test=reset_core", "+test=reset_apb", "+test=reset_both +verilator+rand+reset+2"],
            "timescale": "1ns/1ps"},
  "spec": "doc/specification.rst",
  "model": "model/vtx_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_64x64", "vtx_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/honeyeater_vtx/setup.tcl", "sdc": ["constraints/honeyeater_vtx_func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

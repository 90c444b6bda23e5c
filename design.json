{
  "top": "pcl",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pcl_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases", "signoff/pending"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=mix", "+test=repeat", "+test=tables", "+test=update",
                 "+test=registers", "+test=resets", "+test=sweep", "+test=handshake +verilator+rand+reset+2",
                 "+test=backpressure", "+test=random +seed=1 +sets=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcl_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pcl_func.sdc", "constraints/pcl_shift.sdc"]},
  "goal": {"figure": "bench_sustained_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

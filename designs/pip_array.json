{
  "top": "pip_array",
  "files": ["rtl/pip_pkg.sv", "rtl/pip_clock_gate.sv", "rtl/pip_response_merge.sv", "rtl/pip_sync2.sv", "rtl/pip_reset_sync.sv",
            "rtl/tile/*.sv", "rtl/array/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
             {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "tb_pip_array", "files": ["model/pip_model_pkg.sv", "tb/pip_tb_pkg.sv", "tb/tb_pip_array.sv"], "inc": [], "data": [],
            "seconds": 30, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=random",
                         "+test=config",
                         "+test=core_reset",
                         "+test=fab_reset",
                         "+test=reset_sweep",
                         "+test=ahb",
                         "+test=engine",
                         "+test=fab_write_reset",
                         "+test=short_core_reset"]},
  "spec": "doc/specification.rst",
  "model": "model/pip_model_pkg.sv",
  "macros": ["pip_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/pip_array.mk", "sdc": ["constraints/pip_array_func.sdc"]},
  "goal": {"figure": "bench_array_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "pip_tile",
  "files": ["rtl/pip_pkg.sv", "rtl/pip_clock_gate.sv", "rtl/pip_response_merge.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tb_pip_tile", "files": ["model/pip_model_pkg.sv", "tb/pip_tb_pkg.sv", "tb/tb_pip_tile.sv"], "inc": [], "data": [],
            "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=random +seed=1",
                         "+test=random +seed=2",
                         "+test=branch",
                         "+test=merge",
                         "+test=config",
                         "+test=constants",
                         "+test=reset"]},
  "spec": "doc/specification.rst",
  "model": "model/pip_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pip_tile.mk", "sdc": ["constraints/pip_tile_func.sdc"]},
  "goal": {"figure": "bench_packets_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

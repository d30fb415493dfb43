{
  "top": "masan_rpe",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cclk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "nclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "crst_n", "active": "low", "sync": false},
    {"port": "nrst_n", "active": "low", "sync": false},
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/masan_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_record_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

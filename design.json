{
  "top": "masan_rpe",
  "files": [
    "rtl/masan_assembler.sv",
    "rtl/masan_async_fifo.sv",
    "rtl/masan_axi_manager.sv",
    "rtl/masan_axi_queue.sv",
    "rtl/masan_clock_gate.sv",
    "rtl/masan_domain_link.sv",
    "rtl/masan_fifo_flush.sv",
    "rtl/masan_lane.sv",
    "rtl/masan_merge.sv",
    "rtl/masan_reg_port.sv",
    "rtl/masan_regs.sv",
    "rtl/masan_reset_sync.sv",
    "rtl/masan_scheduler.sv",
    "rtl/masan_secded_dec.sv",
    "rtl/masan_secded_enc.sv",
    "rtl/masan_sram_1p.sv",
    "rtl/masan_sram_2clk.sv",
    "rtl/masan_sync.sv",
    "rtl/masan_trace_ring.sv",
    "rtl/masan_rpe.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_64x64.sv"
  ],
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
  "bench": {
    "top": "masan_rpe_tb",
    "files": [
      "tb/masan_tb_pkg.sv",
      "tb/masan_tb_domain.sv",
      "tb/masan_tb_vector.sv",
      "tb/masan_tb_axi_mem.sv",
      "tb/masan_rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors.hex",
      "tests/cases/vector_0_words.hex",
      "tests/cases/vector_0_record.hex",
      "tests/cases/vector_0_replay.hex",
      "tests/cases/vector_1_words.hex",
      "tests/cases/vector_1_record.hex",
      "tests/cases/vector_1_replay.hex",
      "tests/cases/vector_2_words.hex",
      "tests/cases/vector_2_record.hex",
      "tests/cases/vector_2_replay.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=record",
      "+test=replay",
      "+test=workload",
      "+test=overload",
      "+test=drop",
      "+test=stalls",
      "+test=resets_record",
      "+test=resets_replay",
      "+test=start",
      "+test=ecc",
      "+test=axi_errors",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/masan_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_record_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

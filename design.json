{
  "top": "chinquapin",
  "files": [
    "rtl/chq_sync.sv",
    "rtl/chq_reset_sync.sv",
    "rtl/chq_clock_gate.sv",
    "rtl/chq_skid_buffer.sv",
    "rtl/chq_sram_256x64.sv",
    "rtl/chq_sram_32x46.sv",
    "rtl/chq_sram_64x28.sv",
    "rtl/chq_control_counter.sv",
    "rtl/chq_core_registers.sv",
    "rtl/chq_ahb_slave.sv",
    "rtl/chq_control.sv",
    "rtl/chq_input_buffer.sv",
    "rtl/chq_coefficients.sv",
    "rtl/chq_front_product_pair.sv",
    "rtl/chq_prefilter.sv",
    "rtl/chq_tap_tables.sv",
    "rtl/chq_engine_copy.sv",
    "rtl/chq_sequencer.sv",
    "rtl/chq_engine_metric.sv",
    "rtl/chq_engine.sv",
    "rtl/chq_list_ring.sv",
    "rtl/chq_list_llr.sv",
    "rtl/chq_list_unit.sv",
    "rtl/chq_idle_control.sv",
    "rtl/chinquapin.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chinquapin_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/ICGx4_ASAP7_75t_L.sv",
      "tb/models/ICGx8DC_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/chinquapin_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=ahb",
      "+test=isi",
      "+test=random",
      "+test=sensitive",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chinquapin_model.py",
  "macros": ["fakeram_256x64", "fakeram_32x46", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

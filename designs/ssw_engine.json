{
  "top": "ssw_engine",
  "files": [
    "rtl/kit/sky130/ssw_sram_512x32.sv",
    "rtl/kit/sky130/ssw_sram_256x32.sv",
    "rtl/kit/sky130/ssw_clock_gate.sv",
    "rtl/ssw_sync.sv",
    "rtl/ssw_reset_sync.sv",
    "rtl/ssw_delay_line.sv",
    "rtl/ssw_coefficients.sv",
    "rtl/ssw_adder.sv",
    "rtl/ssw_compressor.sv",
    "rtl/ssw_sync_correlator.sv",
    "rtl/ssw_dibit_correlator.sv",
    "rtl/ssw_reciprocal.sv",
    "rtl/ssw_peak.sv",
    "rtl/ssw_fit.sv",
    "rtl/ssw_sequencer.sv",
    "rtl/ssw_template_loader.sv",
    "rtl/ssw_loops.sv",
    "rtl/ssw_link.sv",
    "rtl/ssw_record_writer.sv",
    "rtl/ssw_mem_arbiter.sv",
    "rtl/ssw_registers.sv",
    "rtl/ssw_apb_slave.sv",
    "rtl/ssw_apb_bridge.sv",
    "rtl/ssw_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssw_engine_tb",
    "files": [
      "tb/ssw_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=missed",
      "+test=gain",
      "+test=acquisition",
      "+test=boundary",
      "+test=backpressure",
      "+test=contention",
      "+test=reset_traffic",
      "+test=reset_link",
      "+test=reset_sweep",
      "+test=missed +cases=tests/cases/limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssw_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130/config.mk",
    "sdc": [
      "constraints/ssw_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An ASIC-Based Artificial Neural Network Applied Real-time Speech Recognition SOPC"
    ]
  }
}

{
  "top": "ssw_engine",
  "files": [
    "build/eco1/src/rtl/kit/sky130/ssw_sram_512x32.sv",
    "build/eco1/src/rtl/kit/sky130/ssw_sram_256x32.sv",
    "build/eco1/src/rtl/kit/sky130/ssw_clock_gate.sv",
    "build/eco1/src/rtl/ssw_sync.sv",
    "build/eco1/src/rtl/ssw_reset_sync.sv",
    "build/eco1/src/rtl/ssw_delay_line.sv",
    "build/eco1/src/rtl/ssw_coefficients.sv",
    "build/eco1/src/rtl/ssw_adder.sv",
    "build/eco1/src/rtl/ssw_compressor.sv",
    "build/eco1/src/rtl/ssw_sync_correlator.sv",
    "build/eco1/src/rtl/ssw_dibit_correlator.sv",
    "build/eco1/src/rtl/ssw_reciprocal.sv",
    "build/eco1/src/rtl/ssw_peak.sv",
    "build/eco1/src/rtl/ssw_fit.sv",
    "build/eco1/src/rtl/ssw_sequencer.sv",
    "build/eco1/src/rtl/ssw_template_loader.sv",
    "build/eco1/src/rtl/ssw_loops.sv",
    "build/eco1/src/rtl/ssw_link.sv",
    "build/eco1/src/rtl/ssw_record_writer.sv",
    "build/eco1/src/rtl/ssw_mem_arbiter.sv",
    "build/eco1/src/rtl/ssw_registers.sv",
    "build/eco1/src/rtl/ssw_apb_slave.sv",
    "build/eco1/src/rtl/ssw_apb_bridge.sv",
    "build/eco1/src/rtl/ssw_engine.sv"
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
      "build/eco1/src/tb/ssw_engine_tb.sv"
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
      "+test=missed +cases=tests/cases/limits,tests/cases/known_miss,tests/cases/alignment"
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

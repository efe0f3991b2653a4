{
  "top": "carrier_recovery",
  "files": [
    "rtl/acq_control.v",
    "rtl/axi_lite_slave.v",
    "rtl/capture_buffer.v",
    "rtl/carrier_nco.v",
    "rtl/chirp_offset.v",
    "rtl/clock_gate.v",
    "rtl/derotator.v",
    "rtl/fft_engine.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/fourth_power.v",
    "rtl/frequency_detector.v",
    "rtl/handoff.v",
    "rtl/integrate_dump.v",
    "rtl/lock_detector.v",
    "rtl/loop_discriminator.v",
    "rtl/loop_filter.v",
    "rtl/rate_search.v",
    "rtl/register_file.v",
    "rtl/reset_sync.v",
    "rtl/sample_input.v",
    "rtl/sample_pipe.v",
    "rtl/search_lane.v",
    "rtl/sincos_rom.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/symbol_port.v",
    "rtl/tracking.v",
    "rtl/carrier_recovery.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_axi",
      "period_ns": 25.64,
      "target_ns": 25.64
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carrier_recovery_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/carrier_recovery_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk_long",
      "+test=residual_carrier",
      "+test=full_scale",
      "+test=rate_edge",
      "+test=acq_fail",
      "+test=residual_fail",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_access",
      "+test=refinement",
      "+test=symbol_offset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carrier_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acq_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Carrier Acquisition and Tracking for High Dynamic and Weak Satellite Signals"
    ]
  }
}

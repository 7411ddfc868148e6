{
  "top": "beacon_cru",
  "files": [
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_1r1w.sv",
    "build/eco/src/rtl/sram_1rw.sv",
    "build/eco/src/rtl/mixer_halfband1.sv",
    "build/eco/src/rtl/halfband2.sv",
    "build/eco/src/rtl/halfband3.sv",
    "build/eco/src/rtl/overlap_buffer.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/twiddle_rom.sv",
    "build/eco/src/rtl/twiddle_multiplier.sv",
    "build/eco/src/rtl/fft_stage.sv",
    "build/eco/src/rtl/fft_r22sdf.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/pilot_extractor.sv",
    "build/eco/src/rtl/config_link.sv",
    "build/eco/src/rtl/multiplier.sv",
    "build/eco/src/rtl/divider.sv",
    "build/eco/src/rtl/comb_fit.sv",
    "build/eco/src/rtl/kalman_filter.sv",
    "build/eco/src/rtl/holdover.sv",
    "build/eco/src/rtl/tracker.sv",
    "build/eco/src/rtl/output_unit.sv",
    "build/eco/src/rtl/beacon_cru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_s_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beacon_cru_tb",
    "files": [
      "build/eco/src/tb/beacon_cru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=staggered +vectors=parity/hold_384 +seed=21",
      "+test=staggered +vectors=parity/hold_451 +seed=22",
      "+test=staggered +vectors=parity/hold_511 +seed=23",
      "+test=staggered +vectors=parity/hold_640 +seed=24",
      "+test=staggered +vectors=parity/odd_first +seed=25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/beacon_cru.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "beacon_cru",
  "files": [
    "rtl/clock_divider.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w.sv",
    "rtl/sram_1rw.sv",
    "rtl/mixer_halfband1.sv",
    "rtl/halfband2.sv",
    "rtl/halfband3.sv",
    "rtl/overlap_buffer.sv",
    "rtl/delay_line.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_r22sdf.sv",
    "rtl/cordic.sv",
    "rtl/pilot_extractor.sv",
    "rtl/config_link.sv",
    "rtl/multiplier.sv",
    "rtl/divider.sv",
    "rtl/comb_fit.sv",
    "rtl/kalman_filter.sv",
    "rtl/holdover.sv",
    "rtl/tracker.sv",
    "rtl/output_unit.sv",
    "rtl/beacon_cru.sv"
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
      "tb/beacon_cru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=acquire +seed=2",
      "+test=holdover +seed=5",
      "+test=config +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=alignment +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=idle +seed=10",
      "+test=restart +seed=11",
      "+test=staggered +seed=12",
      "+test=sign +seed=13",
      "+test=register_sweep +seed=14"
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
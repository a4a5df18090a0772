{
  "top": "bise_eru",
  "files": [
    "build/release_1_2/rtl/bise_eru_pkg.sv",
    "build/release_1_2/rtl/clock_gate.sv",
    "build/release_1_2/rtl/clock_mux.sv",
    "build/release_1_2/rtl/sync_bit.sv",
    "build/release_1_2/rtl/sync_reset.sv",
    "build/release_1_2/rtl/sram_256x128.sv",
    "build/release_1_2/rtl/sram_256x64.sv",
    "build/release_1_2/rtl/sram_64x64_2clk.sv",
    "build/release_1_2/rtl/link_fifo_clear.sv",
    "build/release_1_2/rtl/link_fifo.sv",
    "build/release_1_2/rtl/phy_tx_port.sv",
    "build/release_1_2/rtl/phy_rx_port.sv",
    "build/release_1_2/rtl/csr_axi.sv",
    "build/release_1_2/rtl/pass_through.sv",
    "build/release_1_2/rtl/credit_counter.sv",
    "build/release_1_2/rtl/command_log.sv",
    "build/release_1_2/rtl/tx_framer.sv",
    "build/release_1_2/rtl/rx_checker.sv",
    "build/release_1_2/rtl/match_window.sv",
    "build/release_1_2/rtl/replay_engine.sv",
    "build/release_1_2/rtl/recovery_sequencer.sv",
    "build/release_1_2/rtl/bise_eru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy_rx_clk",
      "period_ns": 1.2796,
      "target_ns": 1.2796
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_phy_tx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_phy_rx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bise_eru_tb",
    "files": [
      "build/release_1_2/tb/bise_eru_tb_pkg.sv",
      "build/release_1_2/tb/bise_eru_model.sv",
      "build/release_1_2/tb/bise_eru_scheduler.sv",
      "build/release_1_2/tb/bise_eru_dimm.sv",
      "build/release_1_2/tb/bise_eru_axi.sv",
      "build/release_1_2/tb/bise_eru_checks.sv",
      "build/release_1_2/tb/bise_eru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=window +seed=3",
      "+test=registers +seed=4",
      "+test=persistent +seed=5",
      "+test=sequence_window +seed=6",
      "+test=long_trip +seed=7",
      "+test=replay_errors +seed=8",
      "+test=resets +seed=9",
      "+test=reset_offsets +seed=10",
      "+test=fifo_resets +seed=11",
      "+test=model_cases +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_2/tb/bise_eru_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

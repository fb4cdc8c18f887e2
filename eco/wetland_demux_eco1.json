{
  "top": "wetland_demux",
  "files": [
    "build/eco1/src/rtl/adc_input.sv",
    "build/eco1/src/rtl/adjacency_ram.sv",
    "build/eco1/src/rtl/assign_unit.sv",
    "build/eco1/src/rtl/axi_lite_slave.sv",
    "build/eco1/src/rtl/cdc_handshake.sv",
    "build/eco1/src/rtl/chan_dft8.sv",
    "build/eco1/src/rtl/chan_polyphase.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/coef_bank.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/fft_banks.sv",
    "build/eco1/src/rtl/fft_engine.sv",
    "build/eco1/src/rtl/fft_radix4.sv",
    "build/eco1/src/rtl/peak_detect.sv",
    "build/eco1/src/rtl/peak_table.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_1p_256x32.sv",
    "build/eco1/src/rtl/sram_2p_256x32.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/target_fifo.sv",
    "build/eco1/src/rtl/twiddle_rom.sv",
    "build/eco1/src/rtl/wetland_demux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wetland_demux_tb",
    "files": [
      "build/eco1/src/tb/axi_lite_master.sv",
      "build/eco1/src/tb/wetland_demux_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adjacency_bins",
      "+test=chain",
      "+test=strobes",
      "+test=last_word",
      "+test=fifo_full",
      "+test=moved_source",
      "+test=threshold_change",
      "+test=adjacency_change",
      "+test=registers",
      "+test=resets +part=1",
      "+test=resets +part=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/wetland_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wetland_demux_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

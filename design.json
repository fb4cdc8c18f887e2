{
  "top": "wetland_demux",
  "files": [
    "rtl/adc_input.sv",
    "rtl/adjacency_ram.sv",
    "rtl/assign_unit.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/chan_dft8.sv",
    "rtl/chan_polyphase.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/csr.sv",
    "rtl/fft_banks.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_radix4.sv",
    "rtl/id_value.sv",
    "rtl/peak_detect.sv",
    "rtl/peak_table.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/target_fifo.sv",
    "rtl/twiddle_rom.sv",
    "rtl/wetland_demux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "tb/axi_lite_master.sv",
      "tb/wetland_demux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/wetland_model.py",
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

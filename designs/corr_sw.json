{
  "top": "corr_sw",
  "files": [
    "rtl/velour_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/iso_and.sv",
    "rtl/common/iso_or.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/corr_sw/batch_buffer.sv",
    "rtl/corr_sw/ca_gen.sv",
    "rtl/corr_sw/carrier_wipe.sv",
    "rtl/corr_sw/code_store.sv",
    "rtl/corr_sw/coherent_store.sv",
    "rtl/corr_sw/corr_sequencer.sv",
    "rtl/corr_sw/corr_sw.sv",
    "rtl/corr_sw/delay_line.sv",
    "rtl/corr_sw/dump_power.sv",
    "rtl/corr_sw/lane.sv",
    "rtl/corr_sw/lane_array.sv",
    "rtl/corr_sw/replica_gen.sv",
    "rtl/corr_sw/replica_window.sv",
    "rtl/corr_sw/sample_fifo.sv",
    "rtl/corr_sw/sample_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "sample_clk",
      "period_ns": 81.459,
      "target_ns": 81.459
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "velour_corr_tb",
    "files": [
      "rtl/common/sram_1p_512x32.sv",
      "rtl/top/apb_regfile.sv",
      "rtl/top/config_port.sv",
      "rtl/top/cs_bridge.sv",
      "rtl/top/epoch_timebase.sv",
      "rtl/top/incoherent_sum.sv",
      "rtl/top/isolation.sv",
      "rtl/top/port_buffer.sv",
      "rtl/top/power_sequencer.sv",
      "rtl/top/run_control.sv",
      "rtl/top/status_snapshot.sv",
      "rtl/top/steering.sv",
      "rtl/top/stream_out.sv",
      "rtl/top/velour_corr.sv",
      "model/velour_model_pkg.sv",
      "tb/velour_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/stream_sink.sv",
      "tb/power_regulator.sv",
      "tb/velour_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_sw",
    "plusargs": [
      "+test=workload",
      "+test=steering",
      "+test=resets",
      "+test=power",
      "+test=stops",
      "+test=saturation",
      "+test=apb",
      "+test=stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/velour_model_pkg.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist"
    },
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist"
    },
    {
      "name": "RM_IHPSG13_1P_512x64_c2_bm_bist"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_sw.tcl",
    "sdc": [
      "constraints/corr_sw_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

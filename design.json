{
  "top": "mud_top",
  "files": [
    "rtl/common/mud_clock_gate.sv",
    "rtl/common/mud_march.sv",
    "rtl/common/mud_mbist_compare.sv",
    "rtl/common/mud_reset_sync.sv",
    "rtl/common/mud_rf_64x64.sv",
    "rtl/common/mud_sram_256x128.sv",
    "rtl/common/mud_sram_256x64.sv",
    "rtl/common/mud_sram_64x256.sv",
    "rtl/common/mud_sync2.sv",
    "rtl/cluster/mud_chn_writer.sv",
    "rtl/cluster/mud_cluster.sv",
    "rtl/cluster/mud_cluster_mbist.sv",
    "rtl/cluster/mud_frame_seq.sv",
    "rtl/cluster/mud_inv_cmul.sv",
    "rtl/cluster/mud_inv_divider.sv",
    "rtl/cluster/mud_inv_engine.sv",
    "rtl/cluster/mud_inv_gram.sv",
    "rtl/cluster/mud_inv_multiplier.sv",
    "rtl/cluster/mud_lane.sv",
    "rtl/cluster/mud_lane_array.sv",
    "rtl/cluster/mud_round_shift.sv",
    "rtl/cluster/mud_slot_params.sv",
    "rtl/cluster/mud_slot_queue.sv",
    "rtl/cluster/mud_smp_buffer.sv",
    "rtl/cluster/mud_vector_unit.sv",
    "rtl/top/mud_antenna_dist.sv",
    "rtl/top/mud_apb_bridge.sv",
    "rtl/top/mud_apb_regs.sv",
    "rtl/top/mud_beat_fifo.sv",
    "rtl/top/mud_fusion.sv",
    "rtl/top/mud_gain_divider.sv",
    "rtl/top/mud_gain_unit.sv",
    "rtl/top/mud_issue_ctrl.sv",
    "rtl/top/mud_out_buffer.sv",
    "rtl/top/mud_slot_list.sv",
    "rtl/top/mud_tap.sv",
    "rtl/top/mud_tap_status.sv",
    "rtl/top/mud_top.sv",
    "rtl/top/mud_top_mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_tb",
    "files": [
      "tb/macros/mud_macro_fault_pkg.sv",
      "tb/mud_tb.sv",
      "tb/mud_tb_apb_master.sv",
      "tb/mud_tb_stream_sink.sv",
      "tb/mud_tb_stream_source.sv",
      "tb/mud_tb_tap_driver.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal +case=basic,scales,edges,zero_rho,columns +verilator+quiet",
      "+test=normal +case=rho_change +verilator+quiet",
      "+test=stalls +case=slots +seed=1 +verilator+quiet",
      "+test=stalls +case=rho_change +seed=2 +verilator+quiet",
      "+test=holds +case=slots,ahead +verilator+quiet",
      "+test=radio +case=full41 +repeat=2 +verilator+quiet",
      "+test=resets +case=slots +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+test=errors +case=basic +verilator+quiet",
      "+test=mbist +case=slots +verilator+quiet",
      "+test=workload +case=full41 +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "mud_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mud_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

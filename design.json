{
  "top": "tru_top",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_bank.sv",
    "rtl/tru_bank_find_first.sv",
    "rtl/tru_bank_lines.sv",
    "rtl/tru_bank_offer.sv",
    "rtl/tru_bank_release.sv",
    "rtl/tru_bank_requesters.sv",
    "rtl/tru_bank_snoop.sv",
    "rtl/tru_bank_tags.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_config.sv",
    "rtl/tru_fab_credit.sv",
    "rtl/tru_link_state.sv",
    "rtl/tru_notice_route.sv",
    "rtl/tru_receive.sv",
    "rtl/tru_release_scheduler.sv",
    "rtl/tru_release_stage.sv",
    "rtl/tru_reset_sync.sv",
    "rtl/tru_rf_128x64.sv",
    "rtl/tru_rf_64x64.sv",
    "rtl/tru_snoop.sv",
    "rtl/tru_sram_64x256.sv",
    "rtl/tru_sram_64x28.sv",
    "rtl/tru_sync.sv",
    "rtl/tru_top.sv",
    "rtl/tru_tx.sv",
    "rtl/tru_tx_fabric_credits.sv",
    "rtl/tru_tx_find_first.sv",
    "rtl/tru_tx_head_buffer.sv",
    "rtl/tru_tx_link_credits.sv",
    "rtl/tru_tx_output_fifo.sv",
    "rtl/tru_tx_packer.sv",
    "rtl/tru_tx_request_queue.sv",
    "rtl/tru_tx_response_queue.sv",
    "rtl/tru_tx_tag_map.sv",
    "rtl/tru_tx_writeback_cam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_tb_remote.sv",
      "tb/tru_tb_mesh.sv",
      "tb/tru_tb_axi.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=snoops +seed=3",
      "+test=writebacks +seed=4",
      "+test=banks +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=link_drop +seed=8",
      "+test=errors +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "tru_tx",
    "tru_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tru_top/config.mk",
    "sdc": [
      "flow/tru_top/tru_top.sdc"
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
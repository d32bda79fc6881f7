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
      "tb/tru_tb_cases.sv",
      "tb/tru_tb_axi.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic_traffic.stim.hex",
      "tests/cases/basic_traffic.link.hex",
      "tests/cases/basic_traffic.after.hex",
      "tests/cases/basic_traffic.rdata.hex",
      "tests/cases/basic_traffic.fabout.hex",
      "tests/cases/basic_traffic.follow.hex",
      "tests/cases/basic_traffic.final.hex",
      "tests/cases/ordered_release.stim.hex",
      "tests/cases/ordered_release.link.hex",
      "tests/cases/ordered_release.after.hex",
      "tests/cases/ordered_release.rdata.hex",
      "tests/cases/ordered_release.fabout.hex",
      "tests/cases/ordered_release.follow.hex",
      "tests/cases/ordered_release.final.hex",
      "tests/cases/writeback_order.stim.hex",
      "tests/cases/writeback_order.link.hex",
      "tests/cases/writeback_order.after.hex",
      "tests/cases/writeback_order.rdata.hex",
      "tests/cases/writeback_order.fabout.hex",
      "tests/cases/writeback_order.follow.hex",
      "tests/cases/writeback_order.final.hex",
      "tests/cases/snoop_hold.stim.hex",
      "tests/cases/snoop_hold.link.hex",
      "tests/cases/snoop_hold.after.hex",
      "tests/cases/snoop_hold.rdata.hex",
      "tests/cases/snoop_hold.fabout.hex",
      "tests/cases/snoop_hold.follow.hex",
      "tests/cases/snoop_hold.final.hex",
      "tests/cases/drops_and_errors.stim.hex",
      "tests/cases/drops_and_errors.link.hex",
      "tests/cases/drops_and_errors.after.hex",
      "tests/cases/drops_and_errors.rdata.hex",
      "tests/cases/drops_and_errors.fabout.hex",
      "tests/cases/drops_and_errors.follow.hex",
      "tests/cases/drops_and_errors.final.hex",
      "tests/cases/one_bank_tags.stim.hex",
      "tests/cases/one_bank_tags.link.hex",
      "tests/cases/one_bank_tags.after.hex",
      "tests/cases/one_bank_tags.rdata.hex",
      "tests/cases/one_bank_tags.fabout.hex",
      "tests/cases/one_bank_tags.follow.hex",
      "tests/cases/one_bank_tags.final.hex",
      "tests/cases/link_drop.stim.hex",
      "tests/cases/link_drop.link.hex",
      "tests/cases/link_drop.after.hex",
      "tests/cases/link_drop.rdata.hex",
      "tests/cases/link_drop.fabout.hex",
      "tests/cases/link_drop.follow.hex",
      "tests/cases/link_drop.final.hex",
      "tests/cases/resets.stim.hex",
      "tests/cases/resets.link.hex",
      "tests/cases/resets.after.hex",
      "tests/cases/resets.rdata.hex",
      "tests/cases/resets.fabout.hex",
      "tests/cases/resets.follow.hex",
      "tests/cases/resets.final.hex",
      "tests/cases/stalls.stim.hex",
      "tests/cases/stalls.link.hex",
      "tests/cases/stalls.after.hex",
      "tests/cases/stalls.rdata.hex",
      "tests/cases/stalls.fabout.hex",
      "tests/cases/stalls.follow.hex",
      "tests/cases/stalls.final.hex"
    ],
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
      "+test=errors +seed=9",
      "+test=cases",
      "+test=fairness +seed=10",
      "+test=late_arrivals +seed=11"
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
{
  "top": "keatite_vcat",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/output_delay.v",
    "rtl/sram_2048x64.v",
    "rtl/sram_256x32.v",
    "rtl/reset_ctrl.v",
    "rtl/line_fifo.v",
    "rtl/line_rx.v",
    "rtl/h4_decoder.v",
    "rtl/member_tracker.v",
    "rtl/corner_turn.v",
    "rtl/deskew_writer.v",
    "rtl/deskew_bank.v",
    "rtl/group_sequencer.v",
    "rtl/reassembly_buffer.v",
    "rtl/deinterleave_xbar.v",
    "rtl/output_stage.v",
    "rtl/spi_slave.v",
    "rtl/host_regs.v",
    "rtl/vcat_core.v",
    "rtl/keatite_vcat.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "LCLK",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "SCK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RSTN",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "keatite_vcat_tb",
    "files": [
      "tb/keatite_vcat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups16",
      "+test=mixed",
      "+test=resets",
      "+test=spi",
      "+test=overrun",
      "+test=join",
      "+test=cut",
      "+test=cut_lspe",
      "+test=cut_block",
      "+test=apart4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vcat_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "output_word_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

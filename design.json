{
  "top": "wus_top",
  "files": [
    "rtl/wus_pkg.sv",
    "rtl/lib/wus_sync.sv",
    "rtl/lib/wus_reset_sync.sv",
    "rtl/lib/wus_clock_gate.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/gold_sequence.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_rx.sv",
    "rtl/re_buffer.sv",
    "rtl/estimator_cosine_table.sv",
    "rtl/estimator_rotator.sv",
    "rtl/estimator_dmrs.sv",
    "rtl/estimator_fir.sv",
    "rtl/estimator_frequency.sv",
    "rtl/estimator_sequencer.sv",
    "rtl/pilot_estimator.sv",
    "rtl/demodulator_combiner.sv",
    "rtl/demodulator_packer.sv",
    "rtl/demodulator.sv",
    "rtl/rate_pattern.sv",
    "rtl/rate_rb_list.sv",
    "rtl/rate_scheduler.sv",
    "rtl/rate_combine.sv",
    "rtl/rate_channel.sv",
    "rtl/rate_recovery.sv",
    "rtl/decoder_rank_rom.sv",
    "rtl/decoder_crc_rom.sv",
    "rtl/decoder_frozen_mask.sv",
    "rtl/decoder_crc_feed.sv",
    "rtl/decoder_pe_array.sv",
    "rtl/decoder_selector.sv",
    "rtl/polar_decoder.sv",
    "rtl/field_extract.sv",
    "rtl/occasion_control.sv",
    "rtl/apb_arm_check.sv",
    "rtl/apb_regs.sv",
    "rtl/wus_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wus_tb",
    "files": [
      "tb/wus_tb_pkg.sv",
      "tb/wus_apb_master.sv",
      "tb/wus_lane_source.sv",
      "tb/wus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers,reset_apb,reset_core,arm_check,arm_refusal",
      "+test=al_plain",
      "+test=al_interleaved",
      "+test=al_interleaved_payloads,worst_case,arm_smallest",
      "+test=positions",
      "+test=workload",
      "+test=reset_lanes",
      "+test=reset_sweep_arm",
      "+test=reset_sweep_result",
      "+test=reset_fifo",
      "+test=reset_fifo_gap,lane_clock,arm_edges",
      "+test=lane_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

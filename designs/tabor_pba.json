{
  "top": "tabor_pba",
  "files": [
    "rtl/pba_config.sv",
    "rtl/accumulator_merge.sv",
    "rtl/apb_registers.sv",
    "rtl/beat_fifo.sv",
    "rtl/bf16_round.sv",
    "rtl/bias_projector.sv",
    "rtl/bus_stage.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dot_engine.sv",
    "rtl/egress.sv",
    "rtl/exp_unit.sv",
    "rtl/fixed_to_fp32.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_greater.sv",
    "rtl/fp8_product_tree.sv",
    "rtl/fp8_to_fp32.sv",
    "rtl/fp_mul.sv",
    "rtl/job_control.sv",
    "rtl/leading_zero_count.sv",
    "rtl/output_stage.sv",
    "rtl/pba_partition.sv",
    "rtl/projection_head.sv",
    "rtl/pv_bank.sv",
    "rtl/recip_unit.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/return_stage.sv",
    "rtl/score_unit.sv",
    "rtl/sigmoid_rom.sv",
    "rtl/softmax_update.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/synchronizer.sv",
    "rtl/tabor_pba.sv",
    "rtl/tile_sequencer.sv",
    "rtl/token_ingress.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tabor_pba_tb",
    "files": [
      "tb/tabor_pba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=registers",
      "+test=abort +seed=1",
      "+test=nan_then_clean",
      "+test=edges",
      "+test=commit_reset",
      "+test=status_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pba_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "pba_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tabor_pba.tcl",
    "sdc": [
      "constraints/tabor_pba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

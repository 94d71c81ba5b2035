{
  "top": "dft_precoder",
  "files": [
    "rtl/addr_gen.sv",
    "rtl/bank_xbar.sv",
    "rtl/clock_gate.sv",
    "rtl/group_assembly.sv",
    "rtl/group_counter.sv",
    "rtl/group_serializer.sv",
    "rtl/in_stage.sv",
    "rtl/out_stage.sv",
    "rtl/plan_rom.sv",
    "rtl/rb_table.sv",
    "rtl/read_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_slave.sv",
    "rtl/sram_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_lane.sv",
    "rtl/twiddle_rot.sv",
    "rtl/twiddle_table.sv",
    "rtl/wino_array.sv",
    "rtl/wino_column.sv",
    "rtl/wino_dft8.sv",
    "rtl/wino_rotate.sv",
    "rtl/wino_row.sv",
    "rtl/wino_scale.sv",
    "rtl/word_add.sv",
    "rtl/write_sequencer.sv",
    "rtl/dft_precoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dft_precoder_tb",
    "files": [
      "tb/dft_precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths +group=0",
      "+test=lengths +group=1",
      "+test=lengths +group=2",
      "+test=lengths +group=3",
      "+test=interleave",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=special",
      "+test=power_up"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/precoder.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 4164
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "herderite_pic",
  "files": [
    "build/eco/rtl/common/pic_clock_gate.sv",
    "build/eco/rtl/common/pic_sram_256x128.sv",
    "build/eco/rtl/common/pic_sram_256x64.sv",
    "build/eco/rtl/partition/pic_code_register.sv",
    "build/eco/rtl/partition/pic_config.sv",
    "build/eco/rtl/partition/pic_lane.sv",
    "build/eco/rtl/partition/pic_output.sv",
    "build/eco/rtl/partition/pic_partition.sv",
    "build/eco/rtl/partition/pic_port_registers.sv",
    "build/eco/rtl/partition/pic_regen_sum.sv",
    "build/eco/rtl/partition/pic_reset.sv",
    "build/eco/rtl/partition/pic_residual.sv",
    "build/eco/rtl/partition/pic_sample_writer.sv",
    "build/eco/rtl/partition/pic_sequencer.sv",
    "build/eco/rtl/partition/pic_soft_symbol_store.sv",
    "build/eco/rtl/partition/pic_table_port.sv",
    "build/eco/rtl/top/herderite_pic.sv",
    "build/eco/rtl/top/pic_booth_encoder.sv",
    "build/eco/rtl/top/pic_booth_multiplier.sv",
    "build/eco/rtl/top/pic_carry_save_tree.sv",
    "build/eco/rtl/top/pic_coef_decoder.sv",
    "build/eco/rtl/top/pic_llr_memory.sv",
    "build/eco/rtl/top/pic_llr_writer.sv",
    "build/eco/rtl/top/pic_output_queue.sv",
    "build/eco/rtl/top/pic_partition_port.sv",
    "build/eco/rtl/top/pic_position_state.sv",
    "build/eco/rtl/top/pic_reduction.sv",
    "build/eco/rtl/top/pic_run_sequencer.sv",
    "build/eco/rtl/top/pic_sample_distributor.sv",
    "build/eco/rtl/top/pic_soft_mapper.sv",
    "build/eco/rtl/top/pic_soft_store.sv",
    "build/eco/rtl/top/pic_stream_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.814,
      "target_ns": 0.814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "herderite_pic_tb",
    "files": [
      "build/eco/tb/herderite_pic_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASE_ROOT": "\"build/eco/tests/cases\""
    },
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +stall=1 +seed=1",
      "+test=conflicts",
      "+test=partial",
      "+test=factor",
      "+test=recovery",
      "+test=overlap +stall=1 +seed=3",
      "+test=factor +stall=1 +seed=4",
      "+test=factor_sweep",
      "+test=factor_sweep +stall=1 +seed=5",
      "+test=factor_reset",
      "+test=factor_reset +stall=1 +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pic_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/herderite_pic.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": 3072
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Selective Interference Cancellation and Frame Synchronization for Packet Radio Communications",
      "Design and Implementation of MC-CDMA Systems for Future Wireless Networks",
      "Implementation of a SIC Based MC-CDMA Base Station Receiver"
    ]
  }
}

{
  "top": "tse_top",
  "files": [
    "rtl/common/tse_clock_gate.sv",
    "rtl/common/tse_synchronizer.sv",
    "rtl/common/tse_reset_synchronizer.sv",
    "rtl/engine/tse_engine_reset.sv",
    "rtl/engine/tse_engine_config.sv",
    "rtl/engine/tse_comparator.sv",
    "rtl/engine/tse_sequencer.sv",
    "rtl/engine/tse_hit_queue.sv",
    "rtl/engine/tse_engine.sv",
    "rtl/top/tse_sram_512x32.sv",
    "rtl/top/tse_sram_256x32.sv",
    "rtl/top/tse_reset_tree.sv",
    "rtl/top/tse_register_block.sv",
    "rtl/top/tse_bist.sv",
    "rtl/top/tse_trace_writer.sv",
    "rtl/top/tse_bank_control.sv",
    "rtl/top/tse_crossbar.sv",
    "rtl/top/tse_dispatcher.sv",
    "rtl/top/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/tse_reference_model.sv",
      "tb/tse_host_driver.sv",
      "tb/tse_link_driver.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replays",
      "+test=hit_bursts",
      "+test=full_banks",
      "+test=start_resume",
      "+test=registers",
      "+test=resets_clk",
      "+test=resets_host",
      "+test=resets_both",
      "+test=bist",
      "+test=bist +sram_fault=256:200:17:0",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tse_reference_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "tse_engine"],
  "platform": "sky130hd",
  "flow": {"config": "flow/tse_top/setup.tcl", "sdc": ["constraints/tse_top.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

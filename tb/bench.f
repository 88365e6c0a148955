// ----------------------------------------------------------------------
// bench.f      Simulator file list of the top-level testbench
// ----------------------------------------------------------------------

// Kit cell models, for the clock gate cell
+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// Macro models
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv

// Design
rtl/common/tse_clock_gate.sv
rtl/common/tse_synchronizer.sv
rtl/common/tse_reset_synchronizer.sv
rtl/engine/tse_comparator.sv
rtl/engine/tse_sequencer.sv
rtl/engine/tse_hit_queue.sv
rtl/engine/tse_engine_config.sv
rtl/engine/tse_engine_reset.sv
rtl/engine/tse_engine.sv
rtl/top/tse_sram_512x32.sv
rtl/top/tse_sram_256x32.sv
rtl/top/tse_reset_tree.sv
rtl/top/tse_register_block.sv
rtl/top/tse_bist.sv
rtl/top/tse_trace_writer.sv
rtl/top/tse_bank_control.sv
rtl/top/tse_crossbar.sv
rtl/top/tse_dispatcher.sv
rtl/top/tse_top.sv

// Testbench
tb/tse_reference_model.sv
tb/tse_link_driver.sv
tb/tse_host_driver.sv
tb/tse_top_tb.sv

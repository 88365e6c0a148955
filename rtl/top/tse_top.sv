// ----------------------------------------------------------------------
// tse_top.sv      Wapiti-TSE trigger search engine top level
// ----------------------------------------------------------------------

module tse_top (
  input  logic         clk,
  input  logic         host_clk,
  input  logic         rst_n,
  input  logic         host_rst_n,

  input  logic         trace_valid,
  output logic         trace_ready,
  input  logic [127:0] trace_data,
  output logic         trace_request_valid,
  input  logic         trace_request_ready,
  output logic [29:0]  trace_request_beat,
  output logic [29:0]  trace_request_count,
  output logic         trace_cancel_valid,
  input  logic         trace_cancel_ready,

  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_acknowledge,
  output logic [31:0]  reg_read_data,
  output logic         reg_interrupt,

  input  logic         test_mode,
  input  logic         test_scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  test_scan_out,
  input  logic         test_bist_mode,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // The host side of the register port synchronizes its own reset inside
  // the register block. That block also samples clk_rst_n as data on
  // host_clk, to clear the host side of the handshake.
  /* verilator lint_off SYNCASYNCNET */
  logic       clk_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] engine_rst_n;

  tse_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (clk_rst_n)
  );

  tse_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_n_pin    (rst_n),
    .clk_rst_n    (clk_rst_n),
    .test_mode    (test_mode),
    .engine_rst_n (engine_rst_n)
  );

  // ----------------------------------------------------------------------
  // Register block
  // ----------------------------------------------------------------------

  logic        search_start;
  logic [23:0] search_start_segment;
  logic [23:0] search_segment_count;
  logic [31:0] search_start_state;
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_data;
  logic        engine_clock_enable;
  logic [1:0]  index_release;
  logic        memory_read_valid;
  logic [1:0]  memory_read_select;
  logic [8:0]  memory_read_address;
  logic        memory_read_done;
  logic [31:0] memory_read_data;
  logic        search_running;
  logic        search_done;
  logic [1:0]  bank_full;
  logic        filling_bank;
  logic [9:0]  bank0_count;
  logic [9:0]  bank1_count;
  logic [31:0] hit_count;
  logic [31:0] segment_done_count;
  logic [31:0] replay_count;
  logic [1:0]  event_bank_full;
  logic        event_done;
  logic        event_hit;
  logic        event_replay;

  tse_register_block u_register_block (
    .host_clk             (host_clk),
    .host_rst_n           (host_rst_n),
    .clk                  (clk),
    .test_mode            (test_mode),
    .test_scan_enable     (test_scan_enable),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .reg_interrupt        (reg_interrupt),
    .clk_rst_n            (clk_rst_n),
    .search_start         (search_start),
    .search_start_segment (search_start_segment),
    .search_segment_count (search_segment_count),
    .search_start_state   (search_start_state),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_data          (config_data),
    .engine_clock_enable  (engine_clock_enable),
    .index_release        (index_release),
    .memory_read_valid    (memory_read_valid),
    .memory_read_select   (memory_read_select),
    .memory_read_address  (memory_read_address),
    .memory_read_done     (memory_read_done),
    .memory_read_data     (memory_read_data),
    .search_running       (search_running),
    .search_done          (search_done),
    .bank_full            (bank_full),
    .filling_bank         (filling_bank),
    .bank0_count          (bank0_count),
    .bank1_count          (bank1_count),
    .hit_count            (hit_count),
    .segment_done_count   (segment_done_count),
    .replay_count         (replay_count),
    .event_bank_full      (event_bank_full),
    .event_done           (event_done),
    .event_hit            (event_hit),
    .event_replay         (event_replay),
    .bist_mode            (test_bist_mode)
  );

  // ----------------------------------------------------------------------
  // Trace writer
  // ----------------------------------------------------------------------

  logic             bank_write_enable;
  logic [8:0]       bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [7:0]       half_written;
  logic [7:0][31:0] boundary_sample;
  logic [7:0]       boundary_valid;
  logic [7:0]       half_release;
  logic             allocate_valid;
  logic [2:0]       allocate_half;

  tse_trace_writer u_trace_writer (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_scan_enable     (test_scan_enable),
    .search_start         (search_start),
    .search_start_segment (search_start_segment),
    .search_segment_count (search_segment_count),
    .trace_valid          (trace_valid),
    .trace_ready          (trace_ready),
    .trace_data           (trace_data),
    .trace_request_valid  (trace_request_valid),
    .trace_request_ready  (trace_request_ready),
    .trace_request_beat   (trace_request_beat),
    .trace_request_count  (trace_request_count),
    .trace_cancel_valid   (trace_cancel_valid),
    .trace_cancel_ready   (trace_cancel_ready),
    .bank_write_enable    (bank_write_enable),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .half_written         (half_written),
    .boundary_sample      (boundary_sample),
    .boundary_valid       (boundary_valid),
    .half_release         (half_release),
    .allocate_valid       (allocate_valid),
    .allocate_half        (allocate_half)
  );

  // ----------------------------------------------------------------------
  // Bank control and crossbar
  // ----------------------------------------------------------------------

  logic             head_valid;
  logic [2:0]       head_half;
  logic [31:0]      head_start_state;
  logic             head_start_idle;
  logic [3:0]       final_tag;
  logic [3:0]       engine_pause;
  logic [3:0]       engine_busy;
  logic [3:0]       segment_start;
  logic [3:0][31:0] segment_start_state;
  logic [3:0][31:0] segment_preceding;
  logic [3:0]       segment_preceding_valid;
  logic [3:0]       segment_replay;
  logic [3:0]       segment_pass_tag;
  logic [3:0]       bank_read_enable;
  logic [3:0][8:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic [1:0]       phase;
  logic [3:0]       read_valid;
  logic [3:0]       read_first;
  logic [3:0]       sample_valid;
  logic [3:0][31:0] sample_data;
  logic [3:0]       sample_first;

  tse_bank_control u_bank_control (
    .clk                     (clk),
    .rst_n                   (clk_rst_n),
    .test_scan_enable        (test_scan_enable),
    .search_start            (search_start),
    .half_written            (half_written),
    .boundary_sample         (boundary_sample),
    .boundary_valid          (boundary_valid),
    .half_release            (half_release),
    .head_valid              (head_valid),
    .head_half               (head_half),
    .head_start_state        (head_start_state),
    .head_start_idle         (head_start_idle),
    .final_tag               (final_tag),
    .engine_pause            (engine_pause),
    .segment_start           (segment_start),
    .segment_start_state     (segment_start_state),
    .segment_preceding       (segment_preceding),
    .segment_preceding_valid (segment_preceding_valid),
    .segment_replay          (segment_replay),
    .segment_pass_tag        (segment_pass_tag),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .phase                   (phase),
    .read_valid              (read_valid),
    .read_first              (read_first)
  );

  tse_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_scan_enable (test_scan_enable),
    .phase            (phase),
    .bank_read_data   (bank_read_data),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_first     (sample_first)
  );

  // ----------------------------------------------------------------------
  // Dispatcher
  // ----------------------------------------------------------------------

  logic [3:0]       hit_valid;
  logic [3:0][33:0] hit_data;
  logic [3:0]       hit_ready;
  logic [1:0]       index_write_enable;
  logic [8:0]       index_write_address;
  logic [31:0]      index_write_data;
  logic [1:0]       index_read_enable;
  logic [8:0]       index_read_address;
  logic [1:0][31:0] index_read_data;
  logic             table_write_enable;
  logic [7:0]       table_write_address;
  logic [31:0]      table_write_data;
  logic             table_read_enable;
  logic [7:0]       table_read_address;
  logic [31:0]      table_read_data;

  tse_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_scan_enable     (test_scan_enable),
    .search_start         (search_start),
    .search_start_segment (search_start_segment),
    .search_segment_count (search_segment_count),
    .search_start_state   (search_start_state),
    .search_running       (search_running),
    .search_done          (search_done),
    .bank_full            (bank_full),
    .filling_bank         (filling_bank),
    .bank0_count          (bank0_count),
    .bank1_count          (bank1_count),
    .hit_count            (hit_count),
    .segment_done_count   (segment_done_count),
    .replay_count         (replay_count),
    .event_bank_full      (event_bank_full),
    .event_done           (event_done),
    .event_hit            (event_hit),
    .event_replay         (event_replay),
    .index_release        (index_release),
    .memory_read_valid    (memory_read_valid),
    .memory_read_select   (memory_read_select),
    .memory_read_address  (memory_read_address),
    .memory_read_done     (memory_read_done),
    .memory_read_data     (memory_read_data),
    .allocate_valid       (allocate_valid),
    .allocate_half        (allocate_half),
    .head_valid           (head_valid),
    .head_half            (head_half),
    .head_start_state     (head_start_state),
    .head_start_idle      (head_start_idle),
    .final_tag            (final_tag),
    .hit_valid            (hit_valid),
    .hit_data             (hit_data),
    .hit_ready            (hit_ready),
    .engine_busy          (engine_busy),
    .index_write_enable   (index_write_enable),
    .index_write_address  (index_write_address),
    .index_write_data     (index_write_data),
    .index_read_enable    (index_read_enable),
    .index_read_address   (index_read_address),
    .index_read_data      (index_read_data),
    .table_write_enable   (table_write_enable),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .table_read_enable    (table_read_enable),
    .table_read_address   (table_read_address),
    .table_read_data      (table_read_data)
  );

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------

  // Macros 0 to 3 are the segment banks, 4 and 5 the index banks and 6 the
  // checkpoint table.
  logic [6:0]       bist_write_enable;
  logic [8:0]       bist_write_address;
  logic [31:0]      bist_write_data;
  logic [6:0]       bist_read_enable;
  logic [8:0]       bist_read_address;
  logic [6:0][31:0] macro_read_data;

  tse_bist u_bist (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .read_data          (macro_read_data),
    .bist_done          (test_bist_done),
    .bist_fail          (test_bist_fail)
  );

  assign macro_read_data = {table_read_data, index_read_data, bank_read_data};

  // ----------------------------------------------------------------------
  // Segment banks
  // ----------------------------------------------------------------------

  // A macro's clock runs only at the edges that latch one of its accesses,
  // so its gate follows the enable registers.
  logic [3:0] bank_clock_enable;

  assign bank_clock_enable = {4{bank_write_enable}} | bank_read_enable;

  tse_sram_512x32 u_segment_bank0 (
    .clk                (clk),
    .clock_enable       (bank_clock_enable[0]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (bank_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data[0]),
    .read_enable        (bank_read_enable[0]),
    .read_address       (bank_read_address[0]),
    .bist_write_enable  (bist_write_enable[0]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[0]),
    .bist_read_address  (bist_read_address),
    .read_data          (bank_read_data[0])
  );

  tse_sram_512x32 u_segment_bank1 (
    .clk                (clk),
    .clock_enable       (bank_clock_enable[1]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (bank_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data[1]),
    .read_enable        (bank_read_enable[1]),
    .read_address       (bank_read_address[1]),
    .bist_write_enable  (bist_write_enable[1]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[1]),
    .bist_read_address  (bist_read_address),
    .read_data          (bank_read_data[1])
  );

  tse_sram_512x32 u_segment_bank2 (
    .clk                (clk),
    .clock_enable       (bank_clock_enable[2]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (bank_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data[2]),
    .read_enable        (bank_read_enable[2]),
    .read_address       (bank_read_address[2]),
    .bist_write_enable  (bist_write_enable[2]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[2]),
    .bist_read_address  (bist_read_address),
    .read_data          (bank_read_data[2])
  );

  tse_sram_512x32 u_segment_bank3 (
    .clk                (clk),
    .clock_enable       (bank_clock_enable[3]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (bank_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data[3]),
    .read_enable        (bank_read_enable[3]),
    .read_address       (bank_read_address[3]),
    .bist_write_enable  (bist_write_enable[3]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[3]),
    .bist_read_address  (bist_read_address),
    .read_data          (bank_read_data[3])
  );

  // ----------------------------------------------------------------------
  // Index banks and checkpoint table
  // ----------------------------------------------------------------------

  logic [1:0] index_clock_enable;
  logic       table_clock_enable;

  assign index_clock_enable = index_write_enable | index_read_enable;
  assign table_clock_enable = table_write_enable | table_read_enable;

  tse_sram_512x32 u_index_bank0 (
    .clk                (clk),
    .clock_enable       (index_clock_enable[0]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (index_write_enable[0]),
    .write_address      (index_write_address),
    .write_data         (index_write_data),
    .read_enable        (index_read_enable[0]),
    .read_address       (index_read_address),
    .bist_write_enable  (bist_write_enable[4]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[4]),
    .bist_read_address  (bist_read_address),
    .read_data          (index_read_data[0])
  );

  tse_sram_512x32 u_index_bank1 (
    .clk                (clk),
    .clock_enable       (index_clock_enable[1]),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (index_write_enable[1]),
    .write_address      (index_write_address),
    .write_data         (index_write_data),
    .read_enable        (index_read_enable[1]),
    .read_address       (index_read_address),
    .bist_write_enable  (bist_write_enable[5]),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[5]),
    .bist_read_address  (bist_read_address),
    .read_data          (index_read_data[1])
  );

  tse_sram_256x32 u_checkpoint_table (
    .clk                (clk),
    .clock_enable       (table_clock_enable),
    .test_scan_enable   (test_scan_enable),
    .bist_mode          (test_bist_mode),
    .write_enable       (table_write_enable),
    .write_address      (table_write_address),
    .write_data         (table_write_data),
    .read_enable        (table_read_enable),
    .read_address       (table_read_address),
    .bist_write_enable  (bist_write_enable[6]),
    .bist_write_address (bist_write_address[7:0]),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable[6]),
    .bist_read_address  (bist_read_address[7:0]),
    .read_data          (table_read_data)
  );

  // ----------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------

  // Engine e takes scan chains 8e + 8 to 8e + 15. The top's own chains
  // 0 to 7 are stitched after placement.
  assign test_scan_out[7:0] = '0;

  tse_engine u_engine0 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[0]),
    .sample_valid            (sample_valid[0]),
    .sample_data             (sample_data[0]),
    .sample_first            (sample_first[0]),
    .segment_start           (segment_start[0]),
    .segment_start_state     (segment_start_state[0]),
    .segment_preceding       (segment_preceding[0]),
    .segment_preceding_valid (segment_preceding_valid[0]),
    .segment_replay          (segment_replay[0]),
    .segment_pass_tag        (segment_pass_tag[0]),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .hit_valid               (hit_valid[0]),
    .hit_data                (hit_data[0]),
    .hit_ready               (hit_ready[0]),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause[0]),
    .engine_busy             (engine_busy[0]),
    .test_mode               (test_mode),
    .test_scan_enable        (test_scan_enable),
    .test_scan_in            (test_scan_in[15:8]),
    .test_scan_out           (test_scan_out[15:8])
  );

  tse_engine u_engine1 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[1]),
    .sample_valid            (sample_valid[1]),
    .sample_data             (sample_data[1]),
    .sample_first            (sample_first[1]),
    .segment_start           (segment_start[1]),
    .segment_start_state     (segment_start_state[1]),
    .segment_preceding       (segment_preceding[1]),
    .segment_preceding_valid (segment_preceding_valid[1]),
    .segment_replay          (segment_replay[1]),
    .segment_pass_tag        (segment_pass_tag[1]),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .hit_valid               (hit_valid[1]),
    .hit_data                (hit_data[1]),
    .hit_ready               (hit_ready[1]),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause[1]),
    .engine_busy             (engine_busy[1]),
    .test_mode               (test_mode),
    .test_scan_enable        (test_scan_enable),
    .test_scan_in            (test_scan_in[23:16]),
    .test_scan_out           (test_scan_out[23:16])
  );

  tse_engine u_engine2 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[2]),
    .sample_valid            (sample_valid[2]),
    .sample_data             (sample_data[2]),
    .sample_first            (sample_first[2]),
    .segment_start           (segment_start[2]),
    .segment_start_state     (segment_start_state[2]),
    .segment_preceding       (segment_preceding[2]),
    .segment_preceding_valid (segment_preceding_valid[2]),
    .segment_replay          (segment_replay[2]),
    .segment_pass_tag        (segment_pass_tag[2]),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .hit_valid               (hit_valid[2]),
    .hit_data                (hit_data[2]),
    .hit_ready               (hit_ready[2]),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause[2]),
    .engine_busy             (engine_busy[2]),
    .test_mode               (test_mode),
    .test_scan_enable        (test_scan_enable),
    .test_scan_in            (test_scan_in[31:24]),
    .test_scan_out           (test_scan_out[31:24])
  );

  tse_engine u_engine3 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[3]),
    .sample_valid            (sample_valid[3]),
    .sample_data             (sample_data[3]),
    .sample_first            (sample_first[3]),
    .segment_start           (segment_start[3]),
    .segment_start_state     (segment_start_state[3]),
    .segment_preceding       (segment_preceding[3]),
    .segment_preceding_valid (segment_preceding_valid[3]),
    .segment_replay          (segment_replay[3]),
    .segment_pass_tag        (segment_pass_tag[3]),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .hit_valid               (hit_valid[3]),
    .hit_data                (hit_data[3]),
    .hit_ready               (hit_ready[3]),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause[3]),
    .engine_busy             (engine_busy[3]),
    .test_mode               (test_mode),
    .test_scan_enable        (test_scan_enable),
    .test_scan_in            (test_scan_in[39:32]),
    .test_scan_out           (test_scan_out[39:32])
  );

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // No macro is asked to read and write one word in the same cycle
  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
    end else if (!test_bist_mode) begin
      for (int b = 0; b < 4; b++)
        assert (!(bank_write_enable && bank_read_enable[b]
                  && bank_write_address == bank_read_address[b]));
      for (int b = 0; b < 2; b++)
        assert (!(index_write_enable[b] && index_read_enable[b]
                  && index_write_address == index_read_address));
      assert (!(table_write_enable && table_read_enable && table_write_address == table_read_address));
    end
  end

endmodule

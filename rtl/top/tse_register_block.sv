// ----------------------------------------------------------------------
// tse_register_block.sv      Host register port and control registers
// ----------------------------------------------------------------------

module tse_register_block (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        clk,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,
  output logic        reg_interrupt,

  input  logic        clk_rst_n,

  output logic        search_start,
  output logic [23:0] search_start_segment,
  output logic [23:0] search_segment_count,
  output logic [31:0] search_start_state,

  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,
  output logic        engine_clock_enable,

  output logic [1:0]  index_release,

  output logic        memory_read_valid,
  output logic [1:0]  memory_read_select,
  output logic [8:0]  memory_read_address,
  input  logic        memory_read_done,
  input  logic [31:0] memory_read_data,

  input  logic        search_running,
  input  logic        search_done,
  input  logic [1:0]  bank_full,
  input  logic        filling_bank,
  input  logic [9:0]  bank0_count,
  input  logic [9:0]  bank1_count,
  input  logic [31:0] hit_count,
  input  logic [31:0] segment_done_count,
  input  logic [31:0] replay_count,
  input  logic [1:0]  event_bank_full,
  input  logic        event_done,
  input  logic        event_hit,
  input  logic        event_replay,
  input  logic        bist_mode
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID               = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL          = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h0002;
  localparam logic [15:0] ADDRESS_START_SEGMENT    = 16'h0003;
  localparam logic [15:0] ADDRESS_SEGMENT_COUNT    = 16'h0004;
  localparam logic [15:0] ADDRESS_START_STATE      = 16'h0005;
  localparam logic [15:0] ADDRESS_INDEX_RELEASE    = 16'h0006;
  localparam logic [15:0] ADDRESS_INDEX_COUNT      = 16'h0007;
  localparam logic [15:0] ADDRESS_INTERRUPT_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_INTERRUPT_ENABLE = 16'h0009;
  localparam logic [15:0] ADDRESS_HIT_COUNT        = 16'h000A;
  localparam logic [15:0] ADDRESS_SEGMENT_DONE     = 16'h000B;
  localparam logic [15:0] ADDRESS_REPLAY_COUNT     = 16'h000C;
  localparam logic [15:0] ADDRESS_CONFIG_FIRST     = 16'h0100;
  localparam logic [15:0] ADDRESS_CONFIG_LAST      = 16'h0190;

  localparam logic [31:0] ID_VALUE = 32'h5453_4502;

  localparam logic [1:0] SELECT_INDEX_BANK0 = 2'd0;
  localparam logic [1:0] SELECT_INDEX_BANK1 = 2'd1;
  localparam logic [1:0] SELECT_TABLE       = 2'd2;

  // Config write enable stays up for four cycles after the strobe is loaded
  localparam logic [2:0] CLOCK_HOLD_CYCLES = 3'd4;

  // ----------------------------------------------------------------------
  // Handshake resets
  // ----------------------------------------------------------------------
  // Each side clears its handshake stages at once on its own reset. The
  // other domain's reset is sampled by a synchronizer on the side's own
  // clock and clears the stages at a clock edge, so it never cuts a
  // running flop between edges or an output in mid-cycle.

  // The own reset of each side is also the other side's synchronizer input
  /* verilator lint_off SYNCASYNCNET */
  logic host_domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic clk_reset_in_host_n;
  logic host_reset_in_clk_n;
  logic host_handshake_run;
  logic clk_handshake_run;

  tse_reset_synchronizer u_host_reset_synchronizer (
    .clk         (host_clk),
    .reset_n_in  (host_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (host_domain_rst_n)
  );

  tse_synchronizer u_clk_reset_crossing (
    .clk      (host_clk),
    .rst_n    (host_domain_rst_n),
    .data_in  (clk_rst_n),
    .data_out (clk_reset_in_host_n)
  );

  tse_synchronizer u_host_reset_crossing (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (host_domain_rst_n),
    .data_out (host_reset_in_clk_n)
  );

  // Test mode takes the other side's reset pin, through the bypass of its
  // own synchronizer
  assign host_handshake_run = test_mode ? clk_rst_n : clk_reset_in_host_n;
  assign clk_handshake_run  = test_mode ? host_domain_rst_n : host_reset_in_clk_n;

  // ----------------------------------------------------------------------
  // Host side
  // ----------------------------------------------------------------------

  logic        request_pin_q;
  logic        host_request_q;
  logic        host_write_q;
  logic [15:0] host_address_q;
  logic [31:0] host_data_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        done_synchronized;
  logic        host_start;
  logic        host_finish;
  logic [31:0] read_data_hold_q;

  assign host_start  = request_pin_q && !host_request_q && !acknowledge_q && !done_synchronized;
  assign host_finish = host_request_q && done_synchronized;

  always_ff @(posedge host_clk or negedge host_domain_rst_n) begin
    if (!host_domain_rst_n) begin
      request_pin_q  <= 1'b0;
      host_request_q <= 1'b0;
    end else if (!host_handshake_run) begin
      request_pin_q  <= 1'b0;
      host_request_q <= 1'b0;
    end else begin
      request_pin_q <= reg_request;
      if (host_start) begin
        host_request_q <= 1'b1;
      end else if (host_finish) begin
        host_request_q <= 1'b0;
      end
    end
  end

  // The access has no reset, so a host reset never changes it while the
  // clk side may still be taking it. It is loaded only at a new request.
  always_ff @(posedge host_clk) begin
    if (host_start) begin
      host_write_q   <= reg_write;
      host_address_q <= reg_address;
      host_data_q    <= reg_write_data;
    end
  end

  // Read data is stable in the clk domain while done is high
  always_ff @(posedge host_clk or negedge host_domain_rst_n) begin
    if (!host_domain_rst_n) begin
      acknowledge_q <= 1'b0;
      read_data_q   <= 32'd0;
    end else if (!host_handshake_run) begin
      acknowledge_q <= 1'b0;
      read_data_q   <= 32'd0;
    end else if (host_finish) begin
      acknowledge_q <= 1'b1;
      read_data_q   <= read_data_hold_q;
    end else if (!request_pin_q) begin
      acknowledge_q <= 1'b0;
      read_data_q   <= 32'd0;
    end
  end

  assign reg_acknowledge = acknowledge_q;
  assign reg_read_data   = read_data_q;

  // ----------------------------------------------------------------------
  // Crossing into clk
  // ----------------------------------------------------------------------

  logic request_synchronized;
  logic done_q;

  // Each synchronizer empties itself on the other side's reset, because
  // that reset clears its source at once
  tse_synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (host_request_q),
    .data_out (request_synchronized)
  );

  tse_synchronizer u_done_synchronizer (
    .clk      (host_clk),
    .rst_n    (host_domain_rst_n),
    .data_in  (done_q),
    .data_out (done_synchronized)
  );

  // ----------------------------------------------------------------------
  // Transfer control in clk
  // ----------------------------------------------------------------------
  // busy_q and done_q belong to the handshake and clear on either reset.
  // The command, capture and execute stages keep the registers' reset, so
  // a reset of the host alone lets an accepted command execute whole or
  // not at all, and its access stays stable either way.

  logic        busy_q;
  logic        capture_q;
  logic        execute_q;
  logic        command_write_q;
  logic [15:0] command_address_q;
  logic [31:0] command_data_q;
  logic        memory_read_pending_q;
  logic        accept;
  logic        finish;
  logic        memory_access;

  assign accept = request_synchronized && !busy_q && !done_q && !capture_q && !execute_q
                  && !memory_read_pending_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (!clk_handshake_run) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (accept) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      if (finish) begin
        done_q <= 1'b1;
      end else if (!request_synchronized) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      command_write_q   <= 1'b0;
      command_address_q <= 16'd0;
      command_data_q    <= 32'd0;
    end else if (accept) begin
      command_write_q   <= host_write_q;
      command_address_q <= host_address_q;
      command_data_q    <= host_data_q;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      capture_q <= 1'b0;
      execute_q <= 1'b0;
    end else begin
      capture_q <= accept;
      execute_q <= capture_q && busy_q;
    end
  end

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic is_config;
  logic is_index_bank0;
  logic is_index_bank1;
  logic is_table;
  logic write_strobe;

  assign is_config      = command_address_q >= ADDRESS_CONFIG_FIRST
                          && command_address_q <= ADDRESS_CONFIG_LAST;
  assign is_index_bank0 = command_address_q[15:9] == 7'h08;
  assign is_index_bank1 = command_address_q[15:9] == 7'h09;
  assign is_table       = command_address_q[15:8] == 8'h20;
  assign memory_access  = !command_write_q && (is_index_bank0 || is_index_bank1 || is_table);
  assign write_strobe   = execute_q && command_write_q;

  assign finish = busy_q && ((execute_q && !memory_access)
                             || (memory_read_done && memory_read_pending_q));

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic [23:0] start_segment_q;
  logic [23:0] segment_count_q;
  logic [31:0] start_state_q;
  logic [4:0]  interrupt_status_q;
  logic [4:0]  interrupt_enable_q;
  logic [4:0]  interrupt_clear;
  logic        start_allowed;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      start_segment_q    <= 24'd0;
      segment_count_q    <= 24'd0;
      start_state_q      <= 32'd0;
      interrupt_enable_q <= 5'd0;
    end else if (write_strobe) begin
      if (command_address_q == ADDRESS_START_SEGMENT) begin
        start_segment_q <= command_data_q[23:0];
      end
      if (command_address_q == ADDRESS_SEGMENT_COUNT) begin
        segment_count_q <= command_data_q[23:0];
      end
      if (command_address_q == ADDRESS_START_STATE) begin
        start_state_q <= command_data_q;
      end
      if (command_address_q == ADDRESS_INTERRUPT_ENABLE) begin
        interrupt_enable_q <= command_data_q[4:0];
      end
    end
  end

  // A new event wins over a clear of the same bit
  assign interrupt_clear = write_strobe && command_address_q == ADDRESS_INTERRUPT_STATUS
                           ? command_data_q[4:0] : 5'd0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      interrupt_status_q <= 5'd0;
    end else begin
      interrupt_status_q <= (interrupt_status_q & ~interrupt_clear)
                            | {event_replay, event_hit, event_done, event_bank_full};
    end
  end

  assign search_start_segment = start_segment_q;
  assign search_segment_count = segment_count_q;
  assign search_start_state   = start_state_q;

  // ----------------------------------------------------------------------
  // Commands to the search
  // ----------------------------------------------------------------------

  logic       search_start_q;
  logic [1:0] index_release_q;

  assign start_allowed = !search_running && !bist_mode && segment_count_q != 24'd0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      search_start_q  <= 1'b0;
      index_release_q <= 2'd0;
    end else begin
      search_start_q  <= write_strobe && command_address_q == ADDRESS_CONTROL
                         && command_data_q[0] && start_allowed;
      index_release_q <= write_strobe && command_address_q == ADDRESS_INDEX_RELEASE
                         ? command_data_q[1:0] & bank_full : 2'd0;
    end
  end

  assign search_start  = search_start_q;
  assign index_release = index_release_q;

  // ----------------------------------------------------------------------
  // Engine configuration
  // ----------------------------------------------------------------------
  // The engines' root clock gates take the enable straight into their
  // latches, so it rises a cycle ahead of the strobe and stays up until the
  // write has passed the engines' pin and configuration registers.

  logic        config_accept;
  logic        config_pending_q;
  logic        config_write_q;
  logic [7:0]  config_address_q;
  logic [31:0] config_data_q;
  logic [2:0]  clock_hold_q;
  logic        engine_clock_enable_q;

  assign config_accept = write_strobe && is_config && !search_running;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      config_pending_q <= 1'b0;
      config_write_q   <= 1'b0;
      config_address_q <= 8'd0;
      config_data_q    <= 32'd0;
    end else begin
      config_pending_q <= config_accept;
      config_write_q   <= config_pending_q;
      if (config_accept) begin
        config_address_q <= command_address_q[7:0];
        config_data_q    <= command_data_q;
      end
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clock_hold_q          <= 3'd0;
      engine_clock_enable_q <= 1'b0;
    end else begin
      if (config_accept) begin
        clock_hold_q <= CLOCK_HOLD_CYCLES;
      end else if (clock_hold_q != 3'd0) begin
        clock_hold_q <= clock_hold_q - 3'd1;
      end
      engine_clock_enable_q <= config_accept || clock_hold_q != 3'd0
                               || search_running || search_start_q;
    end
  end

  assign config_write        = config_write_q;
  assign config_address      = config_address_q;
  assign config_data         = config_data_q;
  assign engine_clock_enable = engine_clock_enable_q;

  // ----------------------------------------------------------------------
  // Memory reads
  // ----------------------------------------------------------------------

  logic       memory_read_valid_q;
  logic [1:0] memory_read_select_q;
  logic [8:0] memory_read_address_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      memory_read_valid_q   <= 1'b0;
      memory_read_select_q  <= 2'd0;
      memory_read_address_q <= 9'd0;
      memory_read_pending_q <= 1'b0;
    end else begin
      memory_read_valid_q <= execute_q && memory_access;
      if (execute_q && memory_access) begin
        memory_read_address_q <= command_address_q[8:0];
        memory_read_pending_q <= 1'b1;
        if (is_table) begin
          memory_read_select_q <= SELECT_TABLE;
        end else if (is_index_bank1) begin
          memory_read_select_q <= SELECT_INDEX_BANK1;
        end else begin
          memory_read_select_q <= SELECT_INDEX_BANK0;
        end
      end else if (memory_read_done) begin
        memory_read_pending_q <= 1'b0;
      end
    end
  end

  assign memory_read_valid   = memory_read_valid_q;
  assign memory_read_select  = memory_read_select_q;
  assign memory_read_address = memory_read_address_q;

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (!command_write_q) begin
      case (command_address_q)
        ADDRESS_ID:               register_value = ID_VALUE;
        ADDRESS_STATUS:           register_value = {27'd0, filling_bank, bank_full, search_done,
                                                    search_running};
        ADDRESS_START_SEGMENT:    register_value = {8'd0, start_segment_q};
        ADDRESS_SEGMENT_COUNT:    register_value = {8'd0, segment_count_q};
        ADDRESS_START_STATE:      register_value = start_state_q;
        ADDRESS_INDEX_COUNT:      register_value = {6'd0, bank1_count, 6'd0, bank0_count};
        ADDRESS_INTERRUPT_STATUS: register_value = {27'd0, interrupt_status_q};
        ADDRESS_INTERRUPT_ENABLE: register_value = {27'd0, interrupt_enable_q};
        ADDRESS_HIT_COUNT:        register_value = hit_count;
        ADDRESS_SEGMENT_DONE:     register_value = segment_done_count;
        ADDRESS_REPLAY_COUNT:     register_value = replay_count;
        default:                  register_value = 32'd0;
      endcase
    end
  end

  // Held from done until the host has taken it. It has no reset, so that
  // rst_n never changes it while the host side may still be loading it.
  always_ff @(posedge clk) begin
    if (execute_q && !memory_access) begin
      read_data_hold_q <= register_value;
    end else if (memory_read_done && memory_read_pending_q) begin
      read_data_hold_q <= memory_read_data;
    end
  end

  // ----------------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------------

  logic interrupt_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      interrupt_q <= 1'b0;
    end else begin
      interrupt_q <= (interrupt_status_q & interrupt_enable_q) != 5'd0;
    end
  end

  tse_synchronizer u_interrupt_synchronizer (
    .clk      (host_clk),
    .rst_n    (host_domain_rst_n),
    .data_in  (interrupt_q),
    .data_out (reg_interrupt)
  );

endmodule

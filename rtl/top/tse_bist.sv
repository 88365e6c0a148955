// ----------------------------------------------------------------------
// tse_bist.sv      March test controller for the seven SRAMs
// ----------------------------------------------------------------------

module tse_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_enable,
  input  logic         bist_mode,
  output logic [6:0]   bist_write_enable,
  output logic [8:0]   bist_write_address,
  output logic [31:0]  bist_write_data,
  output logic [6:0]   bist_read_enable,
  output logic [8:0]   bist_read_address,
  input  logic [223:0] read_data,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam MACROS       = 7;
  localparam TABLE_INDEX  = 6;
  localparam LAST_STEP    = 9'd511;
  localparam LAST_ELEMENT = 3'd5;
  localparam DRAIN_CYCLES = 3'd4;

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  // The controller is clocked in BIST mode and in reset. On leaving BIST
  // mode its clock runs on until every control register is clear again,
  // so that the next entry starts from the reset state. The gate takes
  // that state from a register, one edge late, since the gate's clock is
  // early and the wide OR of the control registers missed it. The register
  // also takes BIST mode, so that a run cut after one edge still clears.
  logic bist_clk;
  logic active;
  logic active_q;

  tse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_mode || active_q || !rst_n),
    .test_enable (test_scan_enable),
    .gated_clk   (bist_clk)
  );

  // ----------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  // It runs once on a solid background and once on a checkerboard, where a
  // 0 stands for 0x5555_5555 and a 1 for 0xAAAA_AAAA.

  logic       running_q;
  logic       gap_q;
  logic       background_q;
  logic [2:0] element_q;
  logic [8:0] step_q;
  logic [2:0] drain_q;
  logic       done_q;

  logic       element_reads;
  logic       element_writes;
  logic       element_descending;
  logic       read_value;
  logic       write_value;
  logic       issue;
  logic [8:0] address;

  assign element_reads      = element_q != 3'd0;
  assign element_writes     = element_q != LAST_ELEMENT;
  assign element_descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_value         = element_q == 3'd2 || element_q == 3'd4;
  assign write_value        = element_q == 3'd1 || element_q == 3'd3;
  assign issue              = running_q && !gap_q;
  assign address            = element_descending ? ~step_q : step_q;

  // Element and address sequence. One idle cycle separates two elements,
  // so that the first read of an element never meets the last write of
  // the one before on the same address.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      gap_q        <= 1'b0;
      background_q <= 1'b0;
      element_q    <= 3'd0;
      step_q       <= 9'd0;
      drain_q      <= 3'd0;
      done_q       <= 1'b0;
    end else if (!bist_mode) begin
      running_q    <= 1'b0;
      gap_q        <= 1'b0;
      background_q <= 1'b0;
      element_q    <= 3'd0;
      step_q       <= 9'd0;
      drain_q      <= 3'd0;
      done_q       <= 1'b0;
    end else if (!running_q) begin
      if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end
      if (drain_q == 3'd1) begin
        done_q <= 1'b1;
      end
      if (drain_q == 3'd0 && !done_q) begin
        running_q <= 1'b1;
      end
    end else if (gap_q) begin
      gap_q <= 1'b0;
    end else begin
      step_q <= step_q + 9'd1;
      if (step_q == LAST_STEP) begin
        if (element_q != LAST_ELEMENT) begin
          element_q <= element_q + 3'd1;
          gap_q     <= 1'b1;
        end else if (!background_q) begin
          element_q    <= 3'd0;
          background_q <= 1'b1;
          gap_q        <= 1'b1;
        end else begin
          running_q <= 1'b0;
          drain_q   <= DRAIN_CYCLES;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port 1 reads, port 0 writes one cycle later
  // ----------------------------------------------------------------------

  logic [MACROS-1:0] read_enable_q;
  logic [8:0]        read_address_q;
  logic              read_even_q;
  logic              read_odd_q;
  logic              stage_write_q;
  logic              stage_write_even_q;
  logic              stage_write_odd_q;
  logic [MACROS-1:0] write_enable_q;
  logic [8:0]        write_address_q;
  logic              write_even_q;
  logic              write_odd_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q       <= '0;
      read_address_q      <= 9'd0;
      read_even_q         <= 1'b0;
      read_odd_q          <= 1'b0;
      stage_write_q       <= 1'b0;
      stage_write_even_q  <= 1'b0;
      stage_write_odd_q   <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        read_enable_q[i] <= issue && element_reads && (i != TABLE_INDEX || !address[8]);
      end
      read_address_q      <= address;
      read_even_q         <= read_value ^ background_q;
      read_odd_q          <= read_value;
      stage_write_q       <= issue && element_writes;
      stage_write_even_q  <= write_value ^ background_q;
      stage_write_odd_q   <= write_value;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q  <= '0;
      write_address_q <= 9'd0;
      write_even_q    <= 1'b0;
      write_odd_q     <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        write_enable_q[i] <= stage_write_q && (i != TABLE_INDEX || !read_address_q[8]);
      end
      write_address_q <= read_address_q;
      write_even_q    <= stage_write_even_q;
      write_odd_q     <= stage_write_odd_q;
    end
  end

  assign bist_read_enable   = read_enable_q;
  assign bist_read_address  = read_address_q;
  assign bist_write_enable  = write_enable_q;
  assign bist_write_address = write_address_q;
  assign bist_write_data    = {16{write_odd_q, write_even_q}};

  // ----------------------------------------------------------------------
  // Comparators
  // ----------------------------------------------------------------------
  // A read issued at edge t is in the wrappers' output registers after
  // edge t + 2, so the expected word follows the read by two stages.

  logic [MACROS-1:0] compare1_q;
  logic [MACROS-1:0] compare2_q;
  logic              expected_even1_q;
  logic              expected_odd1_q;
  logic              expected_even2_q;
  logic              expected_odd2_q;
  logic [31:0]       expected;
  logic [MACROS-1:0] mismatch_q;
  logic              fail_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare1_q       <= '0;
      compare2_q       <= '0;
      expected_even1_q <= 1'b0;
      expected_odd1_q  <= 1'b0;
      expected_even2_q <= 1'b0;
      expected_odd2_q  <= 1'b0;
    end else begin
      compare1_q       <= read_enable_q;
      compare2_q       <= compare1_q;
      expected_even1_q <= read_even_q;
      expected_odd1_q  <= read_odd_q;
      expected_even2_q <= expected_even1_q;
      expected_odd2_q  <= expected_odd1_q;
    end
  end

  assign expected = {16{expected_odd2_q, expected_even2_q}};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      fail_q     <= 1'b0;
    end else if (!bist_mode) begin
      mismatch_q <= '0;
      fail_q     <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        mismatch_q[i] <= compare2_q[i] && read_data[32*i +: 32] != expected;
      end
      fail_q <= fail_q || mismatch_q != '0;
    end
  end

  assign active = running_q || gap_q || done_q || drain_q != 3'd0 || read_enable_q != '0
                || stage_write_q || write_enable_q != '0 || compare1_q != '0 || compare2_q != '0
                || mismatch_q != '0 || fail_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= bist_mode || active;
  end

  assign bist_done = bist_mode && done_q;
  assign bist_fail = bist_mode && done_q && fail_q;

endmodule

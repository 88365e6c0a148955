// ----------------------------------------------------------------------
// tse_reset_check_tb.sv      Four-state check of tse_top outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_reset_check_tb;

  // ----------------------------------------------------------------------
  // Clocks, resets and inputs
  // ----------------------------------------------------------------------

  logic         clk                 = 0;
  logic         host_clk            = 0;
  logic         rst_n               = 1;
  logic         host_rst_n          = 1;

  logic         trace_valid         = 0;
  logic [127:0] trace_data          = '0;
  logic         trace_request_ready = 0;
  logic         trace_cancel_ready  = 0;
  logic         reg_request         = 0;
  logic         reg_write           = 0;
  logic [15:0]  reg_address         = '0;
  logic [31:0]  reg_write_data      = '0;
  logic         test_mode           = 0;
  logic         test_scan_enable    = 0;
  logic [39:0]  test_scan_in        = '0;
  logic         test_bist_mode      = 0;

  logic         trace_ready;
  logic         trace_request_valid;
  logic [29:0]  trace_request_beat;
  logic [29:0]  trace_request_count;
  logic         trace_cancel_valid;
  logic         reg_acknowledge;
  logic [31:0]  reg_read_data;
  logic         reg_interrupt;
  logic [39:0]  test_scan_out;
  logic         test_bist_done;
  logic         test_bist_fail;

  always #6.0  clk      = ~clk;
  always #10.0 host_clk = ~host_clk;

  tse_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .trace_data          (trace_data),
    .trace_request_valid (trace_request_valid),
    .trace_request_ready (trace_request_ready),
    .trace_request_beat  (trace_request_beat),
    .trace_request_count (trace_request_count),
    .trace_cancel_valid  (trace_cancel_valid),
    .trace_cancel_ready  (trace_cancel_ready),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .reg_interrupt       (reg_interrupt),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_scan_in        (test_scan_in),
    .test_scan_out       (test_scan_out),
    .test_bist_mode      (test_bist_mode),
    .test_bist_done      (test_bist_done),
    .test_bist_fail      (test_bist_fail)
  );

  // ----------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------

  logic [5:0] control;
  bit         checking  = 0;
  int         faults    = 0;

  assign control = {trace_ready, trace_request_valid, reg_acknowledge, reg_interrupt, test_bist_done, test_bist_fail};

  // With no search, no BIST and the interrupt disabled, every control
  // output is 0 but the acknowledge of the one register read.
  bit reading = 0;

  always @(posedge clk) begin
    if (checking && (control & {2'b11, !reading, 3'b111}) !== 6'b0) begin
      faults++;
      $error("control output not 0 after reset: trace_ready %b trace_request_valid %b reg_acknowledge %b reg_interrupt %b test_bist_done %b test_bist_fail %b",
             trace_ready, trace_request_valid, reg_acknowledge, reg_interrupt, test_bist_done, test_bist_fail);
    end
  end

  // The cancel after rst_n is 0 in the reset, known while the domain
  // leaves it, 1 until the bench accepts it and 0 after
  typedef enum {CANCEL_IN_RESET, CANCEL_RISING, CANCEL_PENDING, CANCEL_ACCEPTED} cancel_phase_t;
  cancel_phase_t cancel_phase = CANCEL_IN_RESET;

  always @(posedge clk) begin
    if (checking && (trace_cancel_valid === 1'bx || trace_cancel_valid === 1'bz
                     || (cancel_phase == CANCEL_IN_RESET && trace_cancel_valid !== 1'b0)
                     || (cancel_phase == CANCEL_PENDING && trace_cancel_valid !== 1'b1)
                     || (cancel_phase == CANCEL_ACCEPTED && trace_cancel_valid !== 1'b0))) begin
      faults++;
      $error("trace_cancel_valid %b after reset, in phase %s", trace_cancel_valid, cancel_phase.name());
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Both resets fall 1 ns after the start and are held for their minimum
  // lengths, 80 ns and 48 ns. Every control output must be known from the
  // second clk edge of the reset on.
  initial begin
    #1.0;
    rst_n      = 0;
    host_rst_n = 0;
    @(posedge clk);
    @(posedge clk);
    checking = 1;
    #31.0;
    host_rst_n = 1;
    #32.0;
    rst_n = 1;
    cancel_phase = CANCEL_RISING;
    repeat (8) @(posedge clk);
    cancel_phase = CANCEL_PENDING;
    repeat (100) @(posedge clk);

    // The cancel is accepted at one edge
    #1.0;
    trace_cancel_ready = 1;
    @(posedge clk);
    #1.0;
    trace_cancel_ready = 0;
    cancel_phase       = CANCEL_ACCEPTED;
    repeat (100) @(posedge clk);

    // One register read of ID
    @(posedge host_clk);
    #1.0;
    reg_address = 16'h0000;
    reg_request = 1;
    reading     = 1;
    repeat (40) @(posedge host_clk);
    if (reg_acknowledge !== 1'b1 || reg_read_data !== 32'h5453_4502) begin
      faults++;
      $error("read of ID after reset: acknowledge %b data %h", reg_acknowledge, reg_read_data);
    end
    #1.0;
    reg_request = 0;
    repeat (40) @(posedge host_clk);
    reading = 0;
    if ($isunknown({trace_request_beat, trace_request_count, reg_read_data, test_scan_out})) begin
      $display("note: a data output is unknown after reset");
    end

    if (faults == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d samples unknown or not 0", faults);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// bist_rerun_tb.sv      Two BIST runs through rst_n, then functional mode
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_rerun_tb;

  // clk's period, +period_ns=... as the top-level testbench takes it
  real            CLK_PERIOD   = 10.0;
  localparam real HOST_PERIOD  = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int  CYCLE_LIMIT  = 20000;
  localparam int  HOLD_CYCLES  = 300;

  // ----------------------------------------------------------------------
  // Clocks, resets and test pins
  // ----------------------------------------------------------------------

  logic clk        = 1'b0;
  logic host_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic host_rst_n = 1'b1;

  logic test_bist_mode = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;

  initial begin
    void'($value$plusargs("period_ns=%f", CLK_PERIOD));
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(3.0);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // ----------------------------------------------------------------------
  // Netlist under test
  // ----------------------------------------------------------------------

  // The memory controller and the host stay idle. A tied cancel ready
  // takes the cancel that follows every release of rst_n.
  logic trace_ready;
  logic trace_request_valid;
  logic trace_cancel_valid;

  tse_top dut (
    .clk                 (clk),
    .host_clk            (host_clk),
    .rst_n               (rst_n),
    .host_rst_n          (host_rst_n),
    .trace_valid         (1'b0),
    .trace_ready         (trace_ready),
    .trace_data          (128'd0),
    .trace_request_valid (trace_request_valid),
    .trace_request_ready (1'b0),
    .trace_request_beat  (),
    .trace_request_count (),
    .trace_cancel_valid  (trace_cancel_valid),
    .trace_cancel_ready  (1'b1),
    .reg_request         (1'b0),
    .reg_write           (1'b0),
    .reg_address         (16'd0),
    .reg_write_data      (32'd0),
    .reg_acknowledge     (),
    .reg_read_data       (),
    .reg_interrupt       (),
    .test_mode           (1'b0),
    .test_scan_enable    (1'b0),
    .test_scan_in        (40'd0),
    .test_scan_out       (),
    .test_bist_mode      (test_bist_mode),
    .test_bist_done      (test_bist_done),
    .test_bist_fail      (test_bist_fail)
  );

  // ----------------------------------------------------------------------
  // Procedures
  // ----------------------------------------------------------------------

  task automatic fail(input string text);
    $display("BENCH FAIL at %0t ps: %s", $time, text);
    $finish;
  endtask

  task automatic expect_idle(input string where);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
      fail($sformatf("test_bist_done %b and test_bist_fail %b %s", test_bist_done, test_bist_fail, where));
  endtask

  // rst_n released after a falling clk edge. Cycles are counted from the
  // next rising edge, as the top-level testbench counts them.
  task automatic run_bist(input int number);
    realtime release_time;
    int      cycles;

    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_time = $realtime;
    while (test_bist_done !== 1'b1) begin
      @(posedge clk);
      if (test_bist_fail !== 1'b0 && test_bist_done !== 1'b1)
        fail($sformatf("test_bist_fail high before test_bist_done in run %0d", number));
      if (trace_ready !== 1'b0 || trace_request_valid !== 1'b0)
        fail($sformatf("trace_ready or trace_request_valid high in run %0d", number));
      if ($realtime - release_time > real'(CYCLE_LIMIT + 1) * CLK_PERIOD)
        fail($sformatf("test_bist_done not raised in run %0d", number));
    end
    cycles = int'(($realtime - release_time) / CLK_PERIOD);
    $display("BIST run %0d cycles %0d done %b fail %b", number, cycles, test_bist_done, test_bist_fail);

    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      if (test_bist_done !== 1'b1 || test_bist_fail !== $test$plusargs("sram_fault"))
        fail($sformatf("result of run %0d not held", number));
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  initial begin
    $display("bist rerun clk %0.2f ns host_clk %0.2f ns", CLK_PERIOD, HOST_PERIOD);

    // First run from power-up, test_bist_mode set while rst_n is low
    #(1.0);
    rst_n          = 1'b0;
    host_rst_n     = 1'b0;
    test_bist_mode = 1'b1;
    #(RESET_LENGTH);
    host_rst_n = 1'b1;
    expect_idle("in reset");
    run_bist(1);

    // Rerun through rst_n alone, at its minimum length
    @(negedge clk);
    rst_n = 1'b0;
    #(1.0);
    expect_idle("once rst_n is low");
    #(RESET_LENGTH - 1.0);
    run_bist(2);

    // Back to functional mode, test_bist_mode cleared inside the reset
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH / 2.0);
    test_bist_mode = 1'b0;
    #(RESET_LENGTH / 2.0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      expect_idle("with test_bist_mode at 0");
    end
    $display("BIST left done %b fail %b", test_bist_done, test_bist_fail);
    $display("BENCH PASS");
    $finish;
  end

endmodule

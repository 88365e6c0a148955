// ----------------------------------------------------------------------
// bist_exit_tb.sv      BIST mode left and entered again without reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_exit_tb;

  // clk's period, +period_ns=... as the top-level testbench takes it
  real            CLK_PERIOD     = 10.0;
  localparam real HOST_PERIOD    = 20.0;
  localparam real RESET_LENGTH   = 100.0;
  localparam int  CYCLE_LIMIT    = 20000;
  localparam int  SETTLE         = 16;
  localparam int  QUIET          = 32;
  localparam int  RELEASE_STAGES = 2;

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
  // Design under test
  // ----------------------------------------------------------------------

  // Memory controller and host idle, cancel ready tied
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
  // Controller state
  // ----------------------------------------------------------------------

  // With BIST_EXIT_INSIDE the bench also reads the controller's registers
  // and gated clock, which only the RTL names. Sign-off's runs take the
  // ports alone.
`ifdef BIST_EXIT_INSIDE
  function automatic string controller_state();
    return $sformatf({"running %b gap %b done %b drain %0d element %0d step %0d background %b ",
                      "read_enable %b stage_write %b write_enable %b compare1 %b compare2 %b mismatch %b fail %b"},
                     dut.u_bist.running_q, dut.u_bist.gap_q, dut.u_bist.done_q, dut.u_bist.drain_q,
                     dut.u_bist.element_q, dut.u_bist.step_q, dut.u_bist.background_q,
                     dut.u_bist.read_enable_q, dut.u_bist.stage_write_q, dut.u_bist.write_enable_q,
                     dut.u_bist.compare1_q, dut.u_bist.compare2_q, dut.u_bist.mismatch_q, dut.u_bist.fail_q);
  endfunction

  function automatic bit controller_clear();
    return {dut.u_bist.running_q, dut.u_bist.gap_q, dut.u_bist.done_q, dut.u_bist.drain_q,
            dut.u_bist.element_q, dut.u_bist.step_q, dut.u_bist.background_q,
            dut.u_bist.read_enable_q, dut.u_bist.stage_write_q, dut.u_bist.write_enable_q,
            dut.u_bist.compare1_q, dut.u_bist.compare2_q, dut.u_bist.mismatch_q, dut.u_bist.fail_q} === '0;
  endfunction

  // Rising edges of the controller's gated clock
  int gated_edges = 0;

  always @(posedge dut.u_bist.bist_clk) begin
    gated_edges++;
  end
`endif

  // ----------------------------------------------------------------------
  // Procedures
  // ----------------------------------------------------------------------

  bit fault;
  int reference_cycles;

  task automatic fail(input string text);
    $display("BENCH FAIL at %0t ps: %s", $time, text);
    $finish;
  endtask

  task automatic expect_outputs(input bit done, input bit fail_value, input string where);
    if (test_bist_done !== done || test_bist_fail !== fail_value)
      fail($sformatf("test_bist_done %b and test_bist_fail %b %s", test_bist_done, test_bist_fail, where));
  endtask

  // Cycles from the first clk edge that sees the mode or the reset
  // release to the edge that sees test_bist_done
  task automatic wait_done(input string name, output int cycles);
    cycles = 0;
    while (test_bist_done !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (test_bist_fail !== 1'b0 && test_bist_done !== 1'b1)
        fail($sformatf("test_bist_fail high before test_bist_done in %s", name));
      if (trace_ready !== 1'b0 || trace_request_valid !== 1'b0)
        fail($sformatf("trace_ready or trace_request_valid high in %s", name));
      if (cycles > CYCLE_LIMIT)
        fail($sformatf("test_bist_done not raised in %s", name));
    end
    expect_outputs(1'b1, fault, $sformatf("at the end of %s", name));
    $display("BIST %s cycles %0d done %b fail %b", name, cycles, test_bist_done, test_bist_fail);
  endtask

  // The mode falls between edges. The outputs follow at once, the
  // controller must be clear within SETTLE cycles, and its gate must then
  // stay closed.
  task automatic leave(input string name);
    @(negedge clk);
    test_bist_mode = 1'b0;
    #(1.0);
    expect_outputs(1'b0, 1'b0, $sformatf("once BIST mode was left after %s", name));
`ifdef BIST_EXIT_INSIDE
    gated_edges = 0;
`endif
    repeat (SETTLE) begin
      @(posedge clk);
      expect_outputs(1'b0, 1'b0, $sformatf("after %s", name));
    end
`ifdef BIST_EXIT_INSIDE
    #(1.0);
    if (!controller_clear())
      fail($sformatf("controller not in its reset state %0d cycles after %s: %s", SETTLE, name, controller_state()));
    $display("left after %s, clock ran %0d cycles", name, gated_edges);
    gated_edges = 0;
`endif
    repeat (QUIET) begin
      @(posedge clk);
      expect_outputs(1'b0, 1'b0, $sformatf("after %s", name));
    end
`ifdef BIST_EXIT_INSIDE
    if (gated_edges != 0)
      fail($sformatf("controller clock ran %0d cycles with the controller clear after %s", gated_edges, name));
`endif
  endtask

  // A whole run entered without reset must match the reference run
  task automatic full_entry(input string name);
    int cycles;

    @(negedge clk);
    test_bist_mode = 1'b1;
    wait_done(name, cycles);
    if (cycles != reference_cycles)
      fail($sformatf("%s took %0d cycles, the first entry %0d", name, cycles, reference_cycles));
    repeat (QUIET) begin
      @(posedge clk);
      expect_outputs(1'b1, fault, $sformatf("held after %s", name));
    end
  endtask

  // A run cut after the given number of cycles
  task automatic cut_entry(input int cut);
    @(negedge clk);
    test_bist_mode = 1'b1;
    repeat (cut) begin
      @(posedge clk);
      if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
        fail($sformatf("test_bist_done or test_bist_fail high %0d cycles into a run", cut));
    end
    leave($sformatf("a run cut at cycle %0d", cut));
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  initial begin
    int reset_cycles;
    int cuts [13];

    fault = $test$plusargs("sram_fault");
    $display("bist exit clk %0.2f ns fault %b", CLK_PERIOD, fault);

    // First run from reset, as the locked bench runs it
    #(1.0);
    rst_n          = 1'b0;
    host_rst_n     = 1'b0;
    test_bist_mode = 1'b1;
    #(RESET_LENGTH);
    host_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_done("run from reset", reset_cycles);
    leave("the run from reset");

    // Entered again without reset, twice. An entry starts at the first
    // edge that sees the mode, where the run from reset starts only once
    // rst_n has passed the two stages of its synchronizer.
    @(negedge clk);
    test_bist_mode = 1'b1;
    wait_done("first entry", reference_cycles);
    if (reference_cycles != reset_cycles - RELEASE_STAGES)
      fail($sformatf("first entry took %0d cycles, the run from reset %0d", reference_cycles, reset_cycles));
    leave("the first entry");
    full_entry("second entry");
    leave("the second entry");

    // Cut in the first cycles, within an element, on the background
    // change and in each cycle of the drain. Every fourth cut and the last
    // are followed by a whole run.
    cuts = '{1, 2, 3, 4, 517, 1031, reference_cycles / 2 + 1, reference_cycles - 6, reference_cycles - 5,
             reference_cycles - 4, reference_cycles - 3, reference_cycles - 2, reference_cycles - 1};
    foreach (cuts[i]) begin
      cut_entry(cuts[i]);
      if (i % 4 == 3 || i == $size(cuts) - 1) begin
        full_entry($sformatf("entry after cut %0d", cuts[i]));
        leave($sformatf("the entry after cut %0d", cuts[i]));
      end
    end

    $display("FIGURE bist_exit_cycles %0d", reference_cycles);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(60.0 * CYCLE_LIMIT * CLK_PERIOD);
    fail("watchdog");
  end

endmodule

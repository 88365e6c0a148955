// ----------------------------------------------------------------------
// engine_timing_tb.sv      Engine writes and replays beside samples
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module engine_timing_tb;

  real           CLK_PERIOD  = 10.0;
  localparam int COMPARATORS = 16;
  localparam int START_LEAD  = 64;

  // ----------------------------------------------------------------------
  // Clock, reset and pins
  // ----------------------------------------------------------------------

  logic        clk                     = 1'b0;
  logic        rst_n                   = 1'b1;
  logic        sample_valid            = 1'b0;
  logic [31:0] sample_data             = '0;
  logic        sample_first            = 1'b0;
  logic        segment_start           = 1'b0;
  logic [31:0] segment_start_state     = '0;
  logic [31:0] segment_preceding       = '0;
  logic        segment_preceding_valid = 1'b0;
  logic        segment_replay          = 1'b0;
  logic        segment_pass_tag        = 1'b0;
  logic        config_write            = 1'b0;
  logic [7:0]  config_address          = '0;
  logic [31:0] config_data             = '0;
  logic        engine_clock_enable     = 1'b0;

  logic        hit_valid;
  logic [33:0] hit_data;
  logic        engine_pause;
  logic        engine_busy;
  logic [7:0]  test_scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", CLK_PERIOD));
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  tse_engine dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .sample_valid            (sample_valid),
    .sample_data             (sample_data),
    .sample_first            (sample_first),
    .segment_start           (segment_start),
    .segment_start_state     (segment_start_state),
    .segment_preceding       (segment_preceding),
    .segment_preceding_valid (segment_preceding_valid),
    .segment_replay          (segment_replay),
    .segment_pass_tag        (segment_pass_tag),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .hit_valid               (hit_valid),
    .hit_data                (hit_data),
    .hit_ready               (1'b1),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause),
    .engine_busy             (engine_busy),
    .test_mode               (1'b0),
    .test_scan_enable        (1'b0),
    .test_scan_in            (8'd0),
    .test_scan_out           (test_scan_out)
  );

  // ----------------------------------------------------------------------
  // Queue entries
  // ----------------------------------------------------------------------

  logic [33:0] entries [$];

  always @(posedge clk) begin
    if (rst_n && hit_valid === 1'b1)
      entries.push_back(hit_data);
  end

  function automatic logic [33:0] hit_entry(input bit tag, input int offset);
    return {1'b0, tag, 24'd0, 8'(offset)};
  endfunction

  function automatic logic [33:0] end_entry(input bit tag, input logic [31:0] state);
    return {1'b1, tag, state};
  endfunction

  // ----------------------------------------------------------------------
  // Procedures
  // ----------------------------------------------------------------------

  task automatic fail(input string text);
    $display("BENCH FAIL at %0t ps: %s", $time, text);
    $finish;
  endtask

  // Pins change after the falling edge, one cycle a call
  task automatic idle_cycle();
    @(negedge clk);
    sample_valid   = 1'b0;
    sample_first   = 1'b0;
    segment_start  = 1'b0;
    segment_replay = 1'b0;
    config_write   = 1'b0;
  endtask

  task automatic config_set(input logic [7:0] address, input logic [31:0] data);
    config_write   = 1'b1;
    config_address = address;
    config_data    = data;
  endtask

  task automatic write_config(input logic [7:0] address, input logic [31:0] data);
    idle_cycle();
    config_set(address, data);
    idle_cycle();
  endtask

  task automatic start_set(input bit tag, input bit replay);
    segment_start           = 1'b1;
    segment_replay          = replay;
    segment_start_state     = '0;
    segment_preceding       = '0;
    segment_preceding_valid = 1'b1;
    segment_pass_tag        = tag;
  endtask

  task automatic sample_set(input int offset, input logic [31:0] data);
    sample_valid = 1'b1;
    sample_first = offset == 0;
    sample_data  = data;
  endtask

  // Entries must be exactly the expected ones, and the engine idle once
  // a pass has ended
  task automatic expect_entries(input logic [33:0] expected [$], input bit pass_ended, input string name);
    bit same;

    repeat (40) idle_cycle();
    same = entries.size() == expected.size();
    foreach (expected[i])
      if (same && entries[i] !== expected[i])
        same = 0;
    if (!same) begin
      $display("%s: %0d entries, %0d expected", name, entries.size(), expected.size());
      foreach (entries[i])
        $display("  got      %h", entries[i]);
      foreach (expected[i])
        $display("  expected %h", expected[i]);
      fail($sformatf("queue entries of %s", name));
    end
    if (pass_ended && engine_busy !== 1'b0)
      fail($sformatf("engine_busy %b after %s", engine_busy, name));
    $display("%s: %0d entries as expected", name, expected.size());
    entries.delete();
  endtask

  // One whole pass, with a configuration write beside the sample at
  // write_offset
  task automatic pass_with_write(input bit tag, input logic [31:0] samples [256], input int write_offset,
                                 input logic [7:0] address, input logic [31:0] data);
    idle_cycle();
    start_set(tag, 1'b0);
    repeat (8) idle_cycle();
    for (int offset = 0; offset < 256; offset++) begin
      sample_set(offset, samples[offset]);
      if (offset == write_offset)
        config_set(address, data);
      idle_cycle();
    end
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  // A write reaches its register one cycle after the pin register. A
  // comparator compares the sample beside the write with the old value and
  // the next one with the new value. The sequencer steps on the comparator
  // results of the sample beside the write with the new selection, because
  // the comparator result is one stage later. Writes that land half a cycle
  // early or late move the first hit.
  localparam logic [31:0] MARK = 32'hCAFE_0000;
  localparam int          AT   = 100;

  function automatic logic [31:0] background(input int offset);
    return 32'h1000_0000 + offset;
  endfunction

  task automatic test_comparator_write(input int c);
    logic [31:0] samples [256];
    logic [33:0] expected [$];

    write_config(8'(8 * c + 1), 32'hFFFF_FFFF);
    write_config(8'h80, 32'(1) << c);
    foreach (samples[i])
      samples[i] = background(i);
    for (int i = AT; i < AT + 3; i++)
      samples[i] = MARK + 32'(c);

    pass_with_write(1'b0, samples, AT, 8'(8 * c), MARK + 32'(c));
    expected = {hit_entry(1'b0, AT + 1), hit_entry(1'b0, AT + 2), end_entry(1'b0, 32'd0)};
    expect_entries(expected, 1'b1, $sformatf("comparator %0d VALUE beside a sample", c));

    write_config(8'(8 * c), 32'd0);
    write_config(8'(8 * c + 1), 32'd0);
  endtask

  task automatic test_select_write(input int c);
    logic [31:0] samples [256];
    logic [33:0] expected [$];

    write_config(8'(8 * c), MARK + 32'(c));
    write_config(8'(8 * c + 1), 32'hFFFF_FFFF);
    write_config(8'h80, 32'd0);
    foreach (samples[i])
      samples[i] = background(i);
    for (int i = AT - 1; i < AT + 2; i++)
      samples[i] = MARK + 32'(c);

    pass_with_write(1'b1, samples, AT, 8'h80, 32'(1) << c);
    expected = {hit_entry(1'b1, AT), hit_entry(1'b1, AT + 1), end_entry(1'b1, 32'd0)};
    expect_entries(expected, 1'b1, $sformatf("LEVEL_SELECT of comparator %0d beside a sample", c));

    write_config(8'(8 * c), 32'd0);
    write_config(8'(8 * c + 1), 32'd0);
  endtask

  // A replay start stops the pass in progress at once, with its sample in
  // the cycle of the pulse and every later one before the next
  // sample_first, and the abandoned pass queues no end marker. Samples of
  // the abandoned pass still arrive to the end of the next group.
  task automatic test_replay(input int cut);
    logic [33:0] expected [$];

    write_config(8'd0, 32'd0);
    write_config(8'd1, 32'd0);
    write_config(8'h80, 32'd1);

    idle_cycle();
    start_set(1'b0, 1'b0);
    repeat (8) idle_cycle();
    for (int offset = 0; offset < (cut / 4 + 2) * 4; offset++) begin
      sample_set(offset, background(offset));
      if (offset == cut)
        start_set(1'b1, 1'b1);
      if (offset < cut)
        expected.push_back(hit_entry(1'b0, offset));
      idle_cycle();
    end
    repeat (8) idle_cycle();
    for (int offset = 0; offset < 4; offset++) begin
      sample_set(offset, background(offset));
      expected.push_back(hit_entry(1'b1, offset));
      idle_cycle();
    end
    expect_entries(expected, 1'b0, $sformatf("replay at offset %0d", cut));

    // The replayed pass runs on to its end marker
    expected.delete();
    for (int offset = 4; offset < 256; offset++) begin
      sample_set(offset, background(offset));
      expected.push_back(hit_entry(1'b1, offset));
      idle_cycle();
    end
    expected.push_back(end_entry(1'b1, 32'd0));
    expect_entries(expected, 1'b1, $sformatf("end of the pass replayed at offset %0d", cut));
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    #(1.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    idle_cycle();
    rst_n = 1'b1;
    repeat (4) idle_cycle();
    engine_clock_enable = 1'b1;
    repeat (START_LEAD + 4) idle_cycle();

    for (int c = 0; c < COMPARATORS; c++)
      test_comparator_write(c);
    test_select_write(0);
    test_select_write(COMPARATORS - 1);
    test_replay(1);
    test_replay(37);

    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0 * CLK_PERIOD);
    fail("watchdog");
  end

endmodule

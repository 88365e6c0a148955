// ----------------------------------------------------------------------
// idle_power_engine_tb.sv   Engine idle and full-load activity windows
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module idle_power_engine_tb;

  // clk's period, +period_ns=... as the top-level testbench takes it
  real            PERIOD        = 10.0;
  localparam int  WINDOW_CYCLES = 1024;
  localparam int  SEGMENT       = 256;

  // The window that is dumped (idle or load) and the dump file
  string window   = "load";
  string vcd_file = "";

  // ----------------------------------------------------------------------
  // Netlist under test
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic        sample_first = 1'b0;
  logic        segment_start = 1'b0;
  logic [31:0] segment_start_state = '0;
  logic [31:0] segment_preceding = '0;
  logic        segment_preceding_valid = 1'b0;
  logic        segment_replay = 1'b0;
  logic        segment_pass_tag = 1'b0;
  logic        config_write = 1'b0;
  logic [7:0]  config_address = '0;
  logic [31:0] config_data = '0;
  logic        hit_ready = 1'b0;
  logic        engine_clock_enable = 1'b0;
  wire         hit_valid;
  wire  [33:0] hit_data;
  wire         engine_pause;
  wire         engine_busy;
  wire  [7:0]  test_scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", PERIOD));
    forever #(PERIOD / 2.0) clk = ~clk;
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
    .hit_ready               (hit_ready),
    .engine_clock_enable     (engine_clock_enable),
    .engine_pause            (engine_pause),
    .engine_busy             (engine_busy),
    .test_mode               (1'b0),
    .test_scan_enable        (1'b0),
    .test_scan_in            (8'd0),
    .test_scan_out           (test_scan_out)
  );

  // ----------------------------------------------------------------------
  // Entries leaving the queue
  // ----------------------------------------------------------------------

  int hits    = 0;
  int markers = 0;

  always @(posedge clk) begin
    if (hit_valid === 1'b1) begin
      if (hit_data[33])
        markers++;
      else
        hits++;
    end
  end

  // ----------------------------------------------------------------------
  // Trace
  // ----------------------------------------------------------------------

  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] next_sample();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  // Every input changes on the falling edge, half a cycle away from the
  // registers at the pins, since the netlist runs without delays.
  task automatic write_config(input bit [7:0] address, input bit [31:0] data);
    @(negedge clk);
    config_write   = 1'b1;
    config_address = address;
    config_data    = data;
    @(negedge clk);
    config_write   = 1'b0;
  endtask

  task automatic write_comparator(input int c, input bit [31:0] value, input bit [31:0] mask,
                                  input bit [31:0] rise, input bit [31:0] fall,
                                  input bit [15:0] low, input bit [15:0] high,
                                  input bit [4:0] offset, input bit range_enable);
    write_config(8'(8 * c + 0), value);
    write_config(8'(8 * c + 1), mask);
    write_config(8'(8 * c + 2), rise);
    write_config(8'(8 * c + 3), fall);
    write_config(8'(8 * c + 4), {high, low});
    write_config(8'(8 * c + 5), {23'd0, range_enable, 3'd0, offset});
  endtask

  // The workload setting of the top-level testbench, with comparator 0
  // widened to one sample in 16 so that passes hit several times, and
  // the four spare comparators in use.
  task automatic configure();
    @(negedge clk);
    engine_clock_enable = 1'b1;
    write_comparator(0,  32'h0000_0005, 32'h0000_000F, 32'h0,         32'h0,         16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(1,  32'h0,         32'h0,         32'h8000_0000, 32'h0,         16'h4000, 16'h7FFF, 5'd8,  1'b1);
    write_comparator(2,  32'h0000_0050, 32'h0000_00F0, 32'h0,         32'h4000_0000, 16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(3,  32'h0000_0005, 32'h0000_000F, 32'h0,         32'h4000_0000, 16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(4,  32'h1200_0000, 32'hFF00_0000, 32'h0,         32'h0,         16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(5,  32'h0,         32'h0,         32'h0000_0300, 32'h0,         16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(6,  32'h0,         32'h0,         32'h0,         32'h0001_0000, 16'h0100, 16'h01FF, 5'd0,  1'b1);
    write_comparator(7,  32'hCAFE_0000, 32'hFFFF_0000, 32'h0,         32'h0,         16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(8,  32'h0,         32'h0,         32'h0,         32'h0,         16'h8000, 16'h80FF, 5'd16, 1'b1);
    write_comparator(9,  32'h0000_0A00, 32'h0000_0F00, 32'h0010_0000, 32'h0,         16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(10, 32'h0,         32'h0,         32'h0,         32'h0000_0081, 16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(11, 32'h0,         32'h0000_0003, 32'h0,         32'h0,         16'h0000, 16'h0FFF, 5'd20, 1'b1);
    write_comparator(12, 32'h5A5A_0000, 32'h00FF_0000, 32'h0,         32'h0,         16'h2000, 16'hA000, 5'd4,  1'b1);
    write_comparator(13, 32'h0,         32'h0,         32'h0004_0000, 32'h0000_0040, 16'h0000, 16'h0000, 5'd0,  1'b0);
    write_comparator(14, 32'h0000_7700, 32'h0000_FF00, 32'h0,         32'h0,         16'h0300, 16'hF300, 5'd12, 1'b1);
    write_comparator(15, 32'h8000_0001, 32'h8000_0001, 32'h0,         32'h0200_0000, 16'h0000, 16'h0000, 5'd0,  1'b0);
    write_config(8'h80, {15'd0, 1'b0, 16'h0001});
    write_config(8'h81, 32'd1);
    write_config(8'h82, 32'd0);
    write_config(8'h84, {15'd0, 1'b0, 16'h000A});
    write_config(8'h85, 32'd3);
    write_config(8'h86, 32'd64);
    write_config(8'h88, {15'd0, 1'b1, 16'h0FF0});
    write_config(8'h89, 32'd2);
    write_config(8'h8A, 32'd10);
    write_config(8'h8C, {15'd0, 1'b0, 16'hF030});
    write_config(8'h8D, 32'd1);
    write_config(8'h8E, 32'd0);
    write_config(8'h90, 32'd1);
    repeat (3) @(negedge clk);
    engine_clock_enable = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Search at full rate
  // ----------------------------------------------------------------------

  // One sample every cycle, passes back to back, as an engine sees them
  // at the link's full rate. The start pulse comes four cycles before
  // the first sample of its pass, as the top's read pipeline gives it.
  bit [31:0] last_sample = '0;
  int        offset      = 0;
  bit        tag         = 1'b0;

  task automatic start_pass(input bit preceding_valid);
    tag                     = !tag;
    segment_start           = 1'b1;
    segment_start_state     = 32'h0;
    segment_preceding       = last_sample;
    segment_preceding_valid = preceding_valid;
    segment_pass_tag        = tag;
  endtask

  task automatic search_cycle();
    @(negedge clk);
    segment_start = 1'b0;
    if (offset == SEGMENT - 4)
      start_pass(1'b1);
    sample_valid = 1'b1;
    sample_first = (offset == 0);
    sample_data  = next_sample();
    last_sample  = sample_data;
    offset       = (offset + 1) % SEGMENT;
  endtask

  // ----------------------------------------------------------------------
  // Windows
  // ----------------------------------------------------------------------

  // A window runs from one falling edge to the falling edge a whole
  // number of cycles later, so the clock shows exactly two edges a cycle.
  realtime window_begin;

  task automatic open_window(input string name);
    if (name == window) begin
      window_begin = $realtime;
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
  endtask

  task automatic close_window(input string name);
    if (name == window) begin
      $dumpflush;
      if (name == "load" && hits == 0)
        $fatal(1, "no hit in the load window");
      $display("WINDOW %s begin %0.1f ns end %0.1f ns cycles %0d hits %0d end_markers %0d",
               name, window_begin, $realtime, WINDOW_CYCLES, hits, markers);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", vcd_file));
    if ((window != "idle" && window != "load") || vcd_file == "") begin
      $fatal(1, "give +window=idle or +window=load, and +vcd=FILE");
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    configure();

    // No search: clock enable low and the pins still
    repeat (64) @(negedge clk);
    open_window("idle");
    repeat (WINDOW_CYCLES) @(negedge clk);
    close_window("idle");

    // Full load: the first pass starts at sample 0 of the trace and
    // fills the pipeline, then the window
    engine_clock_enable = 1'b1;
    hit_ready           = 1'b1;
    @(negedge clk);
    start_pass(1'b0);
    @(negedge clk);
    segment_start = 1'b0;
    repeat (2) @(negedge clk);
    repeat (SEGMENT) search_cycle();
    hits    = 0;
    markers = 0;
    open_window("load");
    repeat (WINDOW_CYCLES) search_cycle();
    close_window("load");
  end

endmodule

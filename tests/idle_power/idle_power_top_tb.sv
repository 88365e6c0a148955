// ----------------------------------------------------------------------
// idle_power_top_tb.sv      Activity windows of the top-level workload
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module idle_power_top_tb;

  localparam bit [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam bit [15:0] CONFIG_FIRST    = 16'h0100;
  localparam bit [15:0] CONFIG_LAST     = 16'h01FF;

  // Four segments in flight before the load window opens, so that every
  // engine runs through it
  localparam int LOAD_SKIP_BEATS = 256;
  localparam int LOAD_CYCLES     = 2048;

  // The window that is dumped (idle or load) and the dump file
  string window   = "load";
  string vcd_file = "";

  // The workload run of the top-level testbench
  tse_top_tb bench ();

  // ----------------------------------------------------------------------
  // Register requests
  // ----------------------------------------------------------------------

  // The idle window is the time between the configuration and the START
  // write: it opens at the first request after the configuration writes
  // and closes at the request that starts the search.
  bit configured      = 1'b0;
  bit idle_requested  = 1'b0;
  bit start_requested = 1'b0;

  always @(posedge bench.reg_request) begin
    if (bench.reg_write && bench.reg_address >= CONFIG_FIRST && bench.reg_address <= CONFIG_LAST)
      configured = 1'b1;
    else if (configured && !start_requested && bench.reg_write && bench.reg_address == CONTROL_ADDRESS)
      start_requested = 1'b1;
    else if (configured)
      idle_requested = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Link beats
  // ----------------------------------------------------------------------

  longint beats = 0;

  always @(posedge bench.clk) begin
    if (bench.trace_valid === 1'b1 && bench.trace_ready === 1'b1)
      beats++;
  end

  // ----------------------------------------------------------------------
  // Windows
  // ----------------------------------------------------------------------

  // A window opens and closes on falling edges of clk, so the clock shows
  // two edges for every cycle counted.
  realtime window_begin;
  longint  window_cycles;
  longint  window_beats;

  task automatic open_window();
    @(negedge bench.clk);
    window_begin  = $realtime;
    window_cycles = 0;
    window_beats  = beats;
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_engine0);
    $dumpvars(1, bench.dut.u_engine1);
    $dumpvars(1, bench.dut.u_engine2);
    $dumpvars(1, bench.dut.u_engine3);
  endtask

  // Full load is the link at its full rate, one beat every cycle.
  task automatic close_window();
    $dumpflush;
    if (window == "load" && beats - window_beats != window_cycles)
      $fatal(1, "%0d beats in the %0d cycles of the load window", beats - window_beats, window_cycles);
    $display("WINDOW %s begin %0.1f ns end %0.1f ns cycles %0d beats %0d",
             window, window_begin, $realtime, window_cycles, beats - window_beats);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", vcd_file));
    if ((window != "idle" && window != "load") || vcd_file == "") begin
      $fatal(1, "give +window=idle or +window=load, and +vcd=FILE");
    end

    if (window == "idle") begin
      wait (idle_requested);
      open_window();
      while (!start_requested) begin
        @(negedge bench.clk);
        window_cycles++;
      end
      close_window();
    end else begin
      wait (beats >= LOAD_SKIP_BEATS);
      open_window();
      repeat (LOAD_CYCLES) begin
        @(negedge bench.clk);
        window_cycles++;
      end
      close_window();
    end
  end

endmodule

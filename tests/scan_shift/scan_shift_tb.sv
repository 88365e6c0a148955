// ----------------------------------------------------------------------
// scan_shift_tb.sv      Random shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  // Extra cycles after the longest chain has filled, so every chain
  // compares at least this many bits beyond its own length
  localparam int EXTRA_CYCLES = 64;

  // ----------------------------------------------------------------------
  // Clocks and test inputs
  // ----------------------------------------------------------------------

  // Both clocks shift at 40 ns, in phase
  logic clk;
  logic host_clk;

  always begin
    clk      = 1'b0;
    host_clk = 1'b0;
    #20;
    clk      = 1'b1;
    host_clk = 1'b1;
    #20;
  end

  logic              test_mode        = 1'b1;
  logic              test_scan_enable = 1'b1;
  logic [CHAINS-1:0] test_scan_in     = '0;
  wire  [CHAINS-1:0] test_scan_out;

  // ----------------------------------------------------------------------
  // Netlist under test
  // ----------------------------------------------------------------------

`ifdef SCAN_TOP
  tse_top dut (
    .clk                 (clk),
    .host_clk            (host_clk),
    .rst_n               (1'b1),
    .host_rst_n          (1'b1),
    .trace_valid         (1'b0),
    .trace_ready         (),
    .trace_data          (128'd0),
    .trace_request_valid (),
    .trace_request_ready (1'b0),
    .trace_request_beat  (),
    .trace_request_count (),
    .trace_cancel_valid  (),
    .trace_cancel_ready  (1'b0),
    .reg_request         (1'b0),
    .reg_write           (1'b0),
    .reg_address         (16'd0),
    .reg_write_data      (32'd0),
    .reg_acknowledge     (),
    .reg_read_data       (),
    .reg_interrupt       (),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_scan_in        (test_scan_in),
    .test_scan_out       (test_scan_out),
    .test_bist_mode      (1'b0),
    .test_bist_done      (),
    .test_bist_fail      ()
  );
`else
  tse_engine dut (
    .clk                     (clk),
    .rst_n                   (1'b1),
    .sample_valid            (1'b0),
    .sample_data             (32'd0),
    .sample_first            (1'b0),
    .segment_start           (1'b0),
    .segment_start_state     (32'd0),
    .segment_preceding       (32'd0),
    .segment_preceding_valid (1'b0),
    .segment_replay          (1'b0),
    .segment_pass_tag        (1'b0),
    .config_write            (1'b0),
    .config_address          (8'd0),
    .config_data             (32'd0),
    .hit_valid               (),
    .hit_data                (),
    .hit_ready               (1'b0),
    .engine_clock_enable     (1'b0),
    .engine_pause            (),
    .engine_busy             (),
    .test_mode               (test_mode),
    .test_scan_enable        (test_scan_enable),
    .test_scan_in            (test_scan_in),
    .test_scan_out           (test_scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Chain report
  // ----------------------------------------------------------------------

  int    chain_length [CHAINS];
  string chain_domain [CHAINS];
  bit    chain_listed [CHAINS];

  task automatic read_chain_report(input string path);
    int    file;
    int    fields;
    int    index;
    int    length;
    string line;
    string in_name;
    string out_name;
    string domain;
    string result;
    string first;
    string last;
    bit    passed = 1'b0;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read the chain report %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line == "result pass") begin
        passed = 1'b1;
        continue;
      end
      if (line.substr(0, 5) == "error " || line.substr(0, 6) == "result")
        $fatal(1, "scan: the chain report %s has not passed: %s", path, line);
      fields = $sscanf(line, "%d %s %s %d %s %s %s %s", index, in_name, out_name, length, domain, result, first, last);
      if (fields != 8 || line[0] < "0" || line[0] > "9")
        $fatal(1, "scan: line not understood in %s: %s", path, line);
      if (index < 0 || index >= CHAINS)
        $fatal(1, "scan: chain %0d in %s, but the netlist has %0d", index, path, CHAINS);
      if (chain_listed[index])
        $fatal(1, "scan: chain %0d listed twice in %s", index, path);
      if (result != "pass" || length < 1)
        $fatal(1, "scan: chain %0d did not pass its trace in %s", index, path);
      chain_listed[index] = 1'b1;
      chain_length[index] = length;
      chain_domain[index] = domain;
    end
    $fclose(file);
    if (!passed)
      $fatal(1, "scan: the chain report %s has not passed", path);
    foreach (chain_listed[chain])
      if (!chain_listed[chain])
        $fatal(1, "scan: chain %0d is missing from %s", chain, path);
  endtask

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  // The pattern of cycle n is applied after the falling edge and taken
  // at the rising edge n. Just before edge n, a chain of length L shows
  // the bit it took at edge n - L.
  logic [CHAINS-1:0] pattern [];
  int                checked    [CHAINS];
  int                mismatches [CHAINS];
  int                first_miss [CHAINS];

  initial begin
    string path;
    int    seed;
    int    longest;
    int    cycles;
    int    passed;
    int    failed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no chain report given (+chains=FILE)");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    read_chain_report(path);

    longest = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    cycles = 2 * longest + EXTRA_CYCLES;
    pattern = new[cycles];
    foreach (pattern[cycle])
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = 1'($urandom_range(1));
    foreach (first_miss[chain])
      first_miss[chain] = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          checked[chain]++;
          if (test_scan_out[chain] !== pattern[cycle - chain_length[chain]][chain]) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      end
      test_scan_in = pattern[cycle];
    end

    // ----------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("chain %2d  length %4d  domain %-10s pass  (%0d bits)", chain, chain_length[chain],
                 chain_domain[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  domain %-10s FAIL  (%0d of %0d bits differ, first before edge %0d)",
                 chain, chain_length[chain], chain_domain[chain], mismatches[chain], checked[chain],
                 first_miss[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// tse_host_driver.sv      Host model of the four-phase register port
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_host_driver (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic        reg_interrupt
);

  // ----------------------------------------------------------------------
  // Settings and record
  // ----------------------------------------------------------------------

  int unsigned timeout_cycles    = 2000;
  int unsigned idle_spread       = 0;
  bit          keep_across_reset = 0;

  // rst_n clears the host side of the handshake at this host_clk edge
  // after its fall
  int unsigned clock_reset_edges = 3;

  longint      transfers         = 0;
  longint      host_cycles       = 0;
  realtime     acknowledge_times  [$];
  realtime     acknowledge_widths [$];
  string       failure           = "";

  function automatic void note(input string text);
    if (failure == "") begin
      failure = text;
    end
  endfunction

  initial begin
    reg_request    = 0;
    reg_write      = 0;
    reg_address    = '0;
    reg_write_data = '0;
  end

  // ----------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------

  // The host drives and samples 1 ns after the host_clk edge, so that
  // its blocking assignments never race the design's flops.
  real     output_delay = 1.0;
  realtime aligned_time = -1.0;

  task automatic align();
    @(posedge host_clk);
    #(output_delay);
    aligned_time = $realtime;
  endtask

  task automatic ensure_aligned();
    if ($realtime != aligned_time) begin
      align();
    end
  endtask

  // One transfer. cut is set when a reset falls before the acknowledge;
  // the request is then dropped, or kept when keep_across_reset is set,
  // in which case the transfer completes as a new one after the reset.
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit cut);
    int unsigned waited;
    bit          in_reset;

    cut       = 0;
    read_data = '0;

    ensure_aligned();
    if (idle_spread != 0) begin
      repeat ($urandom_range(idle_spread)) align();
    end

    reg_write      = write;
    reg_address    = address;
    reg_write_data = write ? data : $urandom;
    reg_request    = 1;
    align();

    // Wait for the acknowledge
    waited = 0;
    while (reg_acknowledge !== 1'b1) begin
      in_reset = !host_rst_n || !rst_n;
      if (in_reset && !cut) begin
        cut = 1;
        if (!keep_across_reset) begin
          reg_request = 0;
          align();
          return;
        end
      end
      if (in_reset) begin
        waited = 0;
      end
      if (++waited > timeout_cycles) begin
        note($sformatf("host: no acknowledge for %s of 0x%04h after %0d host_clk cycles",
                       write ? "write" : "read", address, timeout_cycles));
        reg_request = 0;
        return;
      end
      align();
    end
    read_data = reg_read_data;
    if (write && reg_read_data !== 32'h0) begin
      note($sformatf("host: reg_read_data 0x%08h with the acknowledge of a write to 0x%04h", reg_read_data, address));
    end

    // Return to zero
    reg_request = 0;
    align();
    waited = 0;
    while (reg_acknowledge !== 1'b0) begin
      if (++waited > timeout_cycles) begin
        note($sformatf("host: acknowledge of 0x%04h stays high after the request fell", address));
        return;
      end
      align();
    end
    transfers++;
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit        cut;
    transfer(1, address, data, ignored, cut);
    if (cut) begin
      note($sformatf("host: write to 0x%04h cut by a reset the bench did not expect", address));
    end
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    bit cut;
    transfer(0, address, '0, data, cut);
    if (cut) begin
      note($sformatf("host: read of 0x%04h cut by a reset the bench did not expect", address));
    end
  endtask

  task automatic wait_cycles(input int unsigned count);
    repeat (count) align();
  endtask

  // Wait for reg_interrupt; returns 0 after limit host_clk cycles.
  task automatic wait_interrupt(input int unsigned limit, output bit seen);
    seen = 0;
    ensure_aligned();
    for (int unsigned i = 0; i < limit; i++) begin
      if (reg_interrupt === 1'b1) begin
        seen = 1;
        return;
      end
      align();
    end
  endtask

  // ----------------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------------

  // Every pulse of the acknowledge is logged as it happens, one that a
  // reset clears between host_clk edges included
  realtime rise_time;

  always @(posedge reg_acknowledge) begin
    if (reg_acknowledge === 1'b1) begin
      rise_time = $realtime;
      acknowledge_times.push_back(rise_time);
      acknowledge_widths.push_back(-1.0);
    end
  end

  always @(negedge reg_acknowledge) begin
    if (acknowledge_widths.size() != 0 && acknowledge_widths[$] < 0.0) begin
      acknowledge_widths[$] = $realtime - rise_time;
    end
  end

  // The acknowledge rises only on a request and falls only after it or
  // in a reset, and read data holds while it is high. From the fall of
  // host_rst_n until the host side leaves reset, at the fourth edge after
  // the rise, the acknowledge and the interrupt are low. After the edge at
  // which rst_n reaches the host side the acknowledge is low.
  logic        request_q     = 0;
  logic        acknowledge_q = 0;
  logic [31:0] read_data_q   = '0;
  int unsigned host_edges_in_reset = 0;
  int unsigned host_rise_edges     = 0;
  int unsigned judged_edge;
  bit          started             = 0;
  bit          judged;

  always @(posedge host_clk) begin
    host_cycles++;
    if (reg_acknowledge === 1'bx || reg_interrupt === 1'bx) begin
      if (host_rst_n && rst_n) begin
        note("host: reg_acknowledge or reg_interrupt unknown");
      end
    end
    // A reset that starts low acts only at the first clock edges in
    // simulation, so the outputs are judged from the third edge of a
    // reset on at the earliest.
    judged_edge = (clock_reset_edges < 2) ? 3 : clock_reset_edges + 1;
    if (!rst_n || !host_rst_n) begin
      if (host_edges_in_reset < judged_edge) begin
        host_edges_in_reset++;
      end
    end else begin
      host_edges_in_reset = 0;
    end
    judged = (rst_n && host_rst_n) || host_edges_in_reset >= judged_edge;
    if ((!rst_n || !host_rst_n) && judged && reg_acknowledge === 1'b1) begin
      note($sformatf("host: reg_acknowledge high during %s", !rst_n ? "rst_n" : "host_rst_n"));
    end
    if (!host_rst_n) begin
      host_rise_edges = 0;
    end else if (host_rise_edges < 5) begin
      host_rise_edges++;
    end
    started = started || (rst_n && host_rst_n);
    if (started && host_rise_edges <= 4 && (reg_acknowledge === 1'b1 || reg_interrupt === 1'b1)) begin
      note($sformatf("host: %s high %s", (reg_acknowledge === 1'b1) ? "reg_acknowledge" : "reg_interrupt",
                     !host_rst_n ? "during host_rst_n" : "before the host side left host_rst_n"));
    end
    if (judged && reg_acknowledge === 1'b1 && !acknowledge_q && !request_q) begin
      note("host: reg_acknowledge rose with no request");
    end
    if (reg_acknowledge === 1'b0 && acknowledge_q && request_q && rst_n && host_rst_n) begin
      note("host: reg_acknowledge fell while the request was high");
    end
    if (judged && reg_acknowledge === 1'b1 && acknowledge_q && reg_read_data !== read_data_q) begin
      note("host: reg_read_data changed while reg_acknowledge was high");
    end
    request_q     <= reg_request;
    acknowledge_q <= reg_acknowledge;
    read_data_q   <= reg_read_data;
  end

endmodule

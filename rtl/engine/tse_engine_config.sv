// ----------------------------------------------------------------------
// tse_engine_config.sv   Comparator and sequencer configuration registers
// ----------------------------------------------------------------------

module tse_engine_config #(
  parameter int COMPARATORS = 12
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_scan_enable,

  input  logic                                write,
  input  logic [7:0]                          address,
  input  logic [31:0]                         data,

  output logic [COMPARATORS-1:0][31:0]        value,
  output logic [COMPARATORS-1:0][31:0]        mask,
  output logic [COMPARATORS-1:0][31:0]        rise,
  output logic [COMPARATORS-1:0][31:0]        fall,
  output logic [COMPARATORS-1:0][15:0]        range_low,
  output logic [COMPARATORS-1:0][15:0]        range_high,
  output logic [COMPARATORS-1:0][4:0]         range_offset,
  output logic [COMPARATORS-1:0]              range_enable,

  output logic [3:0][COMPARATORS-1:0]         level_select,
  output logic [3:0]                          level_all,
  output logic [3:0][13:0]                    level_count_limit,
  output logic [3:0][15:0]                    level_timeout_limit,
  output logic [3:0]                          level_timeout_enable,
  output logic [1:0]                          last_level
);

  // ----------------------------------------------------------------------
  // Comparators
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_comparator
    logic        selected;
    logic [31:0] value_q;
    logic [31:0] mask_q;
    logic [31:0] rise_q;
    logic [31:0] fall_q;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [4:0]  offset_q;
    logic        enable_q;
    logic        comparator_clk;

    assign selected = write && !address[7] && address[6:3] == 4'(c);

    // The registers load only between searches, so their clock runs only
    // in the cycles that write them. The gate also opens in reset, since
    // the internal reset comes from a flop and a gate that stayed closed
    // would keep a random start state in the fields that are never written.
    tse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (selected || !reset_n),
      .test_enable (test_scan_enable),
      .gated_clk   (comparator_clk)
    );

    always_ff @(posedge comparator_clk or negedge reset_n) begin
      if (!reset_n) begin
        value_q  <= '0;
        mask_q   <= '0;
        rise_q   <= '0;
        fall_q   <= '0;
        low_q    <= '0;
        high_q   <= '0;
        offset_q <= '0;
        enable_q <= 1'b0;
      end else begin
        case (address[2:0])
          3'd0: value_q <= data;
          3'd1: mask_q <= data;
          3'd2: rise_q <= data;
          3'd3: fall_q <= data;
          3'd4: begin
            low_q  <= data[15:0];
            high_q <= data[31:16];
          end
          3'd5: begin
            // Offsets above 16 select 16
            offset_q <= data[4:0] > 5'd16 ? 5'd16 : data[4:0];
            enable_q <= data[8];
          end
          default: ;
        endcase
      end
    end

    assign value[c]        = value_q;
    assign mask[c]         = mask_q;
    assign rise[c]         = rise_q;
    assign fall[c]         = fall_q;
    assign range_low[c]    = low_q;
    assign range_high[c]   = high_q;
    assign range_offset[c] = offset_q;
    assign range_enable[c] = enable_q;
  end

  // ----------------------------------------------------------------------
  // Sequencer levels
  // ----------------------------------------------------------------------

  // One gate serves the four levels and the last level. It opens on any
  // write to the sequencer's part of the map, and in reset.
  logic sequencer_write;
  logic sequencer_clk;

  assign sequencer_write = write && (address[7:4] == 4'h8 || address == 8'h90);

  tse_clock_gate u_sequencer_clock_gate (
    .clk         (clk),
    .enable      (sequencer_write || !reset_n),
    .test_enable (test_scan_enable),
    .gated_clk   (sequencer_clk)
  );

  // Count and timeout are kept as the limits that the sequencer compares
  // its old count and timer with, which keeps an adder out of its loop.
  for (genvar l = 0; l < 4; l++) begin : g_level
    logic                   selected;
    logic [COMPARATORS-1:0] select_q;
    logic                   all_q;
    logic [13:0]            count_limit_q;
    logic [15:0]            timeout_limit_q;
    logic                   timeout_enable_q;

    assign selected = write && address[7:4] == 4'h8 && address[3:2] == 2'(l);

    always_ff @(posedge sequencer_clk or negedge reset_n) begin
      if (!reset_n) begin
        select_q         <= '0;
        all_q            <= 1'b0;
        count_limit_q    <= '0;
        timeout_limit_q  <= '0;
        timeout_enable_q <= 1'b0;
      end else if (selected) begin
        case (address[1:0])
          2'd0: begin
            select_q <= data[COMPARATORS-1:0];
            all_q    <= data[16];
          end
          2'd1: count_limit_q <= data[13:0] == '0 ? '0 : data[13:0] - 14'd1;
          2'd2: begin
            timeout_limit_q  <= data[15:0] - 16'd1;
            timeout_enable_q <= data[15:0] != '0;
          end
          default: ;
        endcase
      end
    end

    assign level_select[l]         = select_q;
    assign level_all[l]            = all_q;
    assign level_count_limit[l]    = count_limit_q;
    assign level_timeout_limit[l]  = timeout_limit_q;
    assign level_timeout_enable[l] = timeout_enable_q;
  end

  // ----------------------------------------------------------------------
  // Last level
  // ----------------------------------------------------------------------

  logic [1:0] last_level_q;

  always_ff @(posedge sequencer_clk or negedge reset_n) begin
    if (!reset_n)
      last_level_q <= '0;
    else if (write && address == 8'h90)
      last_level_q <= data[1:0];
  end

  assign last_level = last_level_q;

endmodule

// ----------------------------------------------------------------------
// tse_hit_queue.sv       Hit and end marker queue with pause
// ----------------------------------------------------------------------

module tse_hit_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        hit_push,
  input  logic        end_push,
  input  logic [7:0]  hit_offset,
  input  logic        entry_tag,
  input  logic [31:0] end_state,

  input  logic        ready,
  output logic        hit_valid,
  output logic [33:0] hit_data,
  output logic        pause,
  output logic        queued
);

  localparam int DEPTH   = 32;
  localparam int RESERVE = 16;

  // ----------------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------------

  logic [4:0] write_pointer_q;
  logic [4:0] read_pointer_q;
  logic [5:0] count_q;
  logic [1:0] push_count;
  logic       pop;
  logic [5:0] next_count;

  assign push_count = 2'(hit_push) + 2'(end_push);
  assign pop        = ready && count_q != '0;
  assign next_count = count_q + 6'(push_count) - 6'(pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      pause           <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 5'(push_count);
      read_pointer_q  <= read_pointer_q + 5'(pop);
      count_q         <= next_count;
      pause           <= next_count > 6'(DEPTH - RESERVE);

      // No overflow and no read of an empty queue
      assert (7'(count_q) + 7'(push_count) <= 7'(DEPTH) + 7'(pop));
      assert (!(pop && count_q == '0));
    end
  end

  assign queued = count_q != '0;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  // A hit and the end marker of offset 255 arrive together and take two
  // neighbouring entries, one in the even half and one in the odd half.
  logic [33:0] hit_entry;
  logic [33:0] end_entry;
  logic [33:0] first_entry;
  logic [33:0] even_entry;
  logic [33:0] odd_entry;
  logic [4:0]  second_pointer;

  assign hit_entry      = {1'b0, entry_tag, 24'd0, hit_offset};
  assign end_entry      = {1'b1, entry_tag, end_state};
  assign first_entry    = hit_push ? hit_entry : end_entry;
  assign even_entry     = write_pointer_q[0] ? end_entry : first_entry;
  assign odd_entry      = write_pointer_q[0] ? first_entry : end_entry;
  assign second_pointer = write_pointer_q + 5'd1;

  logic [DEPTH-1:0][33:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_enable;
    logic [33:0] entry_q;

    assign write_enable = (push_count != '0 && write_pointer_q == 5'(i))
                       || (push_count == 2'd2 && second_pointer == 5'(i));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        entry_q <= '0;
      else if (write_enable)
        entry_q <= i % 2 == 0 ? even_entry : odd_entry;
    end

    assign entries[i] = entry_q;
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
      hit_data  <= '0;
    end else begin
      hit_valid <= pop;
      if (pop)
        hit_data <= entries[read_pointer_q];
    end
  end

endmodule

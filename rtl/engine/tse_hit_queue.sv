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

  localparam int         DEPTH     = 80;
  localparam int         RESERVE   = 16;
  localparam int         END_SLOTS = 4;
  localparam logic [6:0] LAST      = 7'(DEPTH - 1);

  // ----------------------------------------------------------------------
  // Pointers and counts
  // ----------------------------------------------------------------------

  // An entry keeps its end bit, tag and bits 7:0 of the offset or the end
  // state, since a hit's bits 31:8 are 0. Bits 31:8 of each end state
  // wait in an end store of their own. Both pause the engine with room
  // for the pause loop, so neither overflows.
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic [6:0] count_q;
  logic [1:0] end_write_q;
  logic [1:0] end_read_q;
  logic [2:0] end_count_q;
  logic [1:0] push_count;
  logic       pop;
  logic       pop_end;
  logic [6:0] next_count;
  logic [2:0] next_end_count;
  logic [6:0] second_pointer;
  logic [6:0] pushed_pointer;
  logic [9:0] head_entry;

  assign push_count     = 2'(hit_push) + 2'(end_push);
  assign pop            = ready && count_q != '0;
  assign pop_end        = pop && head_entry[9];
  assign next_count     = count_q + 7'(push_count) - 7'(pop);
  assign next_end_count = end_count_q + 3'(end_push) - 3'(pop_end);
  assign second_pointer = write_pointer_q == LAST ? 7'd0 : write_pointer_q + 7'd1;
  assign pushed_pointer = push_count == 2'd2 ? (second_pointer == LAST ? 7'd0 : second_pointer + 7'd1)
                                             : push_count == 2'd1 ? second_pointer : write_pointer_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      end_write_q     <= '0;
      end_read_q      <= '0;
      end_count_q     <= '0;
      pause           <= 1'b0;
    end else begin
      write_pointer_q <= pushed_pointer;
      if (pop)
        read_pointer_q <= read_pointer_q == LAST ? 7'd0 : read_pointer_q + 7'd1;
      count_q         <= next_count;
      end_write_q     <= end_write_q + 2'(end_push);
      end_read_q      <= end_read_q + 2'(pop_end);
      end_count_q     <= next_end_count;
      pause           <= next_count > 7'(DEPTH - RESERVE) || next_end_count > 3'(END_SLOTS - 2);

      // No overflow and no read of an empty queue
      assert (8'(count_q) + 8'(push_count) <= 8'(DEPTH) + 8'(pop));
      assert (4'(end_count_q) + 4'(end_push) <= 4'(END_SLOTS) + 4'(pop_end));
      assert (!(pop && count_q == '0));
    end
  end

  assign queued = count_q != '0;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  // A hit and the end marker of offset 255 arrive together and take two
  // neighbouring entries, one in the even half and one in the odd half.
  // The entries have no reset, since the count qualifies every one.
  logic [9:0] hit_entry;
  logic [9:0] end_entry;
  logic [9:0] first_entry;
  logic [9:0] even_entry;
  logic [9:0] odd_entry;

  assign hit_entry   = {1'b0, entry_tag, hit_offset};
  assign end_entry   = {1'b1, entry_tag, end_state[7:0]};
  assign first_entry = hit_push ? hit_entry : end_entry;
  assign even_entry  = write_pointer_q[0] ? end_entry : first_entry;
  assign odd_entry   = write_pointer_q[0] ? first_entry : end_entry;

  logic [DEPTH-1:0][9:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       write_enable;
    logic [9:0] entry_q;

    assign write_enable = (push_count != '0 && write_pointer_q == 7'(i))
                       || (push_count == 2'd2 && second_pointer == 7'(i));

    always_ff @(posedge clk) begin
      if (write_enable)
        entry_q <= i % 2 == 0 ? even_entry : odd_entry;
    end

    assign entries[i] = entry_q;
  end

  logic [END_SLOTS-1:0][23:0] end_states;

  for (genvar i = 0; i < END_SLOTS; i++) begin : g_end
    logic [23:0] end_q;

    always_ff @(posedge clk) begin
      if (end_push && end_write_q == 2'(i))
        end_q <= end_state[31:8];
    end

    assign end_states[i] = end_q;
  end

  assign head_entry = entries[read_pointer_q];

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
        hit_data <= {head_entry[9:8], head_entry[9] ? end_states[end_read_q] : 24'd0, head_entry[7:0]};
    end
  end

endmodule

// Window indices of the slice's own writes, in sequence order
module pwo_slice_order
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int TAG_W = $clog2(WINDOW_DEPTH),
  localparam int POINTER_W = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [TAG_W-1:0] push_index,
  input  logic             pop,
  output logic             head_valid,
  output logic [TAG_W-1:0] head_index
);

  // One entry per data slot, so it cannot overflow. Pushes come on even
  // cycles and pops on odd ones, never both in one cycle.
  logic [TAG_W-1:0]   entries [SLOTS];
  logic [POINTER_W-1:0] write_q;
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W:0]   count_q;
  logic [POINTER_W-1:0] read_next;

  assign read_next = read_q + 1'b1;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_q] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      head_index <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
        count_q <= count_q + 1'b1;
      end else if (pop) begin
        read_q <= read_next;
        count_q <= count_q - 1'b1;
      end

      if (push && count_q == '0) begin
        head_index <= push_index;
      end else if (pop) begin
        head_index <= entries[read_next];
      end
    end
  end

  assign head_valid = count_q != '0;

endmodule

// Sequence numbers of the slice's own writes, in sequence order
module pwo_slice_order
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int POINTER_W = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [SEQ_W-1:0] push_seq,
  input  logic             pop,
  output logic             head_valid,
  output logic [SEQ_W-1:0] head_seq
);

  // One entry per data slot, so it cannot overflow. Pushes come on even
  // cycles and pops on odd ones, never both in one cycle.
  logic [SEQ_W-1:0]   entries [SLOTS];
  logic [POINTER_W-1:0] write_q;
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W:0]   count_q;
  logic [POINTER_W-1:0] read_next;

  assign read_next = read_q + 1'b1;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_q] <= push_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      head_seq <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
        count_q <= count_q + 1'b1;
      end else if (pop) begin
        read_q <= read_next;
        count_q <= count_q - 1'b1;
      end

      if (push && count_q == '0) begin
        head_seq <= push_seq;
      end else if (pop) begin
        head_seq <= entries[read_next];
      end
    end
  end

  assign head_valid = count_q != '0;

endmodule

// Free list of the data buffer slots
module pwo_slice_slots
  import pwo_pkg::*;
#(
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              allocate,
  input  logic              free,
  output logic              slot_ready,
  output logic [SLOT_W-1:0] slot
);

  // Writes drain and are written back in the slice's own sequence order, so
  // slots are freed in the order they were taken and the free list is a ring.
  logic [SLOT_W:0] taken_q;
  logic [SLOT_W:0] freed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      freed_q <= '0;
    end else begin
      if (allocate) begin
        taken_q <= taken_q + 1'b1;
      end
      if (free) begin
        freed_q <= freed_q + 1'b1;
      end
    end
  end

  assign slot_ready = (taken_q - freed_q) != (SLOT_W + 1)'(SLOTS);
  assign slot = taken_q[SLOT_W-1:0];

endmodule

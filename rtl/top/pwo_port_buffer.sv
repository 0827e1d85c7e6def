// Root-port landing buffer
//
// A write lands straight in one of two entry registers, used in turn, and
// the allocator remembers which entry holds which write. The home slice of
// each write is decoded as it lands and kept in age order. Ready is
// registered and looks at the occupancy after this cycle's accept and drain,
// so a port sending one write every cycle is not throttled.
module pwo_port_buffer
  import pwo_pkg::*;
#(
  parameter int WRITE_W = ADDR_W + ATTR_W + MASK_W + DATA_W + ECC_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,

  input  logic                    in_valid,
  input  logic [WRITE_W-1:0]      in_write,
  output logic                    in_ready,
  output logic                    accepted,

  input  logic [1:0]              drain,
  output logic [1:0]              count,
  output logic                    write_slot,
  output logic [1:0][WRITE_W-1:0] slot_write,
  output logic [SLICES-1:0]       first_home,
  output logic [SLICES-1:0]       second_home
);

  logic [1:0]             slot_load;
  logic [1:0]             slot_clk;
  logic [WRITE_W-1:0]     slot0_write;
  logic [WRITE_W-1:0]     slot1_write;
  logic [1:0]             count_after [3];
  logic                   ready_after [3];
  logic [SLICES-1:0]      first_after [3];
  logic [SLICES-1:0]      second_after [3];
  logic [SLICES-1:0]      in_home;

  assign accepted = in_valid && in_ready;

  // Entry registers
  // The entry that write_slot names is free whenever ready is high (ready
  // promises at most one write held), so it is clocked on ready alone and
  // takes whatever the bus carries; only an accepted write counts. The
  // incoming valid stays off the gates' enables, which are clocked well
  // ahead of the registers they gate.
  assign slot_load[0] = in_ready && !write_slot;
  assign slot_load[1] = in_ready && write_slot;

  pwo_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (slot_load[0]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk[0])
  );

  pwo_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (slot_load[1]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0_write <= in_write;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_write <= in_write;
  end

  assign slot_write = {slot1_write, slot0_write};

  // Pointers and occupancy
  // Every value that depends on the drain is formed for 0, 1 and 2 drained
  // writes, and the drain, which comes late from the stamp decision, only
  // selects among them.
  always_comb begin
    for (int drained = 0; drained < 3; drained++) begin
      count_after[drained] = 2'(3'(count) + 3'(accepted) - 3'(drained));
      ready_after[drained] = enable && 3'(count) + 3'(accepted) <= 3'(drained + 1);
      first_after[drained] = 3'(count) == 3'(drained) ? in_home : (drained == 0 ? first_home : second_home);
      second_after[drained] = 3'(count) == 3'(drained + 1) ? in_home : second_home;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_after[drain];
      write_slot <= write_slot ^ accepted;
      in_ready <= ready_after[drain];
    end
  end

  // Home slices in age order
  always_comb begin
    in_home = '0;
    in_home[home_slice(in_write[ADDR_W-1:0])] = 1'b1;
  end

  always_ff @(posedge clk) begin
    first_home <= first_after[drain];
    second_home <= second_after[drain];
  end

  // Assertions count from the first reset, since registers start at any
  // value. The flag drives nothing else, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Drain never exceeds the occupancy, a full buffer never accepts, and a
  // ready buffer holds at most one write, so the entry it loads is free
  a_drain_within_count: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) drain <= count);
  a_load_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_ready || count <= 2'd1);
  a_accept_with_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !accepted || count - drain <= 2'd1);

endmodule

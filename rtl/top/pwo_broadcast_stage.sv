// Broadcast stage at the centre of the spine
//
// The allocator's bus registers at the west end drive slices 0, 1, 4 and 5
// directly. For slices 2, 3, 6 and 7 this stage, placed beside the release
// sequencer, registers both buses once more, so a far slice takes each write
// one cycle after a near slice would have, with both buses in the same cycle.
// The far slices' queue credits go back to the allocator through a register
// here as well.
module pwo_broadcast_stage
  import pwo_pkg::*;
#(
  parameter int FAR = 4,
  parameter int SEQ_W = 9,
  parameter int WRITE_W = ADDR_W + ATTR_W + MASK_W + DATA_W + ECC_W
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [FAR-1:0]            west_bus0_valid,
  input  logic [SEQ_W-1:0]          west_bus0_seq,
  input  logic [WRITE_W-1:0]        west_bus0_write,
  input  logic [FAR-1:0]            west_bus1_valid,
  input  logic [SEQ_W-1:0]          west_bus1_seq,
  input  logic [WRITE_W-1:0]        west_bus1_write,

  output logic [FAR-1:0]            bus0_valid,
  output logic [SEQ_W-1:0]          bus0_seq,
  output logic [WRITE_W-1:0]        bus0_write,
  output logic [FAR-1:0]            bus1_valid,
  output logic [SEQ_W-1:0]          bus1_seq,
  output logic [WRITE_W-1:0]        bus1_write,

  input  logic [FAR-1:0][1:0]       slice_queue_credit,
  output logic [FAR-1:0][1:0]       queue_credit
);

  logic bus0_clk;
  logic bus1_clk;

  // Valids and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus0_valid <= '0;
      bus1_valid <= '0;
      queue_credit <= '0;
    end else begin
      bus0_valid <= west_bus0_valid;
      bus1_valid <= west_bus1_valid;
      queue_credit <= slice_queue_credit;
    end
  end

  // Data fields
  // Each bus loads only when it carries a write for a far slice. The enables
  // come straight from the west valid registers.
  pwo_clock_gate u_bus0_gate (
    .clk       (clk),
    .enable    (|west_bus0_valid),
    .scan_en   (scan_en),
    .gated_clk (bus0_clk)
  );

  pwo_clock_gate u_bus1_gate (
    .clk       (clk),
    .enable    (|west_bus1_valid),
    .scan_en   (scan_en),
    .gated_clk (bus1_clk)
  );

  always_ff @(posedge bus0_clk) begin
    bus0_seq <= west_bus0_seq;
    bus0_write <= west_bus0_write;
  end

  always_ff @(posedge bus1_clk) begin
    bus1_seq <= west_bus1_seq;
    bus1_write <= west_bus1_write;
  end

endmodule

// Ownership request port of the home slice
module pwo_slice_request
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              credit_return,

  input  logic              queue_valid,
  input  logic [ADDR_W-1:0] queue_addr,
  input  logic [SEQ_W-1:0]  queue_tag,
  input  logic              queue_tag_held,
  output logic              queue_take,

  input  logic              retry_valid,
  input  logic              retry_waiting,
  input  logic [ADDR_W-1:0] retry_addr,
  input  logic [SEQ_W-1:0]  retry_tag,
  output logic              retry_take,

  output logic              llc_req_valid,
  output logic [ADDR_W-1:0] llc_req_addr,
  output logic [SEQ_W-1:0]  llc_req_tag
);

  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  logic [CREDIT_W-1:0] credits_q;
  logic                has_credit;
  logic                send;

  // New requests after recalls go first, because their writes hold the
  // pointer, so no fresh request leaves while a returned write still waits.
  // A request whose tag is still held by the write two windows older waits for
  // that write-back, so that no two open requests on the link share a tag.
  assign has_credit = credits_q != '0;
  assign retry_take = retry_valid & has_credit;
  assign queue_take = queue_valid & has_credit & ~retry_waiting & ~queue_tag_held;
  assign send = retry_take | queue_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(REQ_CREDITS);
      llc_req_valid <= 1'b0;
    end else begin
      credits_q <= credits_q + CREDIT_W'(credit_return) - CREDIT_W'(send);
      llc_req_valid <= send;
    end
  end

  // Request registers, behind a gate of their own
  logic send_clk;

  pwo_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    llc_req_addr <= retry_valid ? retry_addr : queue_addr;
    llc_req_tag <= retry_valid ? retry_tag : queue_tag;
  end

endmodule

// Release window state of the home slice
//
// Every window index keeps held, wrap, committed, released and early in
// flops. LLC tags carry the full sequence number, and the tag bit above the
// index is compared with wrap. A grant commits the write that holds the index
// with that wrap, or marks the index early when the granted write still waits
// in the queue. As the pointer passes an index it is released, and ack_vec
// reports the committed writes among the 32 sequences from the pointer. The
// pointer register also keeps the pointer in decoded form, so the release and
// ack terms of each index are a single AND-OR of registered signals. The
// per-index state is clocked by one gate per block of 32 indices, open only in
// a cycle with an event in that block.
module pwo_slice_window
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [SEQ_W-1:0]      rel_ptr,
  output logic [SEQ_W-1:0]      pointer,
  output logic [ACK_W-1:0]      ack_vec,

  input  logic                  drain_valid,
  input  logic [SEQ_W-1:0]      drain_seq,
  input  logic                  free_valid,
  input  logic [TAG_W-1:0]      free_index,
  input  logic                  grant_valid,
  input  logic [SEQ_W-1:0]      grant_tag,
  input  logic                  recall_valid,
  input  logic [SEQ_W-1:0]      recall_tag,

  input  logic [1:0][TAG_W-1:0] head_index,
  output logic [1:0]            head_held,
  input  logic [SEQ_W-1:0]      request_tag,
  output logic                  request_held,
  input  logic [TAG_W-1:0]      order_index,
  output logic                  order_released,
  output logic                  recall_answered,
  input  logic [SEQ_W-1:0]      check_tag,
  output logic                  check_released
);

  localparam int OFFSET_W = $clog2(ACK_W);
  localparam int BLOCKS = WINDOW_DEPTH / ACK_W;
  localparam int BLOCK_W = TAG_W - OFFSET_W;

  // Pointer register and its decodes
  logic [SEQ_W-1:0]   pointer_q;
  logic [SEQ_W-1:0]   pointer_next;
  logic [BLOCK_W-1:0] old_block;
  logic [BLOCK_W-1:0] new_block;
  logic [OFFSET_W-1:0] old_offset;
  logic [OFFSET_W-1:0] new_offset;
  logic               crossed;

  logic [BLOCKS-1:0]  ack_first_block_d;
  logic [BLOCKS-1:0]  ack_second_block_d;
  logic [BLOCKS-1:0]  ack_wrap_d;
  logic [ACK_W-1:0]   ack_upper_d;
  logic [BLOCKS-1:0]  pass_first_block_d;
  logic [BLOCKS-1:0]  pass_second_block_d;
  logic [BLOCKS-1:0]  pass_wrap_d;
  logic [ACK_W-1:0]   pass_first_mask_d;
  logic [ACK_W-1:0]   pass_second_mask_d;

  logic [BLOCKS-1:0]  ack_first_block_q;
  logic [BLOCKS-1:0]  ack_second_block_q;
  logic [BLOCKS-1:0]  ack_wrap_q;
  logic [ACK_W-1:0]   ack_upper_q;
  logic [BLOCKS-1:0]  pass_first_block_q;
  logic [BLOCKS-1:0]  pass_second_block_q;
  logic [BLOCKS-1:0]  pass_wrap_q;
  logic [ACK_W-1:0]   pass_first_mask_q;
  logic [ACK_W-1:0]   pass_second_mask_q;

  assign pointer_next = rst_n ? rel_ptr : '0;
  assign old_block = pointer_q[TAG_W-1:OFFSET_W];
  assign old_offset = pointer_q[OFFSET_W-1:0];
  assign new_block = pointer_next[TAG_W-1:OFFSET_W];
  assign new_offset = pointer_next[OFFSET_W-1:0];
  assign crossed = new_block != old_block;

  // The window [P, P + 32) covers the offsets from P upward in P's block and
  // the offsets below P in the next block. A block below P's block can only
  // be that next block after the index wraps, so its sequences carry the
  // other wrap bit.
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      ack_first_block_d[block] = new_block == BLOCK_W'(block);
      ack_second_block_d[block] = new_block + 1'b1 == BLOCK_W'(block);
      ack_wrap_d[block] = pointer_next[SEQ_W-1] ^ (BLOCK_W'(block) < new_block);
      pass_first_block_d[block] = old_block == BLOCK_W'(block);
      pass_second_block_d[block] = old_block + 1'b1 == BLOCK_W'(block);
      pass_wrap_d[block] = pointer_q[SEQ_W-1] ^ (BLOCK_W'(block) < old_block);
    end
    for (int offset = 0; offset < ACK_W; offset++) begin
      ack_upper_d[offset] = OFFSET_W'(offset) >= new_offset;
      pass_first_mask_d[offset] = rst_n & (OFFSET_W'(offset) >= old_offset) & (crossed | (OFFSET_W'(offset) < new_offset));
      pass_second_mask_d[offset] = rst_n & crossed & (OFFSET_W'(offset) < new_offset);
    end
  end

  always_ff @(posedge clk) begin
    pointer_q <= pointer_next;
    ack_first_block_q <= ack_first_block_d;
    ack_second_block_q <= ack_second_block_d;
    ack_wrap_q <= ack_wrap_d;
    ack_upper_q <= ack_upper_d;
    pass_first_block_q <= pass_first_block_d;
    pass_second_block_q <= pass_second_block_d;
    pass_wrap_q <= pass_wrap_d;
    pass_first_mask_q <= pass_first_mask_d;
    pass_second_mask_q <= pass_second_mask_d;
  end

  // Per-index state
  logic [WINDOW_DEPTH-1:0] held_q;
  logic [WINDOW_DEPTH-1:0] wrap_q;
  logic [WINDOW_DEPTH-1:0] committed_q;
  logic [WINDOW_DEPTH-1:0] released_q;
  logic [WINDOW_DEPTH-1:0] early_q;

  logic [WINDOW_DEPTH-1:0] held_d;
  logic [WINDOW_DEPTH-1:0] wrap_d;
  logic [WINDOW_DEPTH-1:0] committed_d;
  logic [WINDOW_DEPTH-1:0] released_d;
  logic [WINDOW_DEPTH-1:0] early_d;

  logic [WINDOW_DEPTH-1:0] drain_hit;
  logic [WINDOW_DEPTH-1:0] free_hit;
  logic [WINDOW_DEPTH-1:0] grant_hit;
  logic [WINDOW_DEPTH-1:0] recall_hit;
  logic [WINDOW_DEPTH-1:0] pass_hit;
  logic [WINDOW_DEPTH-1:0] grant_holder;
  logic [WINDOW_DEPTH-1:0] recall_holder;
  logic [WINDOW_DEPTH-1:0] recall_clear;
  logic [WINDOW_DEPTH-1:0] recall_queued;

  always_comb begin
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      drain_hit[index] = drain_valid & (drain_seq[TAG_W-1:0] == TAG_W'(index));
      free_hit[index] = free_valid & (free_index == TAG_W'(index));
      grant_hit[index] = grant_valid & (grant_tag[TAG_W-1:0] == TAG_W'(index));
      recall_hit[index] = recall_valid & (recall_tag[TAG_W-1:0] == TAG_W'(index));
      grant_holder[index] = held_q[index] & (wrap_q[index] == grant_tag[SEQ_W-1]) & ~released_q[index];
      recall_holder[index] = held_q[index] & (wrap_q[index] == recall_tag[SEQ_W-1]);
    end
  end

  // Release as the pointer passes
  for (genvar index = 0; index < WINDOW_DEPTH; index++) begin : g_pass
    localparam int BLOCK = index / ACK_W;
    localparam int OFFSET = index % ACK_W;

    logic in_range;

    assign in_range = (pass_first_block_q[BLOCK] & pass_first_mask_q[OFFSET]) | (pass_second_block_q[BLOCK] & pass_second_mask_q[OFFSET]);
    assign pass_hit[index] = held_q[index] & (wrap_q[index] == pass_wrap_q[BLOCK]) & in_range;
  end

  // A grant commits the holder only when the wrap matches and the holder is
  // unreleased. Otherwise it belongs to the write that still waits in the
  // queue for this index, which is also the case while the index is held by
  // the write one window older. A recall with the holder's wrap drops its
  // commit, or is answered by the write-back once released. Any other recall
  // is for the queued write and drops its early grant. Note that released
  // implies held, and committed implies held and not released.
  assign recall_clear = recall_hit & recall_holder & ~released_q;
  assign recall_queued = recall_hit & ~recall_holder;

  always_comb begin
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      held_d[index] = drain_hit[index] | (held_q[index] & ~free_hit[index]);
      wrap_d[index] = drain_hit[index] ? drain_seq[SEQ_W-1] : wrap_q[index];
      released_d[index] = ~drain_hit[index] & ~free_hit[index] & (released_q[index] | pass_hit[index]);

      if (drain_hit[index]) begin
        committed_d[index] = (early_q[index] | grant_hit[index]) & ~recall_hit[index];
      end else if (pass_hit[index] | recall_clear[index]) begin
        committed_d[index] = 1'b0;
      end else begin
        committed_d[index] = committed_q[index] | (grant_hit[index] & grant_holder[index]);
      end

      if (drain_hit[index] | recall_queued[index]) begin
        early_d[index] = 1'b0;
      end else begin
        early_d[index] = early_q[index] | (grant_hit[index] & ~grant_holder[index]);
      end
    end
  end

  // Block clock gates
  // Every gate sits on the slice's clock pin beside the root gate, since a
  // gate below the root would force the root gate's clock earlier. Each
  // enable must hold every event that can change a bit of its block: a free
  // left out would keep the index held and stop the slice at the next wrap.
  logic [BLOCKS-1:0] block_enable;
  logic              pass_first_any;
  logic              pass_second_any;

  assign pass_first_any = |pass_first_mask_q;
  assign pass_second_any = |pass_second_mask_q;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block_gate
    localparam int LOW = block * ACK_W;

    logic block_clk;

    assign block_enable[block] = (drain_valid & (drain_seq[TAG_W-1:OFFSET_W] == BLOCK_W'(block)))
                               | (free_valid & (free_index[TAG_W-1:OFFSET_W] == BLOCK_W'(block)))
                               | (grant_valid & (grant_tag[TAG_W-1:OFFSET_W] == BLOCK_W'(block)))
                               | (recall_valid & (recall_tag[TAG_W-1:OFFSET_W] == BLOCK_W'(block)))
                               | (pass_first_block_q[block] & pass_first_any)
                               | (pass_second_block_q[block] & pass_second_any)
                               | ~rst_n;

    pwo_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (block_enable[block]),
      .scan_en   (scan_en),
      .gated_clk (block_clk)
    );

    logic [ACK_W-1:0] held_block_q;
    logic [ACK_W-1:0] wrap_block_q;
    logic [ACK_W-1:0] committed_block_q;
    logic [ACK_W-1:0] released_block_q;
    logic [ACK_W-1:0] early_block_q;

    always_ff @(posedge block_clk) begin
      if (!rst_n) begin
        held_block_q <= '0;
        wrap_block_q <= '0;
        committed_block_q <= '0;
        released_block_q <= '0;
        early_block_q <= '0;
      end else begin
        held_block_q <= held_d[LOW +: ACK_W];
        wrap_block_q <= wrap_d[LOW +: ACK_W];
        committed_block_q <= committed_d[LOW +: ACK_W];
        released_block_q <= released_d[LOW +: ACK_W];
        early_block_q <= early_d[LOW +: ACK_W];
      end
    end

    assign held_q[LOW +: ACK_W] = held_block_q;
    assign wrap_q[LOW +: ACK_W] = wrap_block_q;
    assign committed_q[LOW +: ACK_W] = committed_block_q;
    assign released_q[LOW +: ACK_W] = released_block_q;
    assign early_q[LOW +: ACK_W] = early_block_q;
  end

  // Commit acknowledge
  logic [ACK_W-1:0] ack_d;

  for (genvar offset = 0; offset < ACK_W; offset++) begin : g_ack
    logic [BLOCKS-1:0] term;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      localparam int INDEX = block * ACK_W + offset;

      logic in_window;

      assign in_window = (ack_first_block_q[block] & ack_upper_q[offset]) | (ack_second_block_q[block] & ~ack_upper_q[offset]);
      assign term[block] = in_window & committed_q[INDEX] & (wrap_q[INDEX] == ack_wrap_q[block]);
    end

    assign ack_d[offset] = |term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_vec <= '0;
    end else begin
      ack_vec <= ack_d;
    end
  end

  // Lookups
  assign pointer = pointer_q;
  assign head_held[0] = held_q[head_index[0]];
  assign head_held[1] = held_q[head_index[1]];
  // A request waits only for a holder with its own tag, two windows older.
  // The holder one window older has the other wrap and does not block.
  assign request_held = held_q[request_tag[TAG_W-1:0]] & (wrap_q[request_tag[TAG_W-1:0]] == request_tag[SEQ_W-1]);
  assign order_released = released_q[order_index];
  assign recall_answered = released_q[recall_tag[TAG_W-1:0]] & (wrap_q[recall_tag[TAG_W-1:0]] == recall_tag[SEQ_W-1]);
  assign check_released = released_q[check_tag[TAG_W-1:0]] & (wrap_q[check_tag[TAG_W-1:0]] == check_tag[SEQ_W-1]);

  // Closed blocks hold their state
  // Assertions count from the first reset, since registers start at any
  // value. The flag drives nothing else, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block_check
    localparam int LOW = block * ACK_W;

    a_closed_block_holds: assert property (@(posedge clk) disable iff (!reset_seen)
      block_enable[block]
      || ({held_d[LOW +: ACK_W], wrap_d[LOW +: ACK_W], committed_d[LOW +: ACK_W], released_d[LOW +: ACK_W], early_d[LOW +: ACK_W]}
          == {held_q[LOW +: ACK_W], wrap_q[LOW +: ACK_W], committed_q[LOW +: ACK_W], released_q[LOW +: ACK_W], early_q[LOW +: ACK_W]}));
  end

endmodule

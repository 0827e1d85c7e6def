// Recall handling of the home slice
//
// The window drops the commit (or early grant) of a recalled write at once.
// We then wait WAIT_CYCLES, longer than the commit loop, so that a pointer
// move built on the old ack reaches the slice first. A write released by then
// is answered by its write-back. Otherwise we return the line and mark its
// window index pending, and the unit is free for the next recall. The pending
// writes ask again one at a time, each with its address taken from the queue
// entry or, once the write has drained, from the window header on an odd
// cycle, and each waits for its request credit in a register of its own.
module pwo_slice_recall
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  parameter int WAIT_CYCLES = 8,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = $clog2(WINDOW_DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              recall_valid,
  input  logic [SEQ_W-1:0]  recall_tag,
  input  logic              recall_answered,

  output logic [SEQ_W-1:0]  check_tag,
  input  logic              check_released,
  input  logic              writeback_start,
  input  logic [SEQ_W-1:0]  writeback_tag,
  input  logic [SEQ_W-1:0]  pointer,

  output logic [SEQ_W-1:0]  lookup_tag,
  input  logic              lookup_found,
  input  logic [ADDR_W-1:0] lookup_addr,

  output logic              read_request,
  output logic [TAG_W-1:0]  read_index,
  input  logic              read_granted,
  input  logic [ADDR_W-1:0] read_addr,

  output logic              retry_valid,
  output logic              retry_waiting,
  output logic [ADDR_W-1:0] retry_addr,
  output logic [SEQ_W-1:0]  retry_tag,
  input  logic              retry_take,

  output logic              llc_rtn_valid,
  output logic [SEQ_W-1:0]  llc_rtn_tag,

  output logic              busy
);

  localparam int COUNT_W = $clog2(WAIT_CYCLES + 1);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CHECK
  } state_t;

  typedef enum logic [2:0] {
    FREE,
    LOOKUP,
    READ,
    CAPTURE,
    HOLD
  } retry_state_t;

  state_t             state_q;
  logic [SEQ_W-1:0]   tag_q;
  logic               released_q;
  logic [COUNT_W-1:0] count_q;

  // A recall that comes while the previous one is still being served waits
  // here. The agent can send it as soon as it sees the previous write-back,
  // which may leave before the previous wait has ended.
  logic               stash_valid_q;
  logic [SEQ_W-1:0]   stash_tag_q;
  logic               stash_released_q;

  logic               arrival;
  logic               start_stash;
  logic               start_arrival;
  logic               released_now;
  logic               stash_released_now;
  logic               answered;
  logic               returned;

  assign arrival = recall_valid & ~recall_answered;
  assign start_stash = (state_q == IDLE) & stash_valid_q;
  assign start_arrival = (state_q == IDLE) & ~stash_valid_q & arrival;

  // Any write-back of the tag after the recall is the recalled write's own.
  // The full tag is compared, because a recall of a queued write must not be
  // answered by the write-back of the released write one window older.
  assign released_now = writeback_start & (writeback_tag == tag_q);
  assign stash_released_now = writeback_start & (writeback_tag == stash_tag_q);
  assign answered = released_q | released_now | check_released;
  assign returned = (state_q == CHECK) & ~answered;

  // Unit clock gate
  logic unit_clk;

  pwo_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (arrival | busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      tag_q <= '0;
      released_q <= 1'b0;
      count_q <= '0;
      stash_valid_q <= 1'b0;
      stash_tag_q <= '0;
      stash_released_q <= 1'b0;
    end else begin
      if (start_stash) begin
        stash_valid_q <= 1'b0;
      end else if (arrival && !start_arrival) begin
        stash_valid_q <= 1'b1;
        stash_tag_q <= recall_tag;
        stash_released_q <= 1'b0;
      end else if (stash_valid_q && stash_released_now) begin
        stash_released_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (start_stash) begin
            state_q <= WAIT;
            tag_q <= stash_tag_q;
            released_q <= stash_released_q | stash_released_now;
            count_q <= COUNT_W'(WAIT_CYCLES - 1);
          end else if (start_arrival) begin
            state_q <= WAIT;
            tag_q <= recall_tag;
            released_q <= 1'b0;
            count_q <= COUNT_W'(WAIT_CYCLES - 1);
          end
        end
        WAIT: begin
          released_q <= released_q | released_now;
          count_q <= count_q - 1'b1;
          if (count_q == '0) begin
            state_q <= CHECK;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign check_tag = tag_q;

  // Return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_rtn_valid <= 1'b0;
    end else begin
      llc_rtn_valid <= returned;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state_q == CHECK) begin
      llc_rtn_tag <= tag_q;
    end
  end

  // Pending new requests, one bit per window index
  // Every unreleased write lies in [pointer, pointer + WINDOW_DEPTH), so
  // the pending writes have distinct indices, and the pointer gives each its
  // wrap bit. A write is returned at most once before its new request leaves,
  // since the agent must grant it again before it can recall it, so a bit is
  // never set twice and none is lost.
  retry_state_t            retry_state_q;
  logic [SEQ_W-1:0]        retry_tag_q;
  logic [ADDR_W-1:0]       addr_q;
  logic [WINDOW_DEPTH-1:0] pending_q;
  logic                    pending_any;
  logic [TAG_W-1:0]        pick_index;
  logic [SEQ_W-1:0]        pick_tag;
  logic                    taken;
  logic                    pick;

  function automatic logic [TAG_W-1:0] lowest(input logic [WINDOW_DEPTH-1:0] bits);
    logic [WINDOW_DEPTH-1:0]            any;
    logic [WINDOW_DEPTH-1:0][TAG_W-1:0] index;
    for (int leaf = 0; leaf < WINDOW_DEPTH; leaf++) begin
      any[leaf] = bits[leaf];
      index[leaf] = TAG_W'(leaf);
    end
    for (int width = WINDOW_DEPTH / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        index[node] = any[2*node] ? index[2*node] : index[2*node+1];
        any[node] = any[2*node] | any[2*node+1];
      end
    end
    return index[0];
  endfunction

  assign pending_any = |pending_q;
  assign pick_index = lowest(pending_q);
  assign pick_tag = {pointer[SEQ_W-1] ^ (pick_index < pointer[TAG_W-1:0]), pick_index};
  assign taken = retry_state_q == LOOKUP;
  assign pick = pending_any & ((retry_state_q == FREE) | ((retry_state_q == HOLD) & retry_take));

  logic pending_clk;

  pwo_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (returned | taken | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int index = 0; index < WINDOW_DEPTH; index++) begin
        pending_q[index] <= (returned & (tag_q[TAG_W-1:0] == TAG_W'(index)))
                          | (pending_q[index] & ~(taken & (retry_tag_q[TAG_W-1:0] == TAG_W'(index))));
      end
    end
  end

  // Address of the chosen write, then its request
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      retry_state_q <= FREE;
    end else begin
      case (retry_state_q)
        FREE: begin
          if (pick) begin
            retry_state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_found) begin
            retry_state_q <= HOLD;
          end else begin
            retry_state_q <= READ;
          end
        end
        READ: begin
          if (read_granted) begin
            retry_state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          retry_state_q <= HOLD;
        end
        HOLD: begin
          if (pick) begin
            retry_state_q <= LOOKUP;
          end else if (retry_take) begin
            retry_state_q <= FREE;
          end
        end
        default: begin
          retry_state_q <= FREE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pick) begin
      retry_tag_q <= pick_tag;
    end
    if (retry_state_q == LOOKUP) begin
      addr_q <= lookup_addr;
    end else if (retry_state_q == CAPTURE) begin
      addr_q <= read_addr;
    end
  end

  assign lookup_tag = retry_tag_q;
  assign read_request = retry_state_q == READ;
  assign read_index = retry_tag_q[TAG_W-1:0];
  assign retry_valid = retry_state_q == HOLD;
  assign retry_waiting = (retry_state_q != FREE) | pending_any;
  assign retry_addr = addr_q;
  assign retry_tag = retry_tag_q;

  assign busy = (state_q != IDLE) | stash_valid_q | retry_waiting;

  // Returns never meet a pending index
  // Assertions count from the first reset, since registers start at any
  // value. The flag drives nothing else, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_pending_set_once: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !returned || (!pending_q[tag_q[TAG_W-1:0]]
                  && !(retry_state_q != FREE && retry_tag_q[TAG_W-1:0] == tag_q[TAG_W-1:0])));

endmodule

// Recall handling of the home slice
//
// The window drops the commit (or early grant) of a recalled write at once.
// We then wait WAIT_CYCLES, longer than the commit loop, so that a pointer
// move built on the old ack reaches the slice first. A write released by then
// is answered by its write-back. Otherwise we return the line and send a new
// request with the same tag, its address taken from the queue entry or, once
// the write has drained, from the window header on an odd cycle.
module pwo_slice_recall
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  parameter int WAIT_CYCLES = 8,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1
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

  output logic [SEQ_W-1:0]  lookup_tag,
  input  logic              lookup_found,
  input  logic [ADDR_W-1:0] lookup_addr,

  output logic              read_request,
  input  logic              read_granted,
  input  logic [ADDR_W-1:0] read_addr,

  output logic              retry_valid,
  output logic [ADDR_W-1:0] retry_addr,
  output logic [SEQ_W-1:0]  retry_tag,
  input  logic              retry_take,

  output logic              llc_rtn_valid,
  output logic [SEQ_W-1:0]  llc_rtn_tag,

  output logic              busy
);

  localparam int COUNT_W = $clog2(WAIT_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CHECK,
    READ,
    CAPTURE,
    RETRY
  } state_t;

  state_t             state_q;
  logic [SEQ_W-1:0]   tag_q;
  logic               released_q;
  logic [COUNT_W-1:0] count_q;
  logic [ADDR_W-1:0]  addr_q;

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

  assign arrival = recall_valid & ~recall_answered;
  assign start_stash = (state_q == IDLE) & stash_valid_q;
  assign start_arrival = (state_q == IDLE) & ~stash_valid_q & arrival;

  // Any write-back of the tag after the recall is the recalled write's own.
  // The full tag is compared, because a recall of a queued write must not be
  // answered by the write-back of the released write one window older.
  assign released_now = writeback_start & (writeback_tag == tag_q);
  assign stash_released_now = writeback_start & (writeback_tag == stash_tag_q);
  assign answered = released_q | released_now | check_released;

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
        CHECK: begin
          if (answered) begin
            state_q <= IDLE;
          end else if (lookup_found) begin
            state_q <= RETRY;
          end else begin
            state_q <= READ;
          end
        end
        READ: begin
          if (read_granted) begin
            state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          state_q <= RETRY;
        end
        RETRY: begin
          if (retry_take) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address of the new request
  always_ff @(posedge unit_clk) begin
    if (state_q == CHECK) begin
      addr_q <= lookup_addr;
    end else if (state_q == CAPTURE) begin
      addr_q <= read_addr;
    end
  end

  assign check_tag = tag_q;
  assign lookup_tag = tag_q;
  assign read_request = state_q == READ;
  assign retry_valid = state_q == RETRY;
  assign retry_addr = addr_q;
  assign retry_tag = tag_q;

  // Return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_rtn_valid <= 1'b0;
    end else begin
      llc_rtn_valid <= (state_q == CHECK) & ~answered;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state_q == CHECK) begin
      llc_rtn_tag <= tag_q;
    end
  end

  assign busy = (state_q != IDLE) | stash_valid_q;

endmodule

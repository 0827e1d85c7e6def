// Release sequencer
//
// We register the eight ack vectors, OR them, and move rel_ptr past the run
// of committed entries that starts at the pointer, up to 32 a cycle. Each
// word was built by the slices on the pointer of three edges ago, so a bit is
// trusted only below that older pointer plus 32. The update has to fit one
// cycle of the commit loop, so instead of rotating the word and adding the
// run we search the word laid out twice from the pointer's offset.
module pwo_release_sequencer
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  parameter int SEQ_W = $clog2(WINDOW_DEPTH) + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0][ACK_W-1:0] ack_vec,
  output logic [SEQ_W-1:0]             west_rel_ptr,
  output logic [SEQ_W-1:0]             east_rel_ptr
);

  localparam int OFFSET_W = $clog2(ACK_W);
  localparam int BLOCK_W = SEQ_W - OFFSET_W;
  localparam int SPAN = 2 * ACK_W;
  localparam int STOP_W = OFFSET_W + 1;

  (* keep *) logic [SEQ_W-1:0]  rel_ptr;
  logic [SEQ_W-1:0]             ptr_next;
  logic [SLICES-1:0][ACK_W-1:0] ack_stage;
  logic [ACK_W-1:0]             ack_word;
  logic [2:0][SEQ_W-1:0]        ptr_history;
  logic [OFFSET_W-1:0]          offset;
  logic [BLOCK_W-1:0]           block;
  logic [BLOCK_W-1:0]           block_next;
  logic [BLOCK_W-1:0]           built_block;
  logic [STOP_W-1:0]            trust_end;
  logic [SPAN-1:0]              below_offset;
  logic [SPAN-1:0]              trusted;
  logic [SPAN-1:0]              search;
  logic [SPAN-1:0]              prefix;
  logic [SPAN-1:0]              run_thermometer;
  logic [STOP_W-1:0]            stop;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage <= '0;
    end else begin
      ack_stage <= ack_vec;
    end
  end

  always_comb begin
    ack_word = '0;
    for (int k = 0; k < SLICES; k++) begin
      ack_word = ack_word | ack_stage[k];
    end
  end

  // Pointer history
  // ptr_history[2] is the pointer that the word in ack_stage was built on:
  // one edge into the slice's pointer register, one into its ack register
  // and one into ack_stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_history <= '0;
    end else begin
      ptr_history <= {ptr_history[1:0], rel_ptr};
    end
  end

  // Search span
  // Position k of the span stands for sequence block * 32 + k. Positions
  // below the offset are forced to 1 so that the run starts at the pointer.
  assign offset = rel_ptr[OFFSET_W-1:0];
  assign block = rel_ptr[SEQ_W-1:OFFSET_W];
  assign block_next = block + BLOCK_W'(1);
  assign built_block = ptr_history[2][SEQ_W-1:OFFSET_W];

  // Trust ends at the older pointer plus 32, which is in this block's span
  // only if the older pointer lies in this block or the one before. Every
  // input here is a register, so this runs beside the OR of the ack words.
  // Positions below the offset always count as trusted, so that an empty
  // trust range leaves the pointer where it is.
  always_comb begin
    if (built_block == block) begin
      trust_end = {1'b1, ptr_history[2][OFFSET_W-1:0]};
    end else if (built_block == block - BLOCK_W'(1)) begin
      trust_end = {1'b0, ptr_history[2][OFFSET_W-1:0]};
    end else begin
      trust_end = '0;
    end
  end

  for (genvar k = 0; k < SPAN; k++) begin : g_span
    if (k < ACK_W) begin : g_low
      assign below_offset[k] = OFFSET_W'(k) < offset;
    end else begin : g_high
      assign below_offset[k] = 1'b0;
    end
    assign trusted[k] = STOP_W'(k) < trust_end || below_offset[k];
    assign search[k] = ack_word[k % ACK_W] || below_offset[k];
  end

  // Run of committed entries
  // A log-depth prefix AND, then the trust mask, which is a thermometer too
  // and so can be applied after the prefix.
  always_comb begin
    logic [SPAN-1:0] level;
    prefix = search;
    for (int stage = 0; stage < STOP_W; stage++) begin
      level = prefix;
      for (int k = 0; k < SPAN; k++) begin
        if (k >= (1 << stage)) begin
          prefix[k] = level[k] && level[k - (1 << stage)];
        end
      end
    end
  end

  assign run_thermometer = prefix & trusted;

  // The stop position is the number of ones in a thermometer code, so each
  // bit of it is an OR of the code's edges rather than a population count.
  always_comb begin
    stop = '0;
    for (int b = 0; b < STOP_W; b++) begin
      for (int j = 0; j < SPAN; j++) begin
        if (j % (2 << b) == (1 << b) - 1 && j + (1 << b) < SPAN) begin
          stop[b] = stop[b] | (run_thermometer[j] && !run_thermometer[j + (1 << b)]);
        end
      end
    end
  end

  // Pointer registers
  // The west copy drives the allocator and slices 0, 1, 4 and 5, the east
  // copy slices 2, 3, 6 and 7, and rel_ptr only the logic here. All three
  // load on the same edge, so every slice still takes each pointer in the
  // same cycle, but the two spine legs get drivers of their own (run t19:
  // the pointer into slices 3 and 7 missed setup by 66.0 ps). The copies are
  // kept nets, rel_ptr too, since synthesis merges equal registers.
  (* keep *) logic [SEQ_W-1:0] west_copy;
  (* keep *) logic [SEQ_W-1:0] east_copy;

  assign ptr_next = {stop[OFFSET_W] ? block_next : block, stop[OFFSET_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ptr <= '0;
      west_copy <= '0;
      east_copy <= '0;
    end else begin
      rel_ptr <= ptr_next;
      west_copy <= ptr_next;
      east_copy <= ptr_next;
    end
  end

  assign west_rel_ptr = west_copy;
  assign east_rel_ptr = east_copy;

  // Assertions count from the first reset, since registers start at any
  // value. The flag drives nothing else, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // At most 32 a cycle, and never backwards
  a_advance_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) stop >= STOP_W'(offset) && stop <= STOP_W'(offset) + STOP_W'(ACK_W));

endmodule

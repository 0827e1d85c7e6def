// Write-back pipeline of the home slice
//
// In an even cycle we start the next write-back once the oldest write in the
// window is released and a write credit is held. The header is read on the
// following odd cycle and the data and check bits on the odd cycle after, each
// into a register of its own. The syndromes and then the corrected line take
// one cycle each, and the line leaves on llc_wr_*. A write-back can start
// every other cycle, since every stage register is loaded on one parity only.
module pwo_slice_writeback
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = $clog2(WINDOW_DEPTH),
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  odd_cycle,
  input  logic                  cfg_applied,
  input  logic                  correct_enable,
  input  logic                  credit_return,

  input  logic                  order_valid,
  input  logic [SEQ_W-1:0]      order_seq,
  input  logic                  order_released,
  output logic                  order_pop,

  input  logic                  retry_read_request,
  input  logic [TAG_W-1:0]      retry_index,
  output logic                  retry_read,

  output logic                  window_read,
  output logic [TAG_W-1:0]      window_read_index,
  input  logic [ADDR_W-1:0]     header_addr,
  input  logic [ATTR_W-1:0]     header_attr,
  input  logic [MASK_W-1:0]     header_mask,
  input  logic [SLOT_W-1:0]     header_slot,

  output logic                  data_read,
  output logic [SLOT_W-1:0]     data_read_slot,
  input  logic [DATA_W-1:0]     read_data,
  input  logic [ECC_W-1:0]      read_check,

  output logic                  slot_free,
  output logic                  index_free,
  output logic [TAG_W-1:0]      index_free_tag,

  input  logic [SEQ_W-1:0]      request_tag,
  output logic                  request_started,
  input  logic [SEQ_W-1:0]      recall_tag,
  output logic                  recall_started,
  input  logic [SEQ_W-1:0]      check_tag,
  output logic                  check_started,

  output logic                  llc_wr_valid,
  output logic [SEQ_W-1:0]      llc_wr_tag,
  output logic [ADDR_W-1:0]     llc_wr_addr,
  output logic [ATTR_W-1:0]     llc_wr_attr,
  output logic [MASK_W-1:0]     llc_wr_mask,
  output logic [DATA_W-1:0]     llc_wr_data,
  output logic [WORDS-1:0]      llc_wr_poison,

  output logic [7:0]            corrected_count,
  output logic [7:0]            poisoned_count,
  output logic                  busy
);

  localparam int CREDIT_W = $clog2(WR_CREDITS + 1);

  // Write credits
  logic [CREDIT_W-1:0] credits_q;
  logic                start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(WR_CREDITS);
    end else begin
      credits_q <= credits_q + CREDIT_W'(credit_return) - CREDIT_W'(start_q);
    end
  end

  // Start on even cycles, a recall read taking precedence
  logic start_next;
  logic retry_read_q;
  logic header_stage_q;
  logic data_read_q;
  logic data_stage_q;
  logic syndrome_stage_q;
  logic correct_stage_q;
  logic sent_q;
  logic free_stage_q;

  assign start_next = ~odd_cycle & ~retry_read_request & order_valid & order_released & (credits_q != '0) & cfg_applied;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      retry_read_q <= 1'b0;
      header_stage_q <= 1'b0;
      data_read_q <= 1'b0;
      data_stage_q <= 1'b0;
      syndrome_stage_q <= 1'b0;
      correct_stage_q <= 1'b0;
      sent_q <= 1'b0;
      free_stage_q <= 1'b0;
    end else begin
      start_q <= start_next;
      retry_read_q <= ~odd_cycle & retry_read_request;
      header_stage_q <= start_q;
      data_read_q <= header_stage_q;
      data_stage_q <= data_read_q;
      syndrome_stage_q <= data_stage_q;
      correct_stage_q <= syndrome_stage_q;
      sent_q <= correct_stage_q;
      free_stage_q <= sent_q;
    end
  end

  assign order_pop = start_q;
  assign retry_read = retry_read_q;
  assign window_read = start_q | retry_read_q;
  assign window_read_index = retry_read_q ? retry_index : order_seq[TAG_W-1:0];

  // Header
  logic [SEQ_W-1:0]  read_tag_q;
  logic [SEQ_W-1:0]  header_tag_q;
  logic [ADDR_W-1:0] header_addr_q;
  logic [ATTR_W-1:0] header_attr_q;
  logic [MASK_W-1:0] header_mask_q;
  logic [SLOT_W-1:0] header_slot_q;
  logic              header_clk;

  always_ff @(posedge core_clk) begin
    if (start_q) begin
      read_tag_q <= order_seq;
    end
  end

  pwo_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_stage_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_tag_q <= read_tag_q;
    header_addr_q <= header_addr;
    header_attr_q <= header_attr;
    header_mask_q <= header_mask;
    header_slot_q <= header_slot;
  end

  assign data_read = data_read_q;
  assign data_read_slot = header_slot_q;
  assign slot_free = data_stage_q;

  // Read data, registered straight from the SRAM outputs
  logic [DATA_W-1:0] raw_data_q;
  logic [ECC_W-1:0]  raw_check_q;
  logic [SEQ_W-1:0]  line_tag_q;
  logic [ADDR_W-1:0] line_addr_q;
  logic [ATTR_W-1:0] line_attr_q;
  logic [MASK_W-1:0] line_mask_q;
  logic              raw_clk;

  pwo_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (data_stage_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data_q <= read_data;
    raw_check_q <= read_check;
    line_tag_q <= header_tag_q;
    line_addr_q <= header_addr_q;
    line_attr_q <= header_attr_q;
    line_mask_q <= header_mask_q;
  end

  // Syndromes
  logic [WORDS-1:0][7:0] syndrome_q;
  logic                  syndrome_clk;

  pwo_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (syndrome_stage_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      syndrome_q[word] <= hsiao_check(raw_data_q[64*word +: 64]) ^ raw_check_q[8*word +: 8];
    end
  end

  // Correction into the output registers
  logic [DATA_W-1:0] corrected_data;
  logic [WORDS-1:0]  correctable;
  logic [WORDS-1:0]  uncorrectable;
  logic              output_clk;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    pwo_slice_correct u_correct (
      .word           (raw_data_q[64*word +: 64]),
      .syndrome       (syndrome_q[word]),
      .correct_enable (correct_enable),
      .corrected_word (corrected_data[64*word +: 64]),
      .correctable    (correctable[word]),
      .uncorrectable  (uncorrectable[word])
    );
  end

  pwo_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (correct_stage_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    llc_wr_tag <= line_tag_q;
    llc_wr_addr <= line_addr_q;
    llc_wr_attr <= line_attr_q;
    llc_wr_mask <= line_mask_q;
    llc_wr_data <= corrected_data;
    llc_wr_poison <= uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_wr_valid <= 1'b0;
    end else begin
      llc_wr_valid <= correct_stage_q;
    end
  end

  // Error counters, stopping at 255
  function automatic logic [7:0] saturate_add(input logic [7:0] count, input logic [WORDS-1:0] events);
    logic [8:0] sum;
    sum = {1'b0, count};
    for (int word = 0; word < WORDS; word++) begin
      sum = sum + 9'(events[word]);
    end
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      poisoned_count <= '0;
    end else if (correct_stage_q) begin
      corrected_count <= saturate_add(corrected_count, correctable);
      poisoned_count <= saturate_add(poisoned_count, uncorrectable);
    end
  end

  // Index free at the header read
  assign index_free = header_stage_q;
  assign index_free_tag = read_tag_q[TAG_W-1:0];

  // Started write-backs
  // The index is gone once the header is read, but the tag stays open at the
  // agent until the line has left. Each stage's tag register holds the tag
  // for two cycles, so the four registers cover a write-back from the header
  // read to one cycle after the send, where a crossing recall can still land.
  function automatic logic started(input logic [SEQ_W-1:0] tag);
    return (header_stage_q & (read_tag_q == tag))
         | ((data_read_q | data_stage_q) & (header_tag_q == tag))
         | ((syndrome_stage_q | correct_stage_q) & (line_tag_q == tag))
         | ((sent_q | free_stage_q) & (llc_wr_tag == tag));
  endfunction

  assign request_started = started(request_tag);
  assign recall_started = started(recall_tag);
  assign check_started = started(check_tag);

  assign busy = start_q | retry_read_q | header_stage_q | data_read_q | data_stage_q | syndrome_stage_q | correct_stage_q | sent_q | free_stage_q;

endmodule

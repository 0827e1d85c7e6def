// Home slice of Tain-PWO
//
// Writes for this slice queue in two banks, ask the LLC home agent for
// ownership on arrival, and drain in sequence order into the data buffer and
// the release window. Grants commit them, the release pointer releases them,
// and each released write goes back to the LLC bank corrected, in sequence
// order. SRAMs are written on even cycles and read on odd ones.
module pwo_slice
  import pwo_pkg::*;
#(
  localparam int WINDOW_DEPTH = pwo_pkg::WINDOW_DEPTH,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = $clog2(WINDOW_DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic              bus0_valid,
  input  logic [SEQ_W-1:0]  bus0_seq,
  input  logic [ADDR_W-1:0] bus0_addr,
  input  logic [ATTR_W-1:0] bus0_attr,
  input  logic [MASK_W-1:0] bus0_mask,
  input  logic [DATA_W-1:0] bus0_data,
  input  logic [ECC_W-1:0]  bus0_ecc,
  input  logic              bus1_valid,
  input  logic [SEQ_W-1:0]  bus1_seq,
  input  logic [ADDR_W-1:0] bus1_addr,
  input  logic [ATTR_W-1:0] bus1_attr,
  input  logic [MASK_W-1:0] bus1_mask,
  input  logic [DATA_W-1:0] bus1_data,
  input  logic [ECC_W-1:0]  bus1_ecc,
  input  logic [SEQ_W-1:0]  rel_ptr,
  output logic [ACK_W-1:0]  ack_vec,
  output logic [1:0]        queue_credit,

  output logic              llc_req_valid,
  output logic [ADDR_W-1:0] llc_req_addr,
  output logic [SEQ_W-1:0]  llc_req_tag,
  input  logic              llc_req_credit,
  input  logic              llc_gnt_valid,
  input  logic [SEQ_W-1:0]  llc_gnt_tag,
  input  logic              llc_rcl_valid,
  input  logic [SEQ_W-1:0]  llc_rcl_tag,
  output logic              llc_rtn_valid,
  output logic [SEQ_W-1:0]  llc_rtn_tag,
  input  logic              llc_wr_credit,
  output logic              llc_wr_valid,
  output logic [SEQ_W-1:0]  llc_wr_tag,
  output logic [ADDR_W-1:0] llc_wr_addr,
  output logic [ATTR_W-1:0] llc_wr_attr,
  output logic [MASK_W-1:0] llc_wr_mask,
  output logic [DATA_W-1:0] llc_wr_data,
  output logic [WORDS-1:0]  llc_wr_poison,

  input  logic [7:0]        ring_in,
  output logic [7:0]        ring_out
);

  localparam int SLOT_W = $clog2(SLOTS);

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [ATTR_W-1:0] attr;
    logic [MASK_W-1:0] mask;
    logic [SLOT_W-1:0] slot;
  } header_t;

  // Reset register
  // The spine delivers rst_n late in the cycle, so it is registered once here
  // before it reaches any logic.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // LLC input registers
  logic             grant_valid_q;
  logic [SEQ_W-1:0] grant_tag_q;
  logic             recall_valid_q;
  logic [SEQ_W-1:0] recall_tag_q;
  logic             request_credit_q;
  logic             write_credit_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_valid_q <= 1'b0;
      grant_tag_q <= '0;
      recall_valid_q <= 1'b0;
      recall_tag_q <= '0;
      request_credit_q <= 1'b0;
      write_credit_q <= 1'b0;
    end else begin
      grant_valid_q <= llc_gnt_valid;
      grant_tag_q <= llc_gnt_tag;
      recall_valid_q <= llc_rcl_valid;
      recall_tag_q <= llc_rcl_tag;
      request_credit_q <= llc_req_credit;
      write_credit_q <= llc_wr_credit;
    end
  end

  // Cycle parity
  logic odd_cycle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      odd_cycle_q <= 1'b0;
    end else begin
      odd_cycle_q <= ~odd_cycle_q;
    end
  end

  // Root clock gate
  logic core_clk;
  logic core_enable;
  logic queue_busy;
  logic order_valid;
  logic writeback_busy;
  logic recall_busy;

  // The reset term opens the gate so that synchronous resets reach every flop.
  // The bus valids arrive late from the spine, so they meet the slice's own
  // terms in the last gate: the own terms are a kept net of their own, which
  // synthesis may not fold into a longer OR with the valids at its head.
  (* keep *) logic own_enable;

  assign own_enable = queue_busy | order_valid | writeback_busy | recall_busy | grant_valid_q | recall_valid_q | ~core_rst_n;
  assign core_enable = bus0_valid | bus1_valid | own_enable;

  pwo_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (core_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // Ring node
  logic [7:0] slice_cfg;
  logic       cfg_applied;
  logic [7:0] corrected_count;
  logic [7:0] poisoned_count;

  pwo_ring_node #(
    .NODE_ID      (8'h51),
    .CTRL_DEFAULT (8'h01)
  ) u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg         (slice_cfg),
    .cfg_applied (cfg_applied),
    .status0     (corrected_count),
    .status1     (poisoned_count)
  );

  // Input queue
  logic              queue_request_valid;
  logic [ADDR_W-1:0] queue_request_addr;
  logic [SEQ_W-1:0]  queue_request_tag;
  logic              queue_request_take;
  logic              request_tag_held;
  logic [1:0][TAG_W-1:0] head_index;
  logic [1:0]        head_held;
  logic              slot_ready;
  logic              drain_valid;
  logic [1:0]        drain_bank;
  logic [SEQ_W-1:0]  drain_seq;
  logic [ADDR_W-1:0] drain_addr;
  logic [ATTR_W-1:0] drain_attr;
  logic [MASK_W-1:0] drain_mask;
  logic [DATA_W-1:0] drain_data;
  logic [ECC_W-1:0]  drain_ecc;
  logic [SEQ_W-1:0]  lookup_tag;
  logic              lookup_found;
  logic [ADDR_W-1:0] lookup_addr;

  pwo_slice_queue #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_queue (
    .clk           (core_clk),
    .free_clk      (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .odd_cycle     (odd_cycle_q),
    .bus_valid     ({bus1_valid, bus0_valid}),
    .bus_seq       ({bus1_seq, bus0_seq}),
    .bus_addr      ({bus1_addr, bus0_addr}),
    .bus_attr      ({bus1_attr, bus0_attr}),
    .bus_mask      ({bus1_mask, bus0_mask}),
    .bus_data      ({bus1_data, bus0_data}),
    .bus_ecc       ({bus1_ecc, bus0_ecc}),
    .request_valid (queue_request_valid),
    .request_addr  (queue_request_addr),
    .request_tag   (queue_request_tag),
    .request_take  (queue_request_take),
    .head_index    (head_index),
    .head_held     (head_held),
    .slot_ready    (slot_ready),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_seq     (drain_seq),
    .drain_addr    (drain_addr),
    .drain_attr    (drain_attr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_ecc     (drain_ecc),
    .lookup_tag    (lookup_tag),
    .lookup_found  (lookup_found),
    .lookup_addr   (lookup_addr),
    .busy          (queue_busy)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_credit <= '0;
    end else begin
      queue_credit <= drain_bank;
    end
  end

  // Ownership requests
  logic              retry_valid;
  logic              retry_waiting;
  logic [ADDR_W-1:0] retry_addr;
  logic [SEQ_W-1:0]  retry_tag;
  logic              retry_take;
  logic              request_started;

  pwo_slice_request #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_request (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .credit_return (request_credit_q),
    .queue_valid   (queue_request_valid),
    .queue_addr    (queue_request_addr),
    .queue_tag     (queue_request_tag),
    .queue_tag_held (request_tag_held | request_started),
    .queue_take    (queue_request_take),
    .retry_valid   (retry_valid),
    .retry_waiting (retry_waiting),
    .retry_addr    (retry_addr),
    .retry_tag     (retry_tag),
    .retry_take    (retry_take),
    .llc_req_valid (llc_req_valid),
    .llc_req_addr  (llc_req_addr),
    .llc_req_tag   (llc_req_tag)
  );

  // Release window state
  logic             index_free;
  logic [TAG_W-1:0] index_free_tag;
  logic [SEQ_W-1:0] window_pointer;
  logic [SEQ_W-1:0] order_seq;
  logic [TAG_W-1:0] order_index;
  logic             order_released;
  logic             recall_answered;
  logic [SEQ_W-1:0] check_tag;
  logic             check_released;
  logic             recall_started;
  logic             check_started;

  pwo_slice_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rel_ptr         (rel_ptr),
    .pointer         (window_pointer),
    .ack_vec         (ack_vec),
    .drain_valid     (drain_valid),
    .drain_seq       (drain_seq),
    .free_valid      (index_free),
    .free_index      (index_free_tag),
    .grant_valid     (grant_valid_q),
    .grant_tag       (grant_tag_q),
    .recall_valid    (recall_valid_q & ~recall_started),
    .recall_tag      (recall_tag_q),
    .head_index      (head_index),
    .head_held       (head_held),
    .request_tag     (queue_request_tag),
    .request_held    (request_tag_held),
    .order_index     (order_index),
    .order_released  (order_released),
    .recall_answered (recall_answered),
    .check_tag       (check_tag),
    .check_released  (check_released)
  );

  // Data buffer slots
  logic              slot_free;
  logic [SLOT_W-1:0] drain_slot;

  pwo_slice_slots u_slots (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .allocate   (drain_valid),
    .free       (slot_free),
    .slot_ready (slot_ready),
    .slot       (drain_slot)
  );

  // Write-back order
  logic order_pop;
  logic order_clk;

  pwo_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (drain_valid | order_pop | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  pwo_slice_order #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_order (
    .clk        (order_clk),
    .rst_n      (core_rst_n),
    .push       (drain_valid),
    .push_seq   (drain_seq),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_seq   (order_seq)
  );

  assign order_index = order_seq[TAG_W-1:0];

  // Write-back
  logic              retry_read_request;
  logic [TAG_W-1:0]  retry_read_index;
  logic              retry_read;
  logic              window_read;
  logic [TAG_W-1:0]  window_read_index;
  header_t           window_read_data;
  logic              data_read;
  logic [SLOT_W-1:0] data_read_slot;
  logic [DATA_W-1:0] data_read_data;
  logic [ECC_W-1:0]  check_read_data;

  pwo_slice_writeback #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_writeback (
    .clk                (clk),
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .odd_cycle          (odd_cycle_q),
    .cfg_applied        (cfg_applied),
    .correct_enable     (slice_cfg[0]),
    .credit_return      (write_credit_q),
    .order_valid        (order_valid),
    .order_seq          (order_seq),
    .order_released     (order_released),
    .order_pop          (order_pop),
    .retry_read_request (retry_read_request),
    .retry_index        (retry_read_index),
    .retry_read         (retry_read),
    .window_read        (window_read),
    .window_read_index  (window_read_index),
    .header_addr        (window_read_data.addr),
    .header_attr        (window_read_data.attr),
    .header_mask        (window_read_data.mask),
    .header_slot        (window_read_data.slot),
    .data_read          (data_read),
    .data_read_slot     (data_read_slot),
    .read_data          (data_read_data),
    .read_check         (check_read_data),
    .slot_free          (slot_free),
    .index_free         (index_free),
    .index_free_tag     (index_free_tag),
    .request_tag        (queue_request_tag),
    .request_started    (request_started),
    .recall_tag         (recall_tag_q),
    .recall_started     (recall_started),
    .check_tag          (check_tag),
    .check_started      (check_started),
    .llc_wr_valid       (llc_wr_valid),
    .llc_wr_tag         (llc_wr_tag),
    .llc_wr_addr        (llc_wr_addr),
    .llc_wr_attr        (llc_wr_attr),
    .llc_wr_mask        (llc_wr_mask),
    .llc_wr_data        (llc_wr_data),
    .llc_wr_poison      (llc_wr_poison),
    .corrected_count    (corrected_count),
    .poisoned_count     (poisoned_count),
    .busy               (writeback_busy)
  );

  // Recall
  // A recall that lands between the header read and the send finds the index
  // already freed, so the started write-backs answer it. It must not reach
  // the window either, where it would clear the early grant of the next
  // write waiting for that index.
  pwo_slice_recall #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_recall (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .recall_valid    (recall_valid_q),
    .recall_tag      (recall_tag_q),
    .recall_answered (recall_answered | recall_started),
    .check_tag       (check_tag),
    .check_released  (check_released | check_started),
    .writeback_start (order_pop),
    .writeback_tag   (order_seq),
    .pointer         (window_pointer),
    .lookup_tag      (lookup_tag),
    .lookup_found    (lookup_found),
    .lookup_addr     (lookup_addr),
    .read_request    (retry_read_request),
    .read_index      (retry_read_index),
    .read_granted    (retry_read),
    .read_addr       (window_read_data.addr),
    .retry_valid     (retry_valid),
    .retry_waiting   (retry_waiting),
    .retry_addr      (retry_addr),
    .retry_tag       (retry_tag),
    .retry_take      (retry_take),
    .llc_rtn_valid   (llc_rtn_valid),
    .llc_rtn_tag     (llc_rtn_tag),
    .busy            (recall_busy)
  );

  // Memories, written on even cycles and read on odd ones
  header_t window_write_data;
  logic    window_enable;
  logic [7:0] window_address;

  assign window_write_data.addr = drain_addr;
  assign window_write_data.attr = drain_attr;
  assign window_write_data.mask = drain_mask;
  assign window_write_data.slot = drain_slot;
  assign window_enable = drain_valid | window_read;
  assign window_address = 8'(drain_valid ? drain_seq[TAG_W-1:0] : window_read_index);

  pwo_ram_window u_ram_window (
    .clk        (core_clk),
    .enable     (window_enable),
    .write      (drain_valid),
    .address    (window_address),
    .write_data (window_write_data),
    .read_data  (window_read_data)
  );

  logic              data_enable;
  logic [SLOT_W-1:0] data_address;

  assign data_enable = drain_valid | data_read;
  assign data_address = drain_valid ? drain_slot : data_read_slot;

  pwo_ram_data u_ram_data (
    .clk        (core_clk),
    .enable     (data_enable),
    .write      (drain_valid),
    .address    (data_address),
    .write_data (drain_data),
    .read_data  (data_read_data)
  );

  pwo_ram_check u_ram_check (
    .clk           (core_clk),
    .write         (drain_valid),
    .write_address (drain_slot),
    .write_data    (drain_ecc),
    .read          (data_read),
    .read_address  (data_read_slot),
    .read_data     (check_read_data)
  );

endmodule

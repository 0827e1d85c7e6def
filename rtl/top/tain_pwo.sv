// Tain-PWO top level
//
// Writes from the two root ports land in their port buffers, the allocator
// stamps up to two a cycle in arrival order and broadcasts them to the eight
// home slices, to slices 2, 3, 6 and 7 through a second register stage at the
// centre of the spine, and the release sequencer folds the slices' ack vectors
// into the release pointer. The register ring runs from ring_in through the top's own node and
// slices 0 to 7 to ring_out, and scan chain k runs through chain k of every
// slice in the same order.
module tain_pwo
  import pwo_pkg::*;
#(
  localparam int WINDOW_DEPTH = pwo_pkg::WINDOW_DEPTH,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = SEQ_W
) (
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  input  logic                rp0_valid,
  input  logic [ADDR_W-1:0]   rp0_addr,
  input  logic [ATTR_W-1:0]   rp0_attr,
  input  logic [MASK_W-1:0]   rp0_mask,
  input  logic [DATA_W-1:0]   rp0_data,
  input  logic [ECC_W-1:0]    rp0_ecc,
  output logic                rp0_ready,

  input  logic                rp1_valid,
  input  logic [ADDR_W-1:0]   rp1_addr,
  input  logic [ATTR_W-1:0]   rp1_attr,
  input  logic [MASK_W-1:0]   rp1_mask,
  input  logic [DATA_W-1:0]   rp1_data,
  input  logic [ECC_W-1:0]    rp1_ecc,
  output logic                rp1_ready,

  output logic                llc0_req_valid,
  output logic [ADDR_W-1:0]   llc0_req_addr,
  output logic [TAG_W-1:0]    llc0_req_tag,
  input  logic                llc0_req_credit,
  input  logic                llc0_gnt_valid,
  input  logic [TAG_W-1:0]    llc0_gnt_tag,
  input  logic                llc0_rcl_valid,
  input  logic [TAG_W-1:0]    llc0_rcl_tag,
  output logic                llc0_rtn_valid,
  output logic [TAG_W-1:0]    llc0_rtn_tag,
  input  logic                llc0_wr_credit,
  output logic                llc0_wr_valid,
  output logic [TAG_W-1:0]    llc0_wr_tag,
  output logic [ADDR_W-1:0]   llc0_wr_addr,
  output logic [ATTR_W-1:0]   llc0_wr_attr,
  output logic [MASK_W-1:0]   llc0_wr_mask,
  output logic [DATA_W-1:0]   llc0_wr_data,
  output logic [WORDS-1:0]    llc0_wr_poison,

  output logic                llc1_req_valid,
  output logic [ADDR_W-1:0]   llc1_req_addr,
  output logic [TAG_W-1:0]    llc1_req_tag,
  input  logic                llc1_req_credit,
  input  logic                llc1_gnt_valid,
  input  logic [TAG_W-1:0]    llc1_gnt_tag,
  input  logic                llc1_rcl_valid,
  input  logic [TAG_W-1:0]    llc1_rcl_tag,
  output logic                llc1_rtn_valid,
  output logic [TAG_W-1:0]    llc1_rtn_tag,
  input  logic                llc1_wr_credit,
  output logic                llc1_wr_valid,
  output logic [TAG_W-1:0]    llc1_wr_tag,
  output logic [ADDR_W-1:0]   llc1_wr_addr,
  output logic [ATTR_W-1:0]   llc1_wr_attr,
  output logic [MASK_W-1:0]   llc1_wr_mask,
  output logic [DATA_W-1:0]   llc1_wr_data,
  output logic [WORDS-1:0]    llc1_wr_poison,

  output logic                llc2_req_valid,
  output logic [ADDR_W-1:0]   llc2_req_addr,
  output logic [TAG_W-1:0]    llc2_req_tag,
  input  logic                llc2_req_credit,
  input  logic                llc2_gnt_valid,
  input  logic [TAG_W-1:0]    llc2_gnt_tag,
  input  logic                llc2_rcl_valid,
  input  logic [TAG_W-1:0]    llc2_rcl_tag,
  output logic                llc2_rtn_valid,
  output logic [TAG_W-1:0]    llc2_rtn_tag,
  input  logic                llc2_wr_credit,
  output logic                llc2_wr_valid,
  output logic [TAG_W-1:0]    llc2_wr_tag,
  output logic [ADDR_W-1:0]   llc2_wr_addr,
  output logic [ATTR_W-1:0]   llc2_wr_attr,
  output logic [MASK_W-1:0]   llc2_wr_mask,
  output logic [DATA_W-1:0]   llc2_wr_data,
  output logic [WORDS-1:0]    llc2_wr_poison,

  output logic                llc3_req_valid,
  output logic [ADDR_W-1:0]   llc3_req_addr,
  output logic [TAG_W-1:0]    llc3_req_tag,
  input  logic                llc3_req_credit,
  input  logic                llc3_gnt_valid,
  input  logic [TAG_W-1:0]    llc3_gnt_tag,
  input  logic                llc3_rcl_valid,
  input  logic [TAG_W-1:0]    llc3_rcl_tag,
  output logic                llc3_rtn_valid,
  output logic [TAG_W-1:0]    llc3_rtn_tag,
  input  logic                llc3_wr_credit,
  output logic                llc3_wr_valid,
  output logic [TAG_W-1:0]    llc3_wr_tag,
  output logic [ADDR_W-1:0]   llc3_wr_addr,
  output logic [ATTR_W-1:0]   llc3_wr_attr,
  output logic [MASK_W-1:0]   llc3_wr_mask,
  output logic [DATA_W-1:0]   llc3_wr_data,
  output logic [WORDS-1:0]    llc3_wr_poison,

  output logic                llc4_req_valid,
  output logic [ADDR_W-1:0]   llc4_req_addr,
  output logic [TAG_W-1:0]    llc4_req_tag,
  input  logic                llc4_req_credit,
  input  logic                llc4_gnt_valid,
  input  logic [TAG_W-1:0]    llc4_gnt_tag,
  input  logic                llc4_rcl_valid,
  input  logic [TAG_W-1:0]    llc4_rcl_tag,
  output logic                llc4_rtn_valid,
  output logic [TAG_W-1:0]    llc4_rtn_tag,
  input  logic                llc4_wr_credit,
  output logic                llc4_wr_valid,
  output logic [TAG_W-1:0]    llc4_wr_tag,
  output logic [ADDR_W-1:0]   llc4_wr_addr,
  output logic [ATTR_W-1:0]   llc4_wr_attr,
  output logic [MASK_W-1:0]   llc4_wr_mask,
  output logic [DATA_W-1:0]   llc4_wr_data,
  output logic [WORDS-1:0]    llc4_wr_poison,

  output logic                llc5_req_valid,
  output logic [ADDR_W-1:0]   llc5_req_addr,
  output logic [TAG_W-1:0]    llc5_req_tag,
  input  logic                llc5_req_credit,
  input  logic                llc5_gnt_valid,
  input  logic [TAG_W-1:0]    llc5_gnt_tag,
  input  logic                llc5_rcl_valid,
  input  logic [TAG_W-1:0]    llc5_rcl_tag,
  output logic                llc5_rtn_valid,
  output logic [TAG_W-1:0]    llc5_rtn_tag,
  input  logic                llc5_wr_credit,
  output logic                llc5_wr_valid,
  output logic [TAG_W-1:0]    llc5_wr_tag,
  output logic [ADDR_W-1:0]   llc5_wr_addr,
  output logic [ATTR_W-1:0]   llc5_wr_attr,
  output logic [MASK_W-1:0]   llc5_wr_mask,
  output logic [DATA_W-1:0]   llc5_wr_data,
  output logic [WORDS-1:0]    llc5_wr_poison,

  output logic                llc6_req_valid,
  output logic [ADDR_W-1:0]   llc6_req_addr,
  output logic [TAG_W-1:0]    llc6_req_tag,
  input  logic                llc6_req_credit,
  input  logic                llc6_gnt_valid,
  input  logic [TAG_W-1:0]    llc6_gnt_tag,
  input  logic                llc6_rcl_valid,
  input  logic [TAG_W-1:0]    llc6_rcl_tag,
  output logic                llc6_rtn_valid,
  output logic [TAG_W-1:0]    llc6_rtn_tag,
  input  logic                llc6_wr_credit,
  output logic                llc6_wr_valid,
  output logic [TAG_W-1:0]    llc6_wr_tag,
  output logic [ADDR_W-1:0]   llc6_wr_addr,
  output logic [ATTR_W-1:0]   llc6_wr_attr,
  output logic [MASK_W-1:0]   llc6_wr_mask,
  output logic [DATA_W-1:0]   llc6_wr_data,
  output logic [WORDS-1:0]    llc6_wr_poison,

  output logic                llc7_req_valid,
  output logic [ADDR_W-1:0]   llc7_req_addr,
  output logic [TAG_W-1:0]    llc7_req_tag,
  input  logic                llc7_req_credit,
  input  logic                llc7_gnt_valid,
  input  logic [TAG_W-1:0]    llc7_gnt_tag,
  input  logic                llc7_rcl_valid,
  input  logic [TAG_W-1:0]    llc7_rcl_tag,
  output logic                llc7_rtn_valid,
  output logic [TAG_W-1:0]    llc7_rtn_tag,
  input  logic                llc7_wr_credit,
  output logic                llc7_wr_valid,
  output logic [TAG_W-1:0]    llc7_wr_tag,
  output logic [ADDR_W-1:0]   llc7_wr_addr,
  output logic [ATTR_W-1:0]   llc7_wr_attr,
  output logic [MASK_W-1:0]   llc7_wr_mask,
  output logic [DATA_W-1:0]   llc7_wr_data,
  output logic [WORDS-1:0]    llc7_wr_poison,

  input  logic [7:0]          ring_in,
  output logic [7:0]          ring_out
);

  localparam int WRITE_W = ADDR_W + ATTR_W + MASK_W + DATA_W + ECC_W;
  localparam int FAR = 4;

  logic                           core_rst_n;
  logic                           ring_sync_rst_n;
  logic                           node_ring_rst_n;
  logic [SLICES-1:0]              slice_rst_n;
  logic [SLICES-1:0]              slice_ring_rst_n;

  logic [7:0]                     port_cfg;
  logic                           cfg_applied;
  logic                           port0_accepted;
  logic [1:0]                     port0_count;
  logic                           port0_write_slot;
  logic [1:0][WRITE_W-1:0]        port0_slot_write;
  logic [SLICES-1:0]              port0_first_home;
  logic [SLICES-1:0]              port0_second_home;
  logic [1:0]                     port0_drain;
  logic [1:0]                     port1_count;
  logic                           port1_write_slot;
  logic [1:0][WRITE_W-1:0]        port1_slot_write;
  logic [SLICES-1:0]              port1_first_home;
  logic [SLICES-1:0]              port1_second_home;
  logic [1:0]                     port1_drain;

  logic [SEQ_W-1:0]               next_seq;
  logic                           window_full;
  logic [SEQ_W-1:0]               west_rel_ptr;
  logic [SEQ_W-1:0]               east_rel_ptr;
  logic [SLICES-1:0][ACK_W-1:0]   ack_vec;
  logic [SLICES-1:0][1:0]         slice_queue_credit;
  logic [SLICES-1:0][1:0]         queue_credit;

  logic [SLICES-1:0]              bus0_valid;
  logic [SEQ_W-1:0]               bus0_seq;
  logic [ADDR_W-1:0]              bus0_addr;
  logic [ATTR_W-1:0]              bus0_attr;
  logic [MASK_W-1:0]              bus0_mask;
  logic [DATA_W-1:0]              bus0_data;
  logic [ECC_W-1:0]               bus0_ecc;
  logic [SLICES-1:0]              bus1_valid;
  logic [SEQ_W-1:0]               bus1_seq;
  logic [ADDR_W-1:0]              bus1_addr;
  logic [ATTR_W-1:0]              bus1_attr;
  logic [MASK_W-1:0]              bus1_mask;
  logic [DATA_W-1:0]              bus1_data;
  logic [ECC_W-1:0]               bus1_ecc;

  logic [FAR-1:0]                 far_bus0_valid;
  logic [SEQ_W-1:0]               far_bus0_seq;
  logic [ADDR_W-1:0]              far_bus0_addr;
  logic [ATTR_W-1:0]              far_bus0_attr;
  logic [MASK_W-1:0]              far_bus0_mask;
  logic [DATA_W-1:0]              far_bus0_data;
  logic [ECC_W-1:0]               far_bus0_ecc;
  logic [FAR-1:0]                 far_bus1_valid;
  logic [SEQ_W-1:0]               far_bus1_seq;
  logic [ADDR_W-1:0]              far_bus1_addr;
  logic [ATTR_W-1:0]              far_bus1_attr;
  logic [MASK_W-1:0]              far_bus1_mask;
  logic [DATA_W-1:0]              far_bus1_data;
  logic [ECC_W-1:0]               far_bus1_ecc;
  logic [FAR-1:0][1:0]            far_queue_credit;

  logic [SLICES:0][7:0]           ring_link;
  logic [SLICES:0][7:0]           scan_link;

  // Reset synchronizers
  pwo_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  pwo_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_sync_rst_n)
  );

  // Reset registers
  // Every slice gets its own pair, so that each can be placed near that
  // slice's pins. The copies are equal, and synthesis would merge them into
  // one register that drives the whole spine (run t19: the merged ring reset
  // missed the 1176 ps crossing bound into slice 7 by 200.4 ps), so each is a
  // kept net. The top's ring node takes a copy too, so that the first byte it
  // serves is the one on the fourth ring_clk edge after ring_rst_n rises.
  (* keep *) logic node_ring_copy;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_reset
    (* keep *) logic core_copy;
    (* keep *) logic ring_copy;

    always_ff @(posedge clk) begin
      core_copy <= core_rst_n;
    end

    always_ff @(posedge ring_clk) begin
      ring_copy <= ring_sync_rst_n;
    end

    assign slice_rst_n[k] = core_copy;
    assign slice_ring_rst_n[k] = ring_copy;
  end

  always_ff @(posedge ring_clk) begin
    node_ring_copy <= ring_sync_rst_n;
  end

  assign node_ring_rst_n = node_ring_copy;

  // Ring node
  pwo_ring_node #(
    .NODE_ID      (8'hA1),
    .CTRL_DEFAULT (8'h03)
  ) u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (node_ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_link[0]),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg         (port_cfg),
    .cfg_applied (cfg_applied),
    .status0     (next_seq[7:0]),
    .status1     ({6'b000000, window_full, cfg_applied})
  );

  // Root-port buffers
  pwo_port_buffer #(
    .WRITE_W (WRITE_W)
  ) u_port0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (port_cfg[0] && cfg_applied),
    .in_valid    (rp0_valid),
    .in_write    ({rp0_ecc, rp0_data, rp0_mask, rp0_attr, rp0_addr}),
    .in_ready    (rp0_ready),
    .accepted    (port0_accepted),
    .drain       (port0_drain),
    .count       (port0_count),
    .write_slot  (port0_write_slot),
    .slot_write  (port0_slot_write),
    .first_home  (port0_first_home),
    .second_home (port0_second_home)
  );

  pwo_port_buffer #(
    .WRITE_W (WRITE_W)
  ) u_port1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (port_cfg[1] && cfg_applied),
    .in_valid    (rp1_valid),
    .in_write    ({rp1_ecc, rp1_data, rp1_mask, rp1_attr, rp1_addr}),
    .in_ready    (rp1_ready),
    .accepted    (),
    .drain       (port1_drain),
    .count       (port1_count),
    .write_slot  (port1_write_slot),
    .slot_write  (port1_slot_write),
    .first_home  (port1_first_home),
    .second_home (port1_second_home)
  );

  // Allocator and broadcast register
  pwo_allocator #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .SEQ_W        (SEQ_W),
    .WRITE_W      (WRITE_W)
  ) u_allocator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port0_accepted    (port0_accepted),
    .port0_count       (port0_count),
    .port0_write_slot  (port0_write_slot),
    .port0_slot_write  (port0_slot_write),
    .port0_first_home  (port0_first_home),
    .port0_second_home (port0_second_home),
    .port0_drain       (port0_drain),
    .port1_count       (port1_count),
    .port1_write_slot  (port1_write_slot),
    .port1_slot_write  (port1_slot_write),
    .port1_first_home  (port1_first_home),
    .port1_second_home (port1_second_home),
    .port1_drain       (port1_drain),
    .rel_ptr           (west_rel_ptr),
    .queue_credit      (queue_credit),
    .next_seq          (next_seq),
    .window_full       (window_full),
    .bus0_valid        (bus0_valid),
    .bus0_seq          (bus0_seq),
    .bus0_addr         (bus0_addr),
    .bus0_attr         (bus0_attr),
    .bus0_mask         (bus0_mask),
    .bus0_data         (bus0_data),
    .bus0_ecc          (bus0_ecc),
    .bus1_valid        (bus1_valid),
    .bus1_seq          (bus1_seq),
    .bus1_addr         (bus1_addr),
    .bus1_attr         (bus1_attr),
    .bus1_mask         (bus1_mask),
    .bus1_data         (bus1_data),
    .bus1_ecc          (bus1_ecc)
  );

  // Broadcast stage for slices 2, 3, 6 and 7
  pwo_broadcast_stage #(
    .FAR     (FAR),
    .SEQ_W   (SEQ_W),
    .WRITE_W (WRITE_W)
  ) u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .west_bus0_valid    ({bus0_valid[7:6], bus0_valid[3:2]}),
    .west_bus0_seq      (bus0_seq),
    .west_bus0_write    ({bus0_ecc, bus0_data, bus0_mask, bus0_attr, bus0_addr}),
    .west_bus1_valid    ({bus1_valid[7:6], bus1_valid[3:2]}),
    .west_bus1_seq      (bus1_seq),
    .west_bus1_write    ({bus1_ecc, bus1_data, bus1_mask, bus1_attr, bus1_addr}),
    .bus0_valid         (far_bus0_valid),
    .bus0_seq           (far_bus0_seq),
    .bus0_write         ({far_bus0_ecc, far_bus0_data, far_bus0_mask, far_bus0_attr, far_bus0_addr}),
    .bus1_valid         (far_bus1_valid),
    .bus1_seq           (far_bus1_seq),
    .bus1_write         ({far_bus1_ecc, far_bus1_data, far_bus1_mask, far_bus1_attr, far_bus1_addr}),
    .slice_queue_credit ({slice_queue_credit[7:6], slice_queue_credit[3:2]}),
    .queue_credit       (far_queue_credit)
  );

  assign queue_credit = {far_queue_credit[3:2], slice_queue_credit[5:4], far_queue_credit[1:0], slice_queue_credit[1:0]};

  // Release sequencer
  pwo_release_sequencer #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .SEQ_W        (SEQ_W)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ack_vec      (ack_vec),
    .west_rel_ptr (west_rel_ptr),
    .east_rel_ptr (east_rel_ptr)
  );

  // Home slices
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[SLICES];
  assign ring_out = ring_link[SLICES];

  pwo_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1]),
    .bus0_valid     (bus0_valid[0]),
    .bus0_seq       (bus0_seq),
    .bus0_addr      (bus0_addr),
    .bus0_attr      (bus0_attr),
    .bus0_mask      (bus0_mask),
    .bus0_data      (bus0_data),
    .bus0_ecc       (bus0_ecc),
    .bus1_valid     (bus1_valid[0]),
    .bus1_seq       (bus1_seq),
    .bus1_addr      (bus1_addr),
    .bus1_attr      (bus1_attr),
    .bus1_mask      (bus1_mask),
    .bus1_data      (bus1_data),
    .bus1_ecc       (bus1_ecc),
    .rel_ptr        (west_rel_ptr),
    .ack_vec        (ack_vec[0]),
    .queue_credit   (slice_queue_credit[0]),
    .llc_req_valid  (llc0_req_valid),
    .llc_req_addr   (llc0_req_addr),
    .llc_req_tag    (llc0_req_tag),
    .llc_req_credit (llc0_req_credit),
    .llc_gnt_valid  (llc0_gnt_valid),
    .llc_gnt_tag    (llc0_gnt_tag),
    .llc_rcl_valid  (llc0_rcl_valid),
    .llc_rcl_tag    (llc0_rcl_tag),
    .llc_rtn_valid  (llc0_rtn_valid),
    .llc_rtn_tag    (llc0_rtn_tag),
    .llc_wr_credit  (llc0_wr_credit),
    .llc_wr_valid   (llc0_wr_valid),
    .llc_wr_tag     (llc0_wr_tag),
    .llc_wr_addr    (llc0_wr_addr),
    .llc_wr_attr    (llc0_wr_attr),
    .llc_wr_mask    (llc0_wr_mask),
    .llc_wr_data    (llc0_wr_data),
    .llc_wr_poison  (llc0_wr_poison),
    .ring_in        (ring_link[0]),
    .ring_out       (ring_link[1])
  );

  pwo_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2]),
    .bus0_valid     (bus0_valid[1]),
    .bus0_seq       (bus0_seq),
    .bus0_addr      (bus0_addr),
    .bus0_attr      (bus0_attr),
    .bus0_mask      (bus0_mask),
    .bus0_data      (bus0_data),
    .bus0_ecc       (bus0_ecc),
    .bus1_valid     (bus1_valid[1]),
    .bus1_seq       (bus1_seq),
    .bus1_addr      (bus1_addr),
    .bus1_attr      (bus1_attr),
    .bus1_mask      (bus1_mask),
    .bus1_data      (bus1_data),
    .bus1_ecc       (bus1_ecc),
    .rel_ptr        (west_rel_ptr),
    .ack_vec        (ack_vec[1]),
    .queue_credit   (slice_queue_credit[1]),
    .llc_req_valid  (llc1_req_valid),
    .llc_req_addr   (llc1_req_addr),
    .llc_req_tag    (llc1_req_tag),
    .llc_req_credit (llc1_req_credit),
    .llc_gnt_valid  (llc1_gnt_valid),
    .llc_gnt_tag    (llc1_gnt_tag),
    .llc_rcl_valid  (llc1_rcl_valid),
    .llc_rcl_tag    (llc1_rcl_tag),
    .llc_rtn_valid  (llc1_rtn_valid),
    .llc_rtn_tag    (llc1_rtn_tag),
    .llc_wr_credit  (llc1_wr_credit),
    .llc_wr_valid   (llc1_wr_valid),
    .llc_wr_tag     (llc1_wr_tag),
    .llc_wr_addr    (llc1_wr_addr),
    .llc_wr_attr    (llc1_wr_attr),
    .llc_wr_mask    (llc1_wr_mask),
    .llc_wr_data    (llc1_wr_data),
    .llc_wr_poison  (llc1_wr_poison),
    .ring_in        (ring_link[1]),
    .ring_out       (ring_link[2])
  );

  pwo_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3]),
    .bus0_valid     (far_bus0_valid[0]),
    .bus0_seq       (far_bus0_seq),
    .bus0_addr      (far_bus0_addr),
    .bus0_attr      (far_bus0_attr),
    .bus0_mask      (far_bus0_mask),
    .bus0_data      (far_bus0_data),
    .bus0_ecc       (far_bus0_ecc),
    .bus1_valid     (far_bus1_valid[0]),
    .bus1_seq       (far_bus1_seq),
    .bus1_addr      (far_bus1_addr),
    .bus1_attr      (far_bus1_attr),
    .bus1_mask      (far_bus1_mask),
    .bus1_data      (far_bus1_data),
    .bus1_ecc       (far_bus1_ecc),
    .rel_ptr        (east_rel_ptr),
    .ack_vec        (ack_vec[2]),
    .queue_credit   (slice_queue_credit[2]),
    .llc_req_valid  (llc2_req_valid),
    .llc_req_addr   (llc2_req_addr),
    .llc_req_tag    (llc2_req_tag),
    .llc_req_credit (llc2_req_credit),
    .llc_gnt_valid  (llc2_gnt_valid),
    .llc_gnt_tag    (llc2_gnt_tag),
    .llc_rcl_valid  (llc2_rcl_valid),
    .llc_rcl_tag    (llc2_rcl_tag),
    .llc_rtn_valid  (llc2_rtn_valid),
    .llc_rtn_tag    (llc2_rtn_tag),
    .llc_wr_credit  (llc2_wr_credit),
    .llc_wr_valid   (llc2_wr_valid),
    .llc_wr_tag     (llc2_wr_tag),
    .llc_wr_addr    (llc2_wr_addr),
    .llc_wr_attr    (llc2_wr_attr),
    .llc_wr_mask    (llc2_wr_mask),
    .llc_wr_data    (llc2_wr_data),
    .llc_wr_poison  (llc2_wr_poison),
    .ring_in        (ring_link[2]),
    .ring_out       (ring_link[3])
  );

  pwo_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4]),
    .bus0_valid     (far_bus0_valid[1]),
    .bus0_seq       (far_bus0_seq),
    .bus0_addr      (far_bus0_addr),
    .bus0_attr      (far_bus0_attr),
    .bus0_mask      (far_bus0_mask),
    .bus0_data      (far_bus0_data),
    .bus0_ecc       (far_bus0_ecc),
    .bus1_valid     (far_bus1_valid[1]),
    .bus1_seq       (far_bus1_seq),
    .bus1_addr      (far_bus1_addr),
    .bus1_attr      (far_bus1_attr),
    .bus1_mask      (far_bus1_mask),
    .bus1_data      (far_bus1_data),
    .bus1_ecc       (far_bus1_ecc),
    .rel_ptr        (east_rel_ptr),
    .ack_vec        (ack_vec[3]),
    .queue_credit   (slice_queue_credit[3]),
    .llc_req_valid  (llc3_req_valid),
    .llc_req_addr   (llc3_req_addr),
    .llc_req_tag    (llc3_req_tag),
    .llc_req_credit (llc3_req_credit),
    .llc_gnt_valid  (llc3_gnt_valid),
    .llc_gnt_tag    (llc3_gnt_tag),
    .llc_rcl_valid  (llc3_rcl_valid),
    .llc_rcl_tag    (llc3_rcl_tag),
    .llc_rtn_valid  (llc3_rtn_valid),
    .llc_rtn_tag    (llc3_rtn_tag),
    .llc_wr_credit  (llc3_wr_credit),
    .llc_wr_valid   (llc3_wr_valid),
    .llc_wr_tag     (llc3_wr_tag),
    .llc_wr_addr    (llc3_wr_addr),
    .llc_wr_attr    (llc3_wr_attr),
    .llc_wr_mask    (llc3_wr_mask),
    .llc_wr_data    (llc3_wr_data),
    .llc_wr_poison  (llc3_wr_poison),
    .ring_in        (ring_link[3]),
    .ring_out       (ring_link[4])
  );

  pwo_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[4]),
    .scan_out       (scan_link[5]),
    .bus0_valid     (bus0_valid[4]),
    .bus0_seq       (bus0_seq),
    .bus0_addr      (bus0_addr),
    .bus0_attr      (bus0_attr),
    .bus0_mask      (bus0_mask),
    .bus0_data      (bus0_data),
    .bus0_ecc       (bus0_ecc),
    .bus1_valid     (bus1_valid[4]),
    .bus1_seq       (bus1_seq),
    .bus1_addr      (bus1_addr),
    .bus1_attr      (bus1_attr),
    .bus1_mask      (bus1_mask),
    .bus1_data      (bus1_data),
    .bus1_ecc       (bus1_ecc),
    .rel_ptr        (west_rel_ptr),
    .ack_vec        (ack_vec[4]),
    .queue_credit   (slice_queue_credit[4]),
    .llc_req_valid  (llc4_req_valid),
    .llc_req_addr   (llc4_req_addr),
    .llc_req_tag    (llc4_req_tag),
    .llc_req_credit (llc4_req_credit),
    .llc_gnt_valid  (llc4_gnt_valid),
    .llc_gnt_tag    (llc4_gnt_tag),
    .llc_rcl_valid  (llc4_rcl_valid),
    .llc_rcl_tag    (llc4_rcl_tag),
    .llc_rtn_valid  (llc4_rtn_valid),
    .llc_rtn_tag    (llc4_rtn_tag),
    .llc_wr_credit  (llc4_wr_credit),
    .llc_wr_valid   (llc4_wr_valid),
    .llc_wr_tag     (llc4_wr_tag),
    .llc_wr_addr    (llc4_wr_addr),
    .llc_wr_attr    (llc4_wr_attr),
    .llc_wr_mask    (llc4_wr_mask),
    .llc_wr_data    (llc4_wr_data),
    .llc_wr_poison  (llc4_wr_poison),
    .ring_in        (ring_link[4]),
    .ring_out       (ring_link[5])
  );

  pwo_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[5]),
    .scan_out       (scan_link[6]),
    .bus0_valid     (bus0_valid[5]),
    .bus0_seq       (bus0_seq),
    .bus0_addr      (bus0_addr),
    .bus0_attr      (bus0_attr),
    .bus0_mask      (bus0_mask),
    .bus0_data      (bus0_data),
    .bus0_ecc       (bus0_ecc),
    .bus1_valid     (bus1_valid[5]),
    .bus1_seq       (bus1_seq),
    .bus1_addr      (bus1_addr),
    .bus1_attr      (bus1_attr),
    .bus1_mask      (bus1_mask),
    .bus1_data      (bus1_data),
    .bus1_ecc       (bus1_ecc),
    .rel_ptr        (west_rel_ptr),
    .ack_vec        (ack_vec[5]),
    .queue_credit   (slice_queue_credit[5]),
    .llc_req_valid  (llc5_req_valid),
    .llc_req_addr   (llc5_req_addr),
    .llc_req_tag    (llc5_req_tag),
    .llc_req_credit (llc5_req_credit),
    .llc_gnt_valid  (llc5_gnt_valid),
    .llc_gnt_tag    (llc5_gnt_tag),
    .llc_rcl_valid  (llc5_rcl_valid),
    .llc_rcl_tag    (llc5_rcl_tag),
    .llc_rtn_valid  (llc5_rtn_valid),
    .llc_rtn_tag    (llc5_rtn_tag),
    .llc_wr_credit  (llc5_wr_credit),
    .llc_wr_valid   (llc5_wr_valid),
    .llc_wr_tag     (llc5_wr_tag),
    .llc_wr_addr    (llc5_wr_addr),
    .llc_wr_attr    (llc5_wr_attr),
    .llc_wr_mask    (llc5_wr_mask),
    .llc_wr_data    (llc5_wr_data),
    .llc_wr_poison  (llc5_wr_poison),
    .ring_in        (ring_link[5]),
    .ring_out       (ring_link[6])
  );

  pwo_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[6]),
    .scan_out       (scan_link[7]),
    .bus0_valid     (far_bus0_valid[2]),
    .bus0_seq       (far_bus0_seq),
    .bus0_addr      (far_bus0_addr),
    .bus0_attr      (far_bus0_attr),
    .bus0_mask      (far_bus0_mask),
    .bus0_data      (far_bus0_data),
    .bus0_ecc       (far_bus0_ecc),
    .bus1_valid     (far_bus1_valid[2]),
    .bus1_seq       (far_bus1_seq),
    .bus1_addr      (far_bus1_addr),
    .bus1_attr      (far_bus1_attr),
    .bus1_mask      (far_bus1_mask),
    .bus1_data      (far_bus1_data),
    .bus1_ecc       (far_bus1_ecc),
    .rel_ptr        (east_rel_ptr),
    .ack_vec        (ack_vec[6]),
    .queue_credit   (slice_queue_credit[6]),
    .llc_req_valid  (llc6_req_valid),
    .llc_req_addr   (llc6_req_addr),
    .llc_req_tag    (llc6_req_tag),
    .llc_req_credit (llc6_req_credit),
    .llc_gnt_valid  (llc6_gnt_valid),
    .llc_gnt_tag    (llc6_gnt_tag),
    .llc_rcl_valid  (llc6_rcl_valid),
    .llc_rcl_tag    (llc6_rcl_tag),
    .llc_rtn_valid  (llc6_rtn_valid),
    .llc_rtn_tag    (llc6_rtn_tag),
    .llc_wr_credit  (llc6_wr_credit),
    .llc_wr_valid   (llc6_wr_valid),
    .llc_wr_tag     (llc6_wr_tag),
    .llc_wr_addr    (llc6_wr_addr),
    .llc_wr_attr    (llc6_wr_attr),
    .llc_wr_mask    (llc6_wr_mask),
    .llc_wr_data    (llc6_wr_data),
    .llc_wr_poison  (llc6_wr_poison),
    .ring_in        (ring_link[6]),
    .ring_out       (ring_link[7])
  );

  pwo_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[7]),
    .scan_out       (scan_link[8]),
    .bus0_valid     (far_bus0_valid[3]),
    .bus0_seq       (far_bus0_seq),
    .bus0_addr      (far_bus0_addr),
    .bus0_attr      (far_bus0_attr),
    .bus0_mask      (far_bus0_mask),
    .bus0_data      (far_bus0_data),
    .bus0_ecc       (far_bus0_ecc),
    .bus1_valid     (far_bus1_valid[3]),
    .bus1_seq       (far_bus1_seq),
    .bus1_addr      (far_bus1_addr),
    .bus1_attr      (far_bus1_attr),
    .bus1_mask      (far_bus1_mask),
    .bus1_data      (far_bus1_data),
    .bus1_ecc       (far_bus1_ecc),
    .rel_ptr        (east_rel_ptr),
    .ack_vec        (ack_vec[7]),
    .queue_credit   (slice_queue_credit[7]),
    .llc_req_valid  (llc7_req_valid),
    .llc_req_addr   (llc7_req_addr),
    .llc_req_tag    (llc7_req_tag),
    .llc_req_credit (llc7_req_credit),
    .llc_gnt_valid  (llc7_gnt_valid),
    .llc_gnt_tag    (llc7_gnt_tag),
    .llc_rcl_valid  (llc7_rcl_valid),
    .llc_rcl_tag    (llc7_rcl_tag),
    .llc_rtn_valid  (llc7_rtn_valid),
    .llc_rtn_tag    (llc7_rtn_tag),
    .llc_wr_credit  (llc7_wr_credit),
    .llc_wr_valid   (llc7_wr_valid),
    .llc_wr_tag     (llc7_wr_tag),
    .llc_wr_addr    (llc7_wr_addr),
    .llc_wr_attr    (llc7_wr_attr),
    .llc_wr_mask    (llc7_wr_mask),
    .llc_wr_data    (llc7_wr_data),
    .llc_wr_poison  (llc7_wr_poison),
    .ring_in        (ring_link[7]),
    .ring_out       (ring_link[8])
  );

endmodule

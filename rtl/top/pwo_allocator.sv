// Sequence allocator and broadcast register
//
// We keep the arrival order of the up to four buffered writes as a list of
// port and entry numbers, and stamp the oldest on bus 0 and the next on bus 1.
// When bank 0 of the oldest write's slice has no credit, that write goes alone
// on bus 1. A write goes only when the window has room for it and its home
// slice has a credit in the queue bank of its bus, and a write that cannot go
// holds every younger one. Home slices were decoded when the writes landed,
// and every counter has its next values ready, so the stamp decision only
// selects.
module pwo_allocator
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  parameter int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  parameter int WRITE_W = ADDR_W + ATTR_W + MASK_W + DATA_W + ECC_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    port0_accepted,
  input  logic [1:0]              port0_count,
  input  logic                    port0_write_slot,
  input  logic [1:0][WRITE_W-1:0] port0_slot_write,
  input  logic [SLICES-1:0]       port0_first_home,
  input  logic [SLICES-1:0]       port0_second_home,
  output logic [1:0]              port0_drain,
  input  logic [1:0]              port1_count,
  input  logic                    port1_write_slot,
  input  logic [1:0][WRITE_W-1:0] port1_slot_write,
  input  logic [SLICES-1:0]       port1_first_home,
  input  logic [SLICES-1:0]       port1_second_home,
  output logic [1:0]              port1_drain,

  input  logic [SEQ_W-1:0]        rel_ptr,
  input  logic [SLICES-1:0][1:0]  queue_credit,
  output logic [SEQ_W-1:0]        next_seq,
  output logic                    window_full,

  output logic [SLICES-1:0]       bus0_valid,
  output logic [SEQ_W-1:0]        bus0_seq,
  output logic [ADDR_W-1:0]       bus0_addr,
  output logic [ATTR_W-1:0]       bus0_attr,
  output logic [MASK_W-1:0]       bus0_mask,
  output logic [DATA_W-1:0]       bus0_data,
  output logic [ECC_W-1:0]        bus0_ecc,
  output logic [SLICES-1:0]       bus1_valid,
  output logic [SEQ_W-1:0]        bus1_seq,
  output logic [ADDR_W-1:0]       bus1_addr,
  output logic [ATTR_W-1:0]       bus1_attr,
  output logic [MASK_W-1:0]       bus1_mask,
  output logic [DATA_W-1:0]       bus1_data,
  output logic [ECC_W-1:0]        bus1_ecc
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [3:0]                    order;
  logic [3:0]                    order_slot;
  logic [3:0]                    order_after [3];
  logic [3:0]                    order_slot_after [3];
  logic [2:0]                    queued;
  logic                          second_same_port;
  logic [SLICES-1:0]             first_home;
  logic [SLICES-1:0]             second_home;
  logic [SEQ_W-1:0]              limit;
  logic [SEQ_W-1:0]              limit_before;
  logic                          room_first;
  logic                          room_second;
  logic [1:0][SLICES-1:0][CREDIT_W-1:0] credit_count;
  logic [1:0][SLICES-1:0]        credit_available;
  logic [1:0][SLICES-1:0]        credit_taken;
  logic [SLICES-1:0][1:0]        credit_return;
  logic [SEQ_W-1:0]              seq_plus_one;
  logic [SEQ_W-1:0]              seq_plus_two;
  logic                          first_bank0;
  logic                          first_alone;
  logic                          go_first;
  logic                          go_second;
  logic [1:0]                    pop;
  logic [3:0][WRITE_W-1:0]       slot_write;
  logic [3:0]                    first_select_after [3];
  logic [3:0]                    second_select_after [3];
  logic [3:0]                    first_select;
  logic [3:0]                    second_select;
  logic                          bus0_clk;
  logic                          bus1_clk;
  logic [WRITE_W-1:0]            first_write;
  logic [WRITE_W-1:0]            second_write;
  logic [WRITE_W-1:0]            bus0_write;
  logic [WRITE_W-1:0]            bus1_write;

  // Oldest and next write
  assign queued = 3'(port0_count) + 3'(port1_count);
  assign second_same_port = order[1] == order[0];
  assign first_home = order[0] ? port1_first_home : port0_first_home;

  always_comb begin
    case ({second_same_port, order[1]})
      2'b00: second_home = port0_first_home;
      2'b01: second_home = port1_first_home;
      2'b10: second_home = port0_second_home;
      default: second_home = port1_second_home;
    endcase
  end

  // Window room
  // The limit is rel_ptr + WINDOW_DEPTH, registered near the allocator. It
  // trails rel_ptr by one cycle, which only ever makes the window look fuller.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= SEQ_W'(WINDOW_DEPTH);
      limit_before <= SEQ_W'(WINDOW_DEPTH - 1);
    end else begin
      limit <= {~rel_ptr[SEQ_W-1], rel_ptr[SEQ_W-2:0]};
      limit_before <= {~rel_ptr[SEQ_W-1], rel_ptr[SEQ_W-2:0]} - SEQ_W'(1);
    end
  end

  assign room_first = next_seq != limit;
  assign room_second = next_seq != limit_before;
  assign window_full = !room_first;

  // Stamp decision
  // Bus 0 takes the older write of a pair and a write stamped alone, so a
  // burst to one slice fills its bank 0 first. The oldest write then goes
  // alone into bank 1 rather than holding every younger write. first_alone
  // comes from registers only, so it also steers the bus 1 data.
  assign first_bank0 = |(first_home & credit_available[0]);
  assign first_alone = !first_bank0 && |(first_home & credit_available[1]);
  assign go_first = queued != 3'd0 && room_first && (first_bank0 || first_alone);
  assign go_second = go_first && first_bank0 && queued >= 3'd2 && room_second && |(second_home & credit_available[1]);
  assign pop = 2'(go_first) + 2'(go_second);

  assign port0_drain = 2'(go_first && !order[0]) + 2'(go_second && !order[1]);
  assign port1_drain = 2'(go_first && order[0]) + 2'(go_second && order[1]);

  // Arrival order
  // The list after 0, 1 and 2 stamps is formed first and the stamp decision
  // picks one. Writes landing in one cycle join rp0 first, and positions past
  // the new length hold stale numbers that are never read.
  always_comb begin
    logic [3:0] kept_order;
    logic [3:0] kept_slot;
    logic [3:0] list_order;
    logic [3:0] list_slot;
    for (int popped = 0; popped < 3; popped++) begin
      kept_order = order >> popped;
      kept_slot = order_slot >> popped;
      for (int i = 0; i < 4; i++) begin
        if (3'(i + popped) < queued) begin
          list_order[i] = kept_order[i];
          list_slot[i] = kept_slot[i];
        end else if (3'(i + popped) == queued && port0_accepted) begin
          list_order[i] = 1'b0;
          list_slot[i] = port0_write_slot;
        end else begin
          list_order[i] = 1'b1;
          list_slot[i] = port1_write_slot;
        end
      end
      order_after[popped] = list_order;
      order_slot_after[popped] = list_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= 4'h0;
      order_slot <= 4'h0;
    end else begin
      order <= order_after[pop];
      order_slot <= order_slot_after[pop];
    end
  end

  // Entry selects of the two oldest writes, one-hot over {port, entry}, kept
  // in registers of their own because each drives about 700 multiplexers.
  always_comb begin
    for (int popped = 0; popped < 3; popped++) begin
      first_select_after[popped] = 4'(1) << {order_after[popped][0], order_slot_after[popped][0]};
      second_select_after[popped] = 4'(1) << {order_after[popped][1], order_slot_after[popped][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_select <= 4'b0001;
      second_select <= 4'b0001;
    end else begin
      first_select <= first_select_after[pop];
      second_select <= second_select_after[pop];
    end
  end

  // Queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= queue_credit;
    end
  end

  assign credit_taken[0] = go_first && first_bank0 ? first_home : '0;
  assign credit_taken[1] = go_second ? second_home : (go_first && first_alone ? first_home : '0);

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [CREDIT_W-1:0] kept;
      logic [CREDIT_W-1:0] spent;

      assign kept = credit_return[k][b] ? credit_count[b][k] + CREDIT_W'(1) : credit_count[b][k];
      assign spent = credit_return[k][b] ? credit_count[b][k] : credit_count[b][k] - CREDIT_W'(1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_count[b][k] <= CREDIT_W'(QUEUE_DEPTH);
          credit_available[b][k] <= 1'b1;
        end else if (credit_taken[b][k]) begin
          credit_count[b][k] <= spent;
          credit_available[b][k] <= spent != '0;
        end else begin
          credit_count[b][k] <= kept;
          credit_available[b][k] <= kept != '0;
        end
      end
    end
  end

  // Sequence counter
  assign seq_plus_one = next_seq + SEQ_W'(1);
  assign seq_plus_two = next_seq + SEQ_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (go_second) begin
      next_seq <= seq_plus_two;
    end else if (go_first) begin
      next_seq <= seq_plus_one;
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus0_valid <= '0;
      bus1_valid <= '0;
    end else begin
      bus0_valid <= go_first && first_bank0 ? first_home : '0;
      bus1_valid <= go_second ? second_home : (go_first && first_alone ? first_home : '0);
    end
  end

  // The data fields load whenever a write is waiting, so they stay off the
  // stamp decision.
  assign slot_write = {port1_slot_write, port0_slot_write};

  pwo_clock_gate u_bus0_gate (
    .clk       (clk),
    .enable    (queued != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (bus0_clk)
  );

  pwo_clock_gate u_bus1_gate (
    .clk       (clk),
    .enable    (queued >= 3'd2 || (queued != 3'd0 && first_alone)),
    .scan_en   (scan_en),
    .gated_clk (bus1_clk)
  );

  always_comb begin
    first_write = '0;
    second_write = '0;
    for (int i = 0; i < 4; i++) begin
      first_write = first_write | ({WRITE_W{first_select[i]}} & slot_write[i]);
      second_write = second_write | ({WRITE_W{second_select[i]}} & slot_write[i]);
    end
  end

  always_ff @(posedge bus0_clk) begin
    bus0_seq <= next_seq;
    bus0_write <= first_write;
  end

  always_ff @(posedge bus1_clk) begin
    bus1_seq <= first_alone ? next_seq : seq_plus_one;
    bus1_write <= first_alone ? first_write : second_write;
  end

  assign {bus0_ecc, bus0_data, bus0_mask, bus0_attr, bus0_addr} = bus0_write;
  assign {bus1_ecc, bus1_data, bus1_mask, bus1_attr, bus1_addr} = bus1_write;

endmodule

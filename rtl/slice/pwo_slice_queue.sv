// Input queue of the home slice
//
// Bus B writes into bank B, a ring of QUEUE_DEPTH entries, each loaded through
// its own clock gate. Ownership requests leave in arrival order from the
// entries, taken by a short list of bank numbers. On odd cycles we choose the older bank head for the
// drain in the following even cycle, which reads it out by a one-hot select.
module pwo_slice_queue
  import pwo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int SEQ_W = $clog2(WINDOW_DEPTH) + 1,
  localparam int TAG_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   odd_cycle,

  input  logic [1:0]             bus_valid,
  input  logic [1:0][SEQ_W-1:0]  bus_seq,
  input  logic [1:0][ADDR_W-1:0] bus_addr,
  input  logic [1:0][ATTR_W-1:0] bus_attr,
  input  logic [1:0][MASK_W-1:0] bus_mask,
  input  logic [1:0][DATA_W-1:0] bus_data,
  input  logic [1:0][ECC_W-1:0]  bus_ecc,

  output logic                   request_valid,
  output logic [ADDR_W-1:0]      request_addr,
  output logic [SEQ_W-1:0]       request_tag,
  input  logic                   request_take,

  output logic [1:0][TAG_W-1:0]  head_index,
  input  logic [1:0]             head_held,
  input  logic                   slot_ready,

  output logic                   drain_valid,
  output logic [1:0]             drain_bank,
  output logic [SEQ_W-1:0]       drain_seq,
  output logic [ADDR_W-1:0]      drain_addr,
  output logic [ATTR_W-1:0]      drain_attr,
  output logic [MASK_W-1:0]      drain_mask,
  output logic [DATA_W-1:0]      drain_data,
  output logic [ECC_W-1:0]       drain_ecc,

  input  logic [SEQ_W-1:0]       lookup_tag,
  output logic                   lookup_found,
  output logic [ADDR_W-1:0]      lookup_addr,

  output logic                   busy
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int ENTRIES = 2 * DEPTH;
  localparam int LIST_DEPTH = 16;
  localparam int LIST_W = $clog2(LIST_DEPTH);

  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic [ADDR_W-1:0] addr;
    logic [ATTR_W-1:0] attr;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
    logic [ECC_W-1:0]  ecc;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // Request order
  logic [LIST_DEPTH-1:0] list_bank_q;
  logic [LIST_W-1:0]     list_write_q;
  logic [LIST_W-1:0]     list_read_q;
  logic                  list_empty;
  logic                  list_head;
  logic [1:0]            list_select;
  logic [1:0]            requested_bank;

  assign list_empty = list_write_q == list_read_q;
  assign list_head = list_bank_q[list_read_q];
  assign list_select[0] = ~list_empty & ~list_head;
  assign list_select[1] = ~list_empty & list_head;
  assign requested_bank = list_select & {2{request_take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_bank_q <= '0;
      list_write_q <= '0;
      list_read_q <= '0;
    end else begin
      if (bus_valid[0]) begin
        list_bank_q[list_write_q] <= 1'b0;
      end
      if (bus_valid[1]) begin
        list_bank_q[list_write_q + LIST_W'(bus_valid[0])] <= 1'b1;
      end
      list_write_q <= list_write_q + LIST_W'(bus_valid[0]) + LIST_W'(bus_valid[1]);
      if (request_take && !list_empty) begin
        list_read_q <= list_read_q + 1'b1;
      end
    end
  end

  // Banks
  logic                  drain_q;
  logic [1:0]            drain_bank_q;
  logic [1:0]            drained;
  logic [1:0]            head_valid;
  logic [1:0]            head_ready;
  logic [1:0][SEQ_W-1:0] head_seq;

  logic [ENTRIES-1:0][ENTRY_W-1:0] drain_term;
  logic [ENTRIES-1:0][ADDR_W-1:0]  request_addr_term;
  logic [ENTRIES-1:0][SEQ_W-1:0]   request_tag_term;
  logic [ENTRIES-1:0][ADDR_W-1:0]  lookup_term;
  logic [ENTRIES-1:0]              lookup_hit;

  assign drained = drain_bank_q & {2{drain_q}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [DEPTH-1:0] write_slot_q;
    logic [DEPTH-1:0] read_slot_q;
    logic [DEPTH-1:0] request_slot_q;
    logic [DEPTH-1:0] occupied_q;
    logic [DEPTH-1:0] requested_q;
    logic [DEPTH-1:0] write_enable;
    logic [DEPTH-1:0] read_slot_next;
    logic [DEPTH-1:0] drain_select;
    logic [DEPTH-1:0] request_select;
    logic [DEPTH-1:0][SEQ_W-1:0] head_term;
    logic [SEQ_W-1:0] head_seq_q;
    logic [SEQ_W-1:0] head_seq_next;
    entry_t           incoming;

    assign incoming.seq = bus_seq[bank];
    assign incoming.addr = bus_addr[bank];
    assign incoming.attr = bus_attr[bank];
    assign incoming.mask = bus_mask[bank];
    assign incoming.data = bus_data[bank];
    assign incoming.ecc = bus_ecc[bank];

    assign write_enable = write_slot_q & {DEPTH{bus_valid[bank]}};
    assign read_slot_next = drained[bank] ? rotate(read_slot_q) : read_slot_q;
    assign drain_select = read_slot_q & {DEPTH{drained[bank]}};
    assign request_select = request_slot_q & {DEPTH{list_select[bank]}};

    // Entries
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      localparam int ENTRY = bank * DEPTH + slot;

      logic   entry_clk;
      entry_t entry_q;
      logic [SEQ_W-1:0] slot_seq;

      pwo_clock_gate u_entry_gate (
        .clk       (free_clk),
        .enable    (write_enable[slot] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= incoming;
      end

      assign drain_term[ENTRY] = entry_q & {ENTRY_W{drain_select[slot]}};
      assign request_addr_term[ENTRY] = entry_q.addr & {ADDR_W{request_select[slot]}};
      assign request_tag_term[ENTRY] = entry_q.seq & {SEQ_W{request_select[slot]}};
      assign lookup_hit[ENTRY] = occupied_q[slot] & (entry_q.seq == lookup_tag);
      assign lookup_term[ENTRY] = entry_q.addr & {ADDR_W{lookup_hit[ENTRY]}};

      // A write landing in an empty bank is its head in the next cycle
      assign slot_seq = write_enable[slot] ? bus_seq[bank] : entry_q.seq;
      assign head_term[slot] = slot_seq & {SEQ_W{read_slot_next[slot]}};
    end

    always_comb begin
      head_seq_next = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_seq_next = head_seq_next | head_term[slot];
      end
    end

    // Pointers and flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot_q <= DEPTH'(1);
        read_slot_q <= DEPTH'(1);
        request_slot_q <= DEPTH'(1);
        occupied_q <= '0;
        requested_q <= '0;
        head_seq_q <= '0;
      end else begin
        if (bus_valid[bank]) begin
          write_slot_q <= rotate(write_slot_q);
        end
        if (requested_bank[bank]) begin
          request_slot_q <= rotate(request_slot_q);
        end
        read_slot_q <= read_slot_next;
        occupied_q <= (occupied_q | write_enable) & ~drain_select;
        requested_q <= (requested_q | (request_slot_q & {DEPTH{requested_bank[bank]}})) & ~drain_select;
        head_seq_q <= head_seq_next;
      end
    end

    assign head_seq[bank] = head_seq_q;
    assign head_valid[bank] = |occupied_q;
    assign head_ready[bank] = head_valid[bank] & (|(read_slot_q & requested_q)) & ~head_held[bank];
    assign head_index[bank] = head_seq_q[TAG_W-1:0];
  end

  // Request source
  logic [ADDR_W-1:0] queued_addr;
  logic [SEQ_W-1:0]  queued_tag;

  always_comb begin
    queued_addr = '0;
    queued_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      queued_addr = queued_addr | request_addr_term[entry];
      queued_tag = queued_tag | request_tag_term[entry];
    end
  end

  // Requests leave from the queue entries, a cycle after the write lands, so
  // that the index lookup and credit check start from registers.
  assign request_valid = ~list_empty;
  assign request_addr = queued_addr;
  assign request_tag = queued_tag;

  // Drain choice on odd cycles
  logic [SEQ_W-1:0] age;
  logic             first_older;
  logic [1:0]       choice;
  logic             drain_next;

  // Both heads lie inside one window, so the sign of the difference orders them
  assign age = head_seq[1] - head_seq[0];
  assign first_older = head_valid[0] & (~head_valid[1] | ~age[SEQ_W-1]);
  assign choice = first_older ? 2'b01 : 2'b10;
  assign drain_next = odd_cycle & slot_ready & |(choice & head_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      drain_bank_q <= '0;
    end else begin
      drain_q <= drain_next;
      drain_bank_q <= choice;
    end
  end

  // Drain read-out
  entry_t drain_entry;

  always_comb begin
    drain_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_entry = drain_entry | drain_term[entry];
    end
  end

  assign drain_valid = drain_q;
  assign drain_bank = drained;
  assign drain_seq = drain_bank_q[0] ? head_seq[0] : head_seq[1];
  assign drain_addr = drain_entry.addr;
  assign drain_attr = drain_entry.attr;
  assign drain_mask = drain_entry.mask;
  assign drain_data = drain_entry.data;
  assign drain_ecc = drain_entry.ecc;

  // Recall address lookup
  always_comb begin
    lookup_addr = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_addr = lookup_addr | lookup_term[entry];
    end
  end

  assign lookup_found = |lookup_hit;
  assign busy = |head_valid;

endmodule

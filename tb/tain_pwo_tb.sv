// Top-level testbench of Tain-PWO
module tain_pwo_tb;

  import pwo_tb_pkg::*;

  localparam int ACK_W = 32;

  // Clocks
  realtime period = 1.176;
  logic clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever begin
      #(period / 2) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic [7:0]   scan_out;

  logic         rp_valid [2];
  addr_t        rp_addr [2];
  logic [11:0]  rp_attr [2];
  logic [63:0]  rp_mask [2];
  logic [511:0] rp_data [2];
  logic [63:0]  rp_ecc [2];
  logic         rp_ready [2];

  logic         llc_req_valid [BANKS];
  addr_t        llc_req_addr [BANKS];
  tag_t         llc_req_tag [BANKS];
  logic         llc_req_credit [BANKS];
  logic         llc_gnt_valid [BANKS];
  tag_t         llc_gnt_tag [BANKS];
  logic         llc_rcl_valid [BANKS];
  tag_t         llc_rcl_tag [BANKS];
  logic         llc_rtn_valid [BANKS];
  tag_t         llc_rtn_tag [BANKS];
  logic         llc_wr_credit [BANKS];
  logic         llc_wr_valid [BANKS];
  tag_t         llc_wr_tag [BANKS];
  addr_t        llc_wr_addr [BANKS];
  logic [11:0]  llc_wr_attr [BANKS];
  logic [63:0]  llc_wr_mask [BANKS];
  logic [511:0] llc_wr_data [BANKS];
  logic [7:0]   llc_wr_poison [BANKS];

  tain_pwo dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .rp0_valid      (rp_valid[0]),
    .rp0_addr       (rp_addr[0]),
    .rp0_attr       (rp_attr[0]),
    .rp0_mask       (rp_mask[0]),
    .rp0_data       (rp_data[0]),
    .rp0_ecc        (rp_ecc[0]),
    .rp0_ready      (rp_ready[0]),
    .rp1_valid      (rp_valid[1]),
    .rp1_addr       (rp_addr[1]),
    .rp1_attr       (rp_attr[1]),
    .rp1_mask       (rp_mask[1]),
    .rp1_data       (rp_data[1]),
    .rp1_ecc        (rp_ecc[1]),
    .rp1_ready      (rp_ready[1]),
    .llc0_req_valid  (llc_req_valid[0]),
    .llc0_req_addr   (llc_req_addr[0]),
    .llc0_req_tag    (llc_req_tag[0]),
    .llc0_req_credit (llc_req_credit[0]),
    .llc0_gnt_valid  (llc_gnt_valid[0]),
    .llc0_gnt_tag    (llc_gnt_tag[0]),
    .llc0_rcl_valid  (llc_rcl_valid[0]),
    .llc0_rcl_tag    (llc_rcl_tag[0]),
    .llc0_rtn_valid  (llc_rtn_valid[0]),
    .llc0_rtn_tag    (llc_rtn_tag[0]),
    .llc0_wr_credit  (llc_wr_credit[0]),
    .llc0_wr_valid   (llc_wr_valid[0]),
    .llc0_wr_tag     (llc_wr_tag[0]),
    .llc0_wr_addr    (llc_wr_addr[0]),
    .llc0_wr_attr    (llc_wr_attr[0]),
    .llc0_wr_mask    (llc_wr_mask[0]),
    .llc0_wr_data    (llc_wr_data[0]),
    .llc0_wr_poison  (llc_wr_poison[0]),
    .llc1_req_valid  (llc_req_valid[1]),
    .llc1_req_addr   (llc_req_addr[1]),
    .llc1_req_tag    (llc_req_tag[1]),
    .llc1_req_credit (llc_req_credit[1]),
    .llc1_gnt_valid  (llc_gnt_valid[1]),
    .llc1_gnt_tag    (llc_gnt_tag[1]),
    .llc1_rcl_valid  (llc_rcl_valid[1]),
    .llc1_rcl_tag    (llc_rcl_tag[1]),
    .llc1_rtn_valid  (llc_rtn_valid[1]),
    .llc1_rtn_tag    (llc_rtn_tag[1]),
    .llc1_wr_credit  (llc_wr_credit[1]),
    .llc1_wr_valid   (llc_wr_valid[1]),
    .llc1_wr_tag     (llc_wr_tag[1]),
    .llc1_wr_addr    (llc_wr_addr[1]),
    .llc1_wr_attr    (llc_wr_attr[1]),
    .llc1_wr_mask    (llc_wr_mask[1]),
    .llc1_wr_data    (llc_wr_data[1]),
    .llc1_wr_poison  (llc_wr_poison[1]),
    .llc2_req_valid  (llc_req_valid[2]),
    .llc2_req_addr   (llc_req_addr[2]),
    .llc2_req_tag    (llc_req_tag[2]),
    .llc2_req_credit (llc_req_credit[2]),
    .llc2_gnt_valid  (llc_gnt_valid[2]),
    .llc2_gnt_tag    (llc_gnt_tag[2]),
    .llc2_rcl_valid  (llc_rcl_valid[2]),
    .llc2_rcl_tag    (llc_rcl_tag[2]),
    .llc2_rtn_valid  (llc_rtn_valid[2]),
    .llc2_rtn_tag    (llc_rtn_tag[2]),
    .llc2_wr_credit  (llc_wr_credit[2]),
    .llc2_wr_valid   (llc_wr_valid[2]),
    .llc2_wr_tag     (llc_wr_tag[2]),
    .llc2_wr_addr    (llc_wr_addr[2]),
    .llc2_wr_attr    (llc_wr_attr[2]),
    .llc2_wr_mask    (llc_wr_mask[2]),
    .llc2_wr_data    (llc_wr_data[2]),
    .llc2_wr_poison  (llc_wr_poison[2]),
    .llc3_req_valid  (llc_req_valid[3]),
    .llc3_req_addr   (llc_req_addr[3]),
    .llc3_req_tag    (llc_req_tag[3]),
    .llc3_req_credit (llc_req_credit[3]),
    .llc3_gnt_valid  (llc_gnt_valid[3]),
    .llc3_gnt_tag    (llc_gnt_tag[3]),
    .llc3_rcl_valid  (llc_rcl_valid[3]),
    .llc3_rcl_tag    (llc_rcl_tag[3]),
    .llc3_rtn_valid  (llc_rtn_valid[3]),
    .llc3_rtn_tag    (llc_rtn_tag[3]),
    .llc3_wr_credit  (llc_wr_credit[3]),
    .llc3_wr_valid   (llc_wr_valid[3]),
    .llc3_wr_tag     (llc_wr_tag[3]),
    .llc3_wr_addr    (llc_wr_addr[3]),
    .llc3_wr_attr    (llc_wr_attr[3]),
    .llc3_wr_mask    (llc_wr_mask[3]),
    .llc3_wr_data    (llc_wr_data[3]),
    .llc3_wr_poison  (llc_wr_poison[3]),
    .llc4_req_valid  (llc_req_valid[4]),
    .llc4_req_addr   (llc_req_addr[4]),
    .llc4_req_tag    (llc_req_tag[4]),
    .llc4_req_credit (llc_req_credit[4]),
    .llc4_gnt_valid  (llc_gnt_valid[4]),
    .llc4_gnt_tag    (llc_gnt_tag[4]),
    .llc4_rcl_valid  (llc_rcl_valid[4]),
    .llc4_rcl_tag    (llc_rcl_tag[4]),
    .llc4_rtn_valid  (llc_rtn_valid[4]),
    .llc4_rtn_tag    (llc_rtn_tag[4]),
    .llc4_wr_credit  (llc_wr_credit[4]),
    .llc4_wr_valid   (llc_wr_valid[4]),
    .llc4_wr_tag     (llc_wr_tag[4]),
    .llc4_wr_addr    (llc_wr_addr[4]),
    .llc4_wr_attr    (llc_wr_attr[4]),
    .llc4_wr_mask    (llc_wr_mask[4]),
    .llc4_wr_data    (llc_wr_data[4]),
    .llc4_wr_poison  (llc_wr_poison[4]),
    .llc5_req_valid  (llc_req_valid[5]),
    .llc5_req_addr   (llc_req_addr[5]),
    .llc5_req_tag    (llc_req_tag[5]),
    .llc5_req_credit (llc_req_credit[5]),
    .llc5_gnt_valid  (llc_gnt_valid[5]),
    .llc5_gnt_tag    (llc_gnt_tag[5]),
    .llc5_rcl_valid  (llc_rcl_valid[5]),
    .llc5_rcl_tag    (llc_rcl_tag[5]),
    .llc5_rtn_valid  (llc_rtn_valid[5]),
    .llc5_rtn_tag    (llc_rtn_tag[5]),
    .llc5_wr_credit  (llc_wr_credit[5]),
    .llc5_wr_valid   (llc_wr_valid[5]),
    .llc5_wr_tag     (llc_wr_tag[5]),
    .llc5_wr_addr    (llc_wr_addr[5]),
    .llc5_wr_attr    (llc_wr_attr[5]),
    .llc5_wr_mask    (llc_wr_mask[5]),
    .llc5_wr_data    (llc_wr_data[5]),
    .llc5_wr_poison  (llc_wr_poison[5]),
    .llc6_req_valid  (llc_req_valid[6]),
    .llc6_req_addr   (llc_req_addr[6]),
    .llc6_req_tag    (llc_req_tag[6]),
    .llc6_req_credit (llc_req_credit[6]),
    .llc6_gnt_valid  (llc_gnt_valid[6]),
    .llc6_gnt_tag    (llc_gnt_tag[6]),
    .llc6_rcl_valid  (llc_rcl_valid[6]),
    .llc6_rcl_tag    (llc_rcl_tag[6]),
    .llc6_rtn_valid  (llc_rtn_valid[6]),
    .llc6_rtn_tag    (llc_rtn_tag[6]),
    .llc6_wr_credit  (llc_wr_credit[6]),
    .llc6_wr_valid   (llc_wr_valid[6]),
    .llc6_wr_tag     (llc_wr_tag[6]),
    .llc6_wr_addr    (llc_wr_addr[6]),
    .llc6_wr_attr    (llc_wr_attr[6]),
    .llc6_wr_mask    (llc_wr_mask[6]),
    .llc6_wr_data    (llc_wr_data[6]),
    .llc6_wr_poison  (llc_wr_poison[6]),
    .llc7_req_valid  (llc_req_valid[7]),
    .llc7_req_addr   (llc_req_addr[7]),
    .llc7_req_tag    (llc_req_tag[7]),
    .llc7_req_credit (llc_req_credit[7]),
    .llc7_gnt_valid  (llc_gnt_valid[7]),
    .llc7_gnt_tag    (llc_gnt_tag[7]),
    .llc7_rcl_valid  (llc_rcl_valid[7]),
    .llc7_rcl_tag    (llc_rcl_tag[7]),
    .llc7_rtn_valid  (llc_rtn_valid[7]),
    .llc7_rtn_tag    (llc_rtn_tag[7]),
    .llc7_wr_credit  (llc_wr_credit[7]),
    .llc7_wr_valid   (llc_wr_valid[7]),
    .llc7_wr_tag     (llc_wr_tag[7]),
    .llc7_wr_addr    (llc_wr_addr[7]),
    .llc7_wr_attr    (llc_wr_attr[7]),
    .llc7_wr_mask    (llc_wr_mask[7]),
    .llc7_wr_data    (llc_wr_data[7]),
    .llc7_wr_poison  (llc_wr_poison[7]),
    .ring_in        (ring_in),
    .ring_out       (ring_out)
  );

  pwo_tb_ring ring_master (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Reference model of the unit
  typedef enum int {ACCEPTED, REQUESTED, GRANTED, RETURNED, WRITTEN} write_state_t;

  typedef struct {
    int           arrival;
    addr_t        addr;
    logic [11:0]  attr;
    logic [63:0]  mask;
    logic [511:0] data;
    logic [63:0]  ecc;
    int           slice;
    tag_t         tag;
    logic [511:0] corrected;
    logic [7:0]   poison;
    int           ce;
    int           ue;
    logic [511:0] expected_data;
    write_state_t state;
    int           grant_cycle;
    bit           recall_pending;
    int           recall_cycle;
    int           return_cycle;
    int           request_cycle;
    int           written_cycle;
    int           window_cycle;
  } write_t;

  typedef struct {
    addr_t        addr;
    logic [11:0]  attr;
    logic [63:0]  mask;
    logic [511:0] data;
    logic [63:0]  ecc;
  } offer_t;

  write_t writes [$];
  int grant_prefix [$];
  int commit_front;
  int slice_seqs [BANKS][$];
  int next_request [BANKS];
  int next_write_back [BANKS];
  int returned [BANKS][$];
  int window_known [BANKS];
  int last_write_back [BANKS];
  int max_written_seq;
  int ce_expected [BANKS];
  int ue_expected [BANKS];

  logic [511:0] llc_memory [line_t];
  logic [511:0] ref_memory [line_t];

  home_agent agents [BANKS];

  // Run bookkeeping
  string test_name;
  bit in_reset;
  int reset_fall;
  int accepted_total;
  int written_total;
  int discarded_total;
  int written_earlier;
  int last_progress;
  int first_error_cycle;
  longint request_latency_sum;
  int request_latency_max;
  int requests_seen;
  longint release_latency_sum;
  int release_latency_min;
  int write_backs_seen;
  int max_cycles;
  bit ready_held;

  // Root-port drivers
  bit     offering [2];
  offer_t offer [2];
  int     offer_since [2];
  offer_t script [2][$];
  int     rate [2];
  int     rate_permille [2];
  int     error_permille [2];
  int     hot_permille;
  addr_t  hot_addrs [$];
  int     focus_slice;
  int     focus_permille;
  int     paced_slice;
  int     window_start;
  int     window_end;
  int     window_accepted;
  int     largest_spread;
  int     tag_spread [BANKS];
  int     window_stalls;
  int     window_full_stalls;
  bit     rate_short;
  int     rate_at_bound;

  // A read of a missing key would create it, so test with exists() first
  function automatic logic [511:0] memory_line(line_t line);
    if (llc_memory.exists(line)) begin
      return llc_memory[line];
    end
    return line_pattern(line);
  endfunction

  function automatic logic [511:0] reference_line(line_t line);
    if (ref_memory.exists(line)) begin
      return ref_memory[line];
    end
    return line_pattern(line);
  endfunction

  function automatic bit correct_on(int slice, realtime t);
    logic [7:0] a;
    logic [7:0] b;
    ring_master.applied_at(1 + slice, t, a, b);
    return b[0];
  endfunction

  // Inside a crossing the core may still hold the old value
  function automatic bit correct_settled(int slice, realtime t);
    logic [7:0] a;
    logic [7:0] b;
    ring_master.applied_at(1 + slice, t, a, b);
    return a[0] == b[0];
  endfunction

  // Rebuild a line of the reference from the LLC and the writes still to come
  function automatic void rebuild_reference(line_t line);
    int slice;
    int seq;
    logic [511:0] data;
    data = memory_line(line);
    slice = home_slice({line, 6'd0});
    for (int i = next_write_back[slice]; i < slice_seqs[slice].size(); i++) begin
      seq = slice_seqs[slice][i];
      if (writes[seq].addr[45:6] == line) begin
        data = merge_line(data, writes[seq].expected_data, writes[seq].mask);
      end
    end
    ref_memory[line] = data;
  endfunction

  function automatic void foreign_write(addr_t addr, logic [511:0] data, logic [63:0] mask);
    llc_memory[addr[45:6]] = merge_line(memory_line(addr[45:6]), data, mask);
    rebuild_reference(addr[45:6]);
  endfunction

  function automatic void clear_epoch();
    writes.delete();
    grant_prefix.delete();
    commit_front = 0;
    max_written_seq = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      slice_seqs[bank].delete();
      next_request[bank] = 0;
      next_write_back[bank] = 0;
      returned[bank].delete();
      window_known[bank] = 0;
      last_write_back[bank] = -10;
      ce_expected[bank] = 0;
      ue_expected[bank] = 0;
    end
  endfunction

  function automatic void accept(offer_t write_in, int now);
    write_t entry;
    int seq;
    seq = writes.size();
    entry.arrival = now;
    entry.addr = write_in.addr;
    entry.attr = write_in.attr;
    entry.mask = write_in.mask;
    entry.data = write_in.data;
    entry.ecc = write_in.ecc;
    entry.slice = home_slice(write_in.addr);
    entry.tag = tag_t'(seq);
    decode_line(write_in.data, write_in.ecc, 1'b1, entry.corrected, entry.poison, entry.ce, entry.ue);
    entry.expected_data = correct_on(entry.slice, $realtime) ? entry.corrected : entry.data;
    entry.state = ACCEPTED;
    entry.grant_cycle = -1;
    entry.recall_pending = 0;
    entry.recall_cycle = -1;
    entry.return_cycle = -1;
    entry.request_cycle = -1;
    entry.written_cycle = -1;
    entry.window_cycle = -1;
    writes.push_back(entry);
    grant_prefix.push_back(0);
    slice_seqs[entry.slice].push_back(seq);
    ref_memory[write_in.addr[45:6]] = merge_line(reference_line(write_in.addr[45:6]), entry.expected_data, write_in.mask);
    accepted_total++;
    last_progress = now;
    if (now >= window_start && now < window_end) begin
      window_accepted++;
    end
  endfunction

  // Lowest sequence not committed, which the release pointer can never pass
  function automatic void advance_front();
    int previous;
    while (commit_front < writes.size()
           && (writes[commit_front].state == GRANTED || writes[commit_front].state == WRITTEN)) begin
      previous = commit_front == 0 ? -1000000 : grant_prefix[commit_front - 1];
      grant_prefix[commit_front] = previous > writes[commit_front].grant_cycle ? previous : writes[commit_front].grant_cycle;
      commit_front++;
    end
  endfunction

  // Some write up to seq was not committed a few cycles after the recall
  function automatic bit must_return(int seq, int recall_cycle);
    return seq >= commit_front || grant_prefix[seq] >= recall_cycle + 4;
  endfunction

  // Latest cycle by which each write of a slice has entered the window. A grant
  // that comes while its write is still queued only sets early, and the pointer
  // stops at the write until it drains. The slice drains its oldest write every
  // other cycle once the request has left, a data slot is free and the window
  // index is free, and the write-backs that free them are seen here.
  function automatic void bound_drains(int slice);
    int position;
    int seq;
    int older;
    int ready;
    while (window_known[slice] < slice_seqs[slice].size()) begin
      position = window_known[slice];
      seq = slice_seqs[slice][position];
      ready = writes[seq].request_cycle;
      if (ready < 0) begin
        return;
      end

      // The slot of the write SLOTS places earlier in the slice
      if (position >= SLOTS) begin
        older = slice_seqs[slice][position - SLOTS];
        if (writes[older].written_cycle < 0) begin
          return;
        end
        ready = ready > writes[older].written_cycle ? ready : writes[older].written_cycle;
      end

      // The index of the last older write of the slice on it, freed two cycles after its write-back
      for (int i = position - 1; i >= 0; i--) begin
        older = slice_seqs[slice][i];
        if (older % WINDOW == seq % WINDOW) begin
          if (writes[older].written_cycle < 0) begin
            return;
          end
          ready = ready > writes[older].written_cycle + 2 ? ready : writes[older].written_cycle + 2;
          break;
        end
      end

      // In order, two cycles apart, each within three cycles of being ready
      ready = ready + 3;
      if (position > 0) begin
        older = slice_seqs[slice][position - 1];
        ready = ready > writes[older].window_cycle + 2 ? ready : writes[older].window_cycle + 2;
      end
      writes[seq].window_cycle = ready;
      window_known[slice]++;
    end
  endfunction

  // Every write up to seq was committed in its window long before the recall
  function automatic bit surely_released(int seq, int recall_cycle);
    if (seq >= commit_front || grant_prefix[seq] > recall_cycle - 24) begin
      return 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bound_drains(bank);
    end
    for (int older = 0; older <= seq; older++) begin
      if (writes[older].written_cycle >= 0 && writes[older].written_cycle <= recall_cycle - 24) begin
        continue;
      end
      if (writes[older].window_cycle < 0 || writes[older].window_cycle > recall_cycle - 24) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // LLC requests
  function automatic void take_request(int bank, int now);
    int seq;
    int older;
    seq = -1;
    foreach (returned[bank][i]) begin
      if (writes[returned[bank][i]].tag == llc_req_tag[bank]) begin
        seq = returned[bank][i];
        returned[bank].delete(i);
        break;
      end
    end

    if (seq >= 0) begin
      if (llc_req_addr[bank] !== writes[seq].addr) begin
        fail($sformatf("llc%0d new request of returned seq %0d has address %h, expected %h",
                       bank, seq, llc_req_addr[bank], writes[seq].addr));
      end
    end else begin
      if (next_request[bank] >= slice_seqs[bank].size()) begin
        fail($sformatf("llc%0d request tag %0d address %h with no write waiting for one",
                       bank, llc_req_tag[bank], llc_req_addr[bank]));
        return;
      end
      seq = slice_seqs[bank][next_request[bank]];
      next_request[bank]++;
      writes[seq].request_cycle = now;
      if (llc_req_tag[bank] !== writes[seq].tag || llc_req_addr[bank] !== writes[seq].addr) begin
        fail($sformatf("llc%0d request tag %0d address %h, expected seq %0d tag %0d address %h",
                       bank, llc_req_tag[bank], llc_req_addr[bank], seq, writes[seq].tag, writes[seq].addr));
      end
      if (now <= writes[seq].arrival) begin
        fail($sformatf("llc%0d request of seq %0d in the cycle of its transfer", bank, seq));
      end
      for (int slice = 0; slice < BANKS; slice++) begin
        if (next_write_back[slice] < slice_seqs[slice].size()
            && seq - slice_seqs[slice][next_write_back[slice]] > largest_spread) begin
          largest_spread = seq - slice_seqs[slice][next_write_back[slice]];
        end
      end
      request_latency_sum += now - writes[seq].arrival;
      requests_seen++;
      if (now - writes[seq].arrival > request_latency_max) begin
        request_latency_max = now - writes[seq].arrival;
      end

      // Stamped only inside the window, and the tag is reused only after the older write-back
      older = seq - WINDOW;
      if (older >= 0 && (older >= commit_front || grant_prefix[older] > now - 4)) begin
        fail($sformatf("llc%0d request of seq %0d while seq %0d was not yet released", bank, seq, older));
      end
      if (next_write_back[bank] < slice_seqs[bank].size()
          && seq - slice_seqs[bank][next_write_back[bank]] > tag_spread[bank]) begin
        tag_spread[bank] = seq - slice_seqs[bank][next_write_back[bank]];
      end
      older = seq - TAG_REUSE;
      if (older >= 0 && writes[older].slice == bank && writes[older].state != WRITTEN) begin
        fail($sformatf("llc%0d request of seq %0d reuses tag %0d before the write-back of seq %0d",
                       bank, seq, llc_req_tag[bank], older));
      end
    end
    writes[seq].state = REQUESTED;
    agents[bank].on_request(seq, llc_req_tag[bank], llc_req_addr[bank], now);
  endfunction

  // Returns after a recall
  function automatic void take_return(int bank, int now);
    int seq;
    int recall_cycle;
    recall_cycle = agents[bank].recall_cycle;
    seq = agents[bank].on_return(llc_rtn_tag[bank], now);
    if (seq < 0) begin
      return;
    end
    if (surely_released(seq, recall_cycle)) begin
      fail($sformatf("llc%0d return of seq %0d, released before its recall at cycle %0d", bank, seq, recall_cycle));
    end
    if (max_written_seq > seq) begin
      fail($sformatf("llc%0d return of seq %0d after seq %0d was written back", bank, seq, max_written_seq));
    end
    writes[seq].state = RETURNED;
    writes[seq].return_cycle = now;
    writes[seq].recall_pending = 0;
    returned[bank].push_back(seq);
    if (seq < commit_front) begin
      commit_front = seq;
    end
  endfunction

  // Write-backs
  function automatic void take_write_back(int bank, int now);
    int seq;
    int closed;
    logic [511:0] expected;
    bit certain;
    bit correct_then;
    bit correct_now;
    if (now - last_write_back[bank] < 2) begin
      fail($sformatf("llc%0d write-backs in consecutive cycles", bank));
    end
    last_write_back[bank] = now;
    closed = agents[bank].on_write_back(llc_wr_tag[bank], now);

    if (next_write_back[bank] >= slice_seqs[bank].size()) begin
      fail($sformatf("llc%0d write-back tag %0d with no write left", bank, llc_wr_tag[bank]));
      return;
    end
    seq = slice_seqs[bank][next_write_back[bank]];
    next_write_back[bank]++;
    if (llc_wr_tag[bank] !== writes[seq].tag || closed != seq) begin
      fail($sformatf("llc%0d write-back tag %0d, expected seq %0d tag %0d (sequence order)",
                     bank, llc_wr_tag[bank], seq, writes[seq].tag));
    end

    // Fields
    if (llc_wr_addr[bank] !== writes[seq].addr || llc_wr_attr[bank] !== writes[seq].attr
        || llc_wr_mask[bank] !== writes[seq].mask) begin
      fail($sformatf("llc%0d write-back seq %0d address %h attr %h mask %h, expected %h %h %h", bank, seq,
                     llc_wr_addr[bank], llc_wr_attr[bank], llc_wr_mask[bank],
                     writes[seq].addr, writes[seq].attr, writes[seq].mask));
    end
    if (llc_wr_poison[bank] !== writes[seq].poison) begin
      fail($sformatf("llc%0d write-back seq %0d poison %b, expected %b", bank, seq,
                     llc_wr_poison[bank], writes[seq].poison));
    end

    // CORRECT may change while the line is in the pipeline
    correct_then = correct_on(bank, $realtime - 10 * period);
    correct_now = correct_on(bank, $realtime);
    certain = correct_then == correct_now && correct_settled(bank, $realtime - 10 * period)
              && correct_settled(bank, $realtime);
    expected = correct_now ? writes[seq].corrected : writes[seq].data;
    if (llc_wr_data[bank] !== expected) begin
      if (!certain && llc_wr_data[bank] === (correct_now ? writes[seq].data : writes[seq].corrected)) begin
        expected = llc_wr_data[bank];
      end else begin
        fail($sformatf("llc%0d write-back seq %0d data differs from the %s line in bits %h", bank, seq,
                       correct_now ? "corrected" : "stored", llc_wr_data[bank] ^ expected));
      end
    end

    // Release rule
    if (writes[seq].state != GRANTED || seq >= commit_front) begin
      fail($sformatf("llc%0d write-back of seq %0d before it and every older write were committed", bank, seq));
    end else if (grant_prefix[seq] > now - 5) begin
      fail($sformatf("llc%0d write-back of seq %0d %0d cycles after the last grant it waits for, under the commit loop",
                     bank, seq, now - grant_prefix[seq]));
    end else begin
      release_latency_sum += now - grant_prefix[seq];
      write_backs_seen++;
      if (now - grant_prefix[seq] < release_latency_min) begin
        release_latency_min = now - grant_prefix[seq];
      end
    end
    if (writes[seq].recall_pending && must_return(seq, writes[seq].recall_cycle)) begin
      fail($sformatf("llc%0d recall of seq %0d at cycle %0d answered by write-back, but it was not released",
                     bank, seq, writes[seq].recall_cycle));
    end

    writes[seq].state = WRITTEN;
    writes[seq].written_cycle = now;
    writes[seq].recall_pending = 0;
    if (seq > max_written_seq) begin
      max_written_seq = seq;
    end
    ce_expected[bank] = ce_expected[bank] + writes[seq].ce > 255 ? 255 : ce_expected[bank] + writes[seq].ce;
    ue_expected[bank] = ue_expected[bank] + writes[seq].ue > 255 ? 255 : ue_expected[bank] + writes[seq].ue;

    // LLC memory
    llc_memory[writes[seq].addr[45:6]] = merge_line(memory_line(writes[seq].addr[45:6]), llc_wr_data[bank],
                                                    llc_wr_mask[bank]);
    if (expected !== writes[seq].expected_data) begin
      writes[seq].expected_data = expected;
      rebuild_reference(writes[seq].addr[45:6]);
    end
    written_total++;
    last_progress = now;
  endfunction

  // Root ports
  function automatic logic [63:0] random_mask();
    int pick;
    logic [63:0] mask;
    pick = random_range(99);
    if (pick < 55) begin
      mask = '1;
    end else if (pick < 85) begin
      mask = {random32(), random32()};
    end else begin
      mask = '0;
      repeat (random_range(4, 1)) begin
        mask[random_range(63)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Flips one or two bits of a word: single data, single check, or a double error
  function automatic void inject(ref offer_t write_in, input int word, input int kind);
    int first;
    int second;
    first = random_range(63);
    second = (first + random_range(63, 1)) % 64;
    case (kind)
      0: write_in.data[64*word + first] = ~write_in.data[64*word + first];
      1: write_in.ecc[8*word + first % 8] = ~write_in.ecc[8*word + first % 8];
      2: begin
        write_in.data[64*word + first] = ~write_in.data[64*word + first];
        write_in.data[64*word + second] = ~write_in.data[64*word + second];
      end
      3: begin
        write_in.data[64*word + first] = ~write_in.data[64*word + first];
        write_in.ecc[8*word + second % 8] = ~write_in.ecc[8*word + second % 8];
      end
      default: begin
        write_in.ecc[8*word + first % 8] = ~write_in.ecc[8*word + first % 8];
        write_in.ecc[8*word + (first + 1 + second % 7) % 8] = ~write_in.ecc[8*word + (first + 1 + second % 7) % 8];
      end
    endcase
  endfunction

  function automatic offer_t make_write(addr_t addr);
    offer_t write_out;
    write_out.addr = addr;
    write_out.attr = 12'(random32());
    write_out.mask = random_mask();
    write_out.data = random_line();
    write_out.ecc = line_ecc(write_out.data);
    return write_out;
  endfunction

  function automatic offer_t random_write(int port);
    offer_t write_out;
    addr_t addr;
    addr = random_addr();
    if (hot_addrs.size() > 0 && random_range(999) < hot_permille) begin
      addr = {hot_addrs[random_range(hot_addrs.size() - 1)][45:6], 6'(random32())};
    end else if (random_range(999) < focus_permille) begin
      addr = move_to_slice(addr, focus_slice);
    end

    // The sequence number is the one taken if the write is accepted at once
    if (paced_slice >= 0 && writes.size() % 64 == 0) begin
      addr = move_to_slice(addr, paced_slice);
    end else if (paced_slice >= 0 && home_slice(addr) == paced_slice) begin
      addr = move_to_slice(addr, (paced_slice + random_range(BANKS - 1, 1)) % BANKS);
    end
    write_out = make_write(addr);
    if (random_range(999) < error_permille[port]) begin
      inject(write_out, random_range(7), random_range(4));
    end
    return write_out;
  endfunction

  function automatic bit offers_now(int port, int now);
    case (rate[port])
      1: return 1;
      2: return now % 2 == 0;
      3: return random_range(999) < rate_permille[port];
      default: return 0;
    endcase
  endfunction

  function automatic bit port_disabled(int port);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [7:0] d;
    ring_master.applied_at(0, $realtime - 3 * period, a, b);
    ring_master.applied_at(0, $realtime, c, d);
    return !a[port] && !b[port] && !c[port] && !d[port];
  endfunction

  function automatic void port_step(int port, int now);
    if (!offering[port]) begin
      if (script[port].size() > 0) begin
        offer[port] = script[port].pop_front();
        offering[port] = 1;
        offer_since[port] = now;
      end else if (offers_now(port, now)) begin
        offer[port] = random_write(port);
        offering[port] = 1;
        offer_since[port] = now;
      end
    end
    rp_valid[port] = offering[port];
    rp_addr[port] = offer[port].addr;
    rp_attr[port] = offer[port].attr;
    rp_mask[port] = offer[port].mask;
    rp_data[port] = offer[port].data;
    rp_ecc[port] = offer[port].ecc;

    if (rp_ready[port] && port_disabled(port)) begin
      fail($sformatf("rp%0d_ready is high while the port is disabled", port));
    end
    if (offering[port] && rp_ready[port]) begin
      accept(offer[port], now);
      offering[port] = 0;
    end else if (offering[port] && now - offer_since[port] > 2500 && !port_disabled(port)) begin
      fail($sformatf("rp%0d write offered for 2500 cycles and not accepted", port));
      offer_since[port] = now;
    end
  endfunction

  function automatic void quiet_inputs();
    for (int bank = 0; bank < BANKS; bank++) begin
      llc_req_credit[bank] = 0;
      llc_gnt_valid[bank] = 0;
      llc_gnt_tag[bank] = '0;
      llc_rcl_valid[bank] = 0;
      llc_rcl_tag[bank] = '0;
      llc_wr_credit[bank] = 0;
    end
    for (int port = 0; port < 2; port++) begin
      rp_valid[port] = 0;
    end
  endfunction

  // Every output that must be low while rst_n is low
  function automatic void check_outputs_in_reset();
    for (int port = 0; port < 2; port++) begin
      if (rp_ready[port] !== 1'b0) begin
        fail($sformatf("rp%0d_ready is high during core reset", port));
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (llc_req_valid[bank] !== 1'b0 || llc_rtn_valid[bank] !== 1'b0 || llc_wr_valid[bank] !== 1'b0) begin
        fail($sformatf("llc%0d valid outputs are not low during core reset", bank));
      end
    end
  endfunction

  // One core cycle, on the falling edge of clk
  task automatic core_step();
    int now;
    agent_drive_t drive;
    now = cycle;
    if (now == reset_fall_at) begin
      enter_core_reset(now);
    end
    if (now == reset_rise_at) begin
      leave_core_reset(now);
    end

    if (in_reset) begin
      if (now >= reset_fall + 6) begin
        check_outputs_in_reset();
      end
      quiet_inputs();
      return;
    end

    // LLC outputs; a request may reuse a tag in the cycle of its older write-back
    for (int bank = 0; bank < BANKS; bank++) begin
      if (llc_wr_valid[bank]) begin
        take_write_back(bank, now);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (llc_rtn_valid[bank]) begin
        take_return(bank, now);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (llc_req_valid[bank]) begin
        take_request(bank, now);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (agents[bank].recall_open && now == agents[bank].recall_cycle + RETURN_MAX + 1
          && must_return(agents[bank].recall_seq, agents[bank].recall_cycle)) begin
        fail($sformatf("llc%0d no return within 64 cycles of the recall of unreleased seq %0d",
                       bank, agents[bank].recall_seq));
      end
    end

    // Home agents
    for (int bank = 0; bank < BANKS; bank++) begin
      drive = agents[bank].drive(now);
      llc_req_credit[bank] = drive.req_credit;
      llc_gnt_valid[bank] = drive.gnt_valid;
      llc_gnt_tag[bank] = drive.gnt_tag;
      llc_rcl_valid[bank] = drive.rcl_valid;
      llc_rcl_tag[bank] = drive.rcl_tag;
      llc_wr_credit[bank] = drive.wr_credit;
      if (drive.gnt_valid) begin
        writes[drive.gnt_seq].state = GRANTED;
        writes[drive.gnt_seq].grant_cycle = now;
        advance_front();
      end
      if (drive.rcl_valid) begin
        writes[drive.rcl_seq].recall_pending = !drive.rcl_crossing;
        writes[drive.rcl_seq].recall_cycle = now;
      end
    end

    // Root ports, rp0 first
    for (int port = 0; port < 2; port++) begin
      port_step(port, now);
    end
    if (now >= window_start && now < window_end && (!rp_ready[0] || !rp_ready[1])) begin
      window_stalls++;
      if (accepted_total - commit_front >= WINDOW - 8) begin
        window_full_stalls++;
      end
    end
    if (ready_held && (!rp_ready[0] || !rp_ready[1])) begin
      fail("rp_ready fell in an idle unit");
    end

    // Watchdogs
    if (accepted_total > written_total && now - last_progress > 1500) begin
      fail($sformatf("no write accepted or written back for 1500 cycles, %0d writes open", accepted_total - written_total));
      last_progress = now;
    end
    if (now > max_cycles) begin
      fail("watchdog: the run did not end in time");
    end
  endtask

  always @(negedge clk) begin
    core_step();
    if (errors > 0 && first_error_cycle < 0) begin
      first_error_cycle = cycle;
    end
    if (errors >= 8 || (errors > 0 && cycle > first_error_cycle + 40)) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $finish;
    end
  end

  // Scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int ports, int limit = 1000);
    int waited;
    waited = 0;
    while (((ports & 1) && !rp_ready[0]) || ((ports & 2) && !rp_ready[1])) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rp_ready did not rise within %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic void traffic(int port, int mode, int permille = 0);
    rate[port] = mode;
    rate_permille[port] = permille;
  endfunction

  function automatic void agents_grant(int low, int high);
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].grant_min = low;
      agents[bank].grant_max = high;
    end
  endfunction

  // rst_n alone, applied by core_step, which resets the root ports and home agents with it
  int reset_fall_at;
  int reset_rise_at;

  function automatic void enter_core_reset(int now);
    rst_n = 1'b0;
    in_reset = 1;
    reset_fall = now;
    for (int port = 0; port < 2; port++) begin
      offering[port] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].reset();
    end
    discarded_total += accepted_total - written_total;
    written_earlier += written_total;
    accepted_total = 0;
    written_total = 0;
    ref_memory = llc_memory;
    clear_epoch();
  endfunction

  function automatic void leave_core_reset(int now);
    rst_n = 1'b1;
    in_reset = 0;
    last_progress = now;
    ring_master.core_reset_applies();
  endfunction

  // Writes scripted before the returned cycle are offered as rst_n rises
  function automatic int schedule_core_reset(int low_cycles);
    reset_fall_at = cycle + 1;
    reset_rise_at = reset_fall_at + low_cycles;
    return reset_rise_at;
  endfunction

  task automatic wait_until(int target);
    while (cycle <= target) begin
      @(posedge clk);
    end
  endtask

  task automatic power_up(bit core_first);
    int ring_rise;
    if (core_first) begin
      reset_rise_at = 40;
      ring_rise = ring_master.schedule_release(40);
      wait_until(reset_rise_at);
      wait_ready(3, 250);
      if (ring_rst_n) begin
        fail("rp_ready rose only after the ring left reset");
      end
      while (!ring_rst_n) begin
        @(posedge clk);
      end
    end else begin
      ring_rise = ring_master.schedule_release(5);
      reset_rise_at = 64;
      wait_until(reset_rise_at);
      wait_ready(3);
    end
  endtask

  task automatic ring_check(int hop, int address, int expected_value);
    logic [7:0] value;
    ring_master.read(hop, address, expected_value, value);
  endtask

  // Waits for every write to be written back, then checks the end state
  task automatic finish_run();
    int waited;
    int grants;
    int recalls;
    int returns;
    int spread;
    for (int port = 0; port < 2; port++) begin
      rate[port] = 0;
    end
    waited = 0;
    while (offering[0] || offering[1] || script[0].size() > 0 || script[1].size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail("offered writes were never accepted");
        break;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].grant_hold = 0;
      agents[bank].wr_credit_hold = 0;
      agents[bank].recall_permille = 0;
      agents[bank].early_recall_permille = 0;
      agents[bank].foreign_line.delete();
    end
    waited = 0;
    while (written_total < accepted_total && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(60);

    // End state
    for (int seq = 0; seq < writes.size(); seq++) begin
      if (writes[seq].state != WRITTEN) begin
        fail($sformatf("seq %0d (slice %0d, tag %0d) was never written back, state %s",
                       seq, writes[seq].slice, writes[seq].tag, writes[seq].state.name()));
        break;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!agents[bank].quiet() || agents[bank].unit_req_credits != REQ_CREDITS
          || agents[bank].unit_wr_credits != WR_CREDITS) begin
        fail($sformatf("llc%0d link not idle at the end: %0d open requests, unit holds %0d request and %0d write credits",
                       bank, agents[bank].requests.size(), agents[bank].unit_req_credits, agents[bank].unit_wr_credits));
      end
    end
    foreach (ref_memory[line]) begin
      if (memory_line(line) !== ref_memory[line]) begin
        fail($sformatf("LLC line %h differs from the reference in bits %h", line, memory_line(line) ^ ref_memory[line]));
      end
    end
    foreach (llc_memory[line]) begin
      if (!ref_memory.exists(line)) begin
        fail($sformatf("LLC line %h was written but no write names it", line));
      end
    end

    $display("run %s: %0d writes accepted and written back, %0d discarded by reset, %0d lines, %0d cycles",
             test_name, written_earlier + written_total, discarded_total, ref_memory.size(), cycle);
    $display("run %s: %0d ring frames served, %0d dropped", test_name, ring_master.frames_served, ring_master.frames_dropped);
    grants = 0;
    recalls = 0;
    returns = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grants += agents[bank].grants;
      recalls += agents[bank].recalls;
      returns += agents[bank].returns;
    end
    $display("run %s: %0d grants, %0d recalls, %0d returns", test_name, grants, recalls, returns);
    $display("run %s: requests ran up to %0d sequences ahead of the oldest write not yet written back",
             test_name, largest_spread);
    spread = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      spread = tag_spread[bank] > spread ? tag_spread[bank] : spread;
    end
    $display("run %s: on one link, up to %0d sequences ahead of the oldest write of its slice", test_name, spread);
    if (requests_seen > 0 && write_backs_seen > 0) begin
      $display("run %s: transfer to request %0d cycles mean, %0d most; last grant to write-back %0d mean, %0d least",
               test_name, request_latency_sum / requests_seen, request_latency_max,
               release_latency_sum / write_backs_seen, release_latency_min);
    end
    if (rate_short) begin
      fail($sformatf("sustained rate %0d writes per 1000 cycles at the grant bound, under 1990", rate_at_bound));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Tests
  function automatic void open_window(int warm_up);
    window_start = cycle + warm_up;
    window_end = window_start + 2000;
    window_accepted = 0;
    window_stalls = 0;
    window_full_stalls = 0;
  endfunction

  // The rate is judged at the bound only, and measured again past it
  task automatic test_sustained();
    int bound;
    bound = GRANT_BOUND;
    void'($value$plusargs("grant_bound=%d", bound));
    agents_grant(bound, bound);
    traffic(0, 1);
    traffic(1, 1);
    open_window(400);
    $display("FIGURE steady_start_ns %0.3f", $realtime + 400 * period);
    wait_cycles(2400);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    $display("FIGURE writes_per_kcycle %0d", window_accepted / 2);
    $display("run sustained: grants at %0d cycles, %0d writes per 1000 cycles, a port not ready in %0d of 2000 cycles, %0d of them with the window nearly full",
             bound, window_accepted / 2, window_stalls, window_full_stalls);
    rate_at_bound = window_accepted / 2;

    agents_grant(GRANT_LATE, GRANT_LATE);
    open_window(400);
    wait_cycles(2400);
    $display("run sustained: grants at %0d cycles, %0d writes per 1000 cycles, a port not ready in %0d of 2000 cycles, %0d of them with the window nearly full",
             GRANT_LATE, window_accepted / 2, window_stalls, window_full_stalls);
    rate_short = rate_at_bound < 1990;
  endtask

  task automatic test_quarter();
    traffic(0, 2);
    $display("FIGURE steady_start_ns %0.3f", $realtime + 200 * period);
    wait_cycles(1600);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
  endtask

  task automatic test_idle();
    ready_held = 1;
    $display("FIGURE steady_start_ns %0.3f", $realtime);
    wait_cycles(1500);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    ready_held = 0;
  endtask

  // Same-line writes from both ports while slice 3 is starved of write credits
  task automatic test_collide();
    addr_t line_a;
    addr_t line_b;
    offer_t first;
    offer_t second;
    for (int i = 0; i < 6; i++) begin
      hot_addrs.push_back(move_to_slice(random_addr(), 3));
    end
    hot_addrs.push_back(move_to_slice(random_addr(), 5));
    hot_addrs.push_back(move_to_slice(random_addr(), 0));
    line_a = hot_addrs[0];
    line_b = move_to_slice(random_addr(), 1);
    agents_grant(1, 60);

    // Same cycle, overlapping masks
    for (int i = 0; i < 8; i++) begin
      first = make_write(hot_addrs[i % 3]);
      second = make_write(hot_addrs[i % 3]);
      first.mask = 64'h00FF_FFFF_0000_FFFF << i;
      second.mask = 64'hFFFF_00FF_FF00_0FF0 >> i;
      script[0].push_back(first);
      script[1].push_back(second);
    end
    wait_cycles(40);

    // Nearby cycles, with zero and single-byte masks
    hot_permille = 700;
    traffic(0, 3, 600);
    traffic(1, 3, 600);
    first = make_write(line_a);
    first.mask = '0;
    script[1].push_back(first);
    wait_cycles(100);

    // Starve slice 3 until its slots and queue fill and every younger write waits
    agents[3].wr_credit_hold = 1;
    traffic(0, 1);
    traffic(1, 1);
    wait_cycles(150);
    first = make_write(line_a);
    second = make_write(line_b);
    first.mask = 64'h0F0F_0F0F_0F0F_0F0F;
    script[0].push_back(first);
    script[1].push_back(second);
    second = make_write(line_a);
    second.mask = 64'h00FF_00FF_00FF_00FF;
    script[1].push_back(second);
    wait_cycles(150);
    agents[3].wr_credit_hold = 0;
    wait_cycles(300);
  endtask

  // Writes with errors in chosen words
  function automatic offer_t ecc_write(int slice, int kinds [8]);
    offer_t write_out;
    write_out = make_write(move_to_slice(random_addr(), slice));
    for (int word = 0; word < 8; word++) begin
      if (kinds[word] >= 0) begin
        inject(write_out, word, kinds[word]);
      end
    end
    return write_out;
  endfunction

  task automatic test_ecc();
    int kinds [8];
    offer_t write_in;
    agents_grant(2, 40);

    // Random errors on both ports
    error_permille[0] = 400;
    error_permille[1] = 400;
    traffic(0, 3, 500);
    traffic(1, 3, 500);
    wait_cycles(300);
    traffic(0, 0);
    traffic(1, 0);
    error_permille[0] = 0;
    error_permille[1] = 0;

    // Each kind in every slice
    for (int slice = 0; slice < BANKS; slice++) begin
      for (int kind = 0; kind < 5; kind++) begin
        kinds = '{default: -1};
        kinds[(slice + kind) % 8] = kind;
        kinds[(slice + kind + 3) % 8] = (kind + slice) % 5;
        script[slice % 2].push_back(ecc_write(slice, kinds));
      end
    end

    // Words at the ends of the data and check fields
    write_in = make_write(move_to_slice(random_addr(), 6));
    write_in.data[0] = ~write_in.data[0];
    write_in.data[64*7 + 63] = ~write_in.data[64*7 + 63];
    write_in.ecc[8*3 + 7] = ~write_in.ecc[8*3 + 7];
    script[0].push_back(write_in);
    wait_until_drained();
    read_counters();

    // With CORRECT cleared in slice 4, single data errors pass as stored and still count
    ring_master.write(5, 1, 8'h00);
    ring_master.wait_cycles(14);
    for (int i = 0; i < 6; i++) begin
      kinds = '{default: -1};
      kinds[i] = i < 4 ? 0 : 2;
      kinds[7 - i] = 1;
      script[i % 2].push_back(ecc_write(4, kinds));
    end
    wait_until_drained();
    ring_master.wait_cycles(14);
    ring_check(5, 2, ce_expected[4]);
    ring_check(5, 3, ue_expected[4]);
    ring_check(5, 1, 8'h00);

    // Both counters stop at 255 in every slice
    for (int slice = 0; slice < BANKS; slice++) begin
      for (int i = 0; i < 33; i++) begin
        kinds = '{default: 0};
        script[i % 2].push_back(ecc_write(slice, kinds));
        kinds = '{default: 2};
        script[1 - i % 2].push_back(ecc_write(slice, kinds));
      end
    end
    wait_until_drained();
    read_counters();
  endtask

  task automatic wait_until_drained();
    wait_cycles(20);
    while (written_total < accepted_total || offering[0] || offering[1] || script[0].size() > 0 || script[1].size() > 0) begin
      wait_cycles(10);
    end
  endtask

  task automatic read_counters();
    int last;
    ring_master.wait_cycles(14);
    for (int slice = 0; slice < BANKS; slice++) begin
      void'(ring_master.queue_frame(1 + slice, 0, 2, 0, ce_expected[slice]));
      last = ring_master.queue_frame(1 + slice, 0, 3, 0, ue_expected[slice]);
    end
    ring_master.wait_frame(last);
  endtask

  function automatic void slow_credits(int low, int high);
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].credit_delay_min = low;
      agents[bank].credit_delay_max = high;
    end
  endfunction

  // Window full, then banks without write credits under reversed grants
  task automatic test_backpressure();
    int requested;
    int older;
    int tag_waits;
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].grant_hold = 1;
    end
    traffic(0, 1);
    traffic(1, 1);
    wait_cycles(250);
    requested = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      requested += next_request[bank];
    end
    if (requested != WINDOW || accepted_total < WINDOW || accepted_total > WINDOW + 8) begin
      fail($sformatf("with no grant, %0d requests and %0d writes accepted; expected %0d requests", requested, accepted_total, WINDOW));
    end
    ring_check(0, 3, 8'h03);
    ring_check(0, 2, 8'(WINDOW));

    // Each bank in turn returns no write credit and recalls its newest grants, under reversed grants elsewhere
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].reverse_batch = 32;
      agents[bank].grant_hold = 0;
    end
    for (int held = 0; held < BANKS; held++) begin
      agents[held].reverse_batch = 0;
      agents[held].grant_min = 1;
      agents[held].grant_max = 16;
      agents[held].wr_credit_hold = 1;
      agents[held].recall_permille = 40;
      agents[held].recall_newest = 1;
      wait_cycles(160);
      agents[held].wr_credit_hold = 0;
      agents[held].recall_permille = 0;
      agents[held].recall_newest = 0;
      agents[held].reverse_batch = 32;
      wait_cycles(40);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].reverse_batch = 0;
    end

    // Each slice in turn fills its slots, then has queued writes granted and recalled
    agents_grant(1, 40);
    focus_permille = 600;
    for (int slice = 0; slice < BANKS; slice++) begin
      focus_slice = slice;
      agents[slice].grant_max = 4;
      agents[slice].wr_credit_hold = 1;
      agents[slice].recall_permille = 80;
      agents[slice].recall_newest = 1;
      wait_cycles(150);
      agents[slice].wr_credit_hold = 0;
      agents[slice].recall_permille = 0;
      agents[slice].recall_newest = 0;
      agents[slice].grant_max = 40;
      wait_cycles(20);
    end
    focus_permille = 0;

    // Late credits on every link, so the unit runs out of both kinds
    slow_credits(6, 30);
    agents_grant(1, 60);
    wait_cycles(300);
    slow_credits(1, 3);

    // Bank 5 keeps its write credits while only every 64th sequence goes to slice 5, so
    // writes with one tag, two window depths apart, meet in that slice and the
    // younger one must wait for the tag
    agents_grant(1, 40);
    paced_slice = 5;
    agents[5].wr_credit_hold = 1;
    wait_cycles(600);
    tag_waits = 0;
    foreach (slice_seqs[5][i]) begin
      older = slice_seqs[5][i] - TAG_REUSE;
      if (older >= 0 && writes[older].slice == 5 && writes[older].state != WRITTEN) begin
        tag_waits++;
      end
    end
    if (tag_waits == 0) begin
      fail($sformatf("no write of slice 5 waited for the tag of the write %0d before it", TAG_REUSE));
    end
    if (tag_spread[5] < TAG_REUSE - 128) begin
      fail($sformatf("llc5 requests stayed within %0d sequences of the oldest write of slice 5 not written back, although they may run to %0d",
                     tag_spread[5], TAG_REUSE - 1));
    end
    $display("run backpressure: %0d writes of slice 5 wait for a tag, requests ran %0d ahead on llc5", tag_waits, tag_spread[5]);
    agents[5].wr_credit_hold = 0;
    paced_slice = -1;
    wait_cycles(100);
  endtask

  // Isolated writes, each one after the last is written back and its credits returned
  task automatic test_sparse();
    agents_grant(2, 10);
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].credit_delay_min = 3;
    end
    fork
      begin
        for (int i = 0; i < 72; i++) begin
          script[i % 2].push_back(make_write(move_to_slice(random_addr(), i % 8)));
          wait_cycles(3);
          while (written_total < accepted_total || offering[i % 2]) begin
            wait_cycles(1);
          end
          wait_cycles(random_range(25, 8));
        end
      end
      begin
        for (int round = 0; round < 2; round++) begin
          for (int slice = 0; slice < BANKS; slice++) begin
            ring_master.write(1 + slice, 1, {7'(random32()), 1'b1});
            ring_check(1 + slice, 0, 8'h51);
          end
        end
      end
    join
    wrap_after_lone_writes(0, 72);
    tag_reuse_after_idle(0);
    tag_reuse_after_idle(4);
  endtask

  // Slices low to low + 3 each get a write and, two window depths later, the
  // next write with the same tag, with no write of their own in between. The
  // older write-back left long before, so the new request must leave as soon
  // after its transfer as the older one did. The writes between go to the
  // other four slices, from rp0 alone so that every sequence is known.
  task automatic tag_reuse_after_idle(int low);
    int first;
    int older;
    int younger;
    int slice;
    bit requested;
    wait_until_drained();
    agents_grant(1, 4);
    first = writes.size();
    for (int i = 0; i < TAG_REUSE + 4; i++) begin
      slice = i < 4 || i >= TAG_REUSE ? low + i % 4 : (low + 4 + random_range(3)) % BANKS;
      script[0].push_back(make_write(move_to_slice(random_addr(), slice)));
    end

    requested = 0;
    for (int waited = 0; !requested && waited < 2000; waited++) begin
      wait_cycles(1);
      requested = writes.size() >= first + TAG_REUSE + 4;
      for (int i = 0; requested && i < 4; i++) begin
        requested = writes[first + TAG_REUSE + i].request_cycle >= 0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      older = first + i;
      younger = first + TAG_REUSE + i;
      if (younger >= writes.size() || writes[younger].request_cycle < 0) begin
        fail($sformatf("llc%0d request of seq %0d never left, though seq %0d with its tag was written back long before",
                       low + i, younger, older));
      end else if (writes[younger].request_cycle - writes[younger].arrival
                   != writes[older].request_cycle - writes[older].arrival) begin
        fail($sformatf("llc%0d request of seq %0d left %0d cycles after its transfer, seq %0d with the same tag %0d cycles after",
                       low + i, younger, writes[younger].request_cycle - writes[younger].arrival,
                       older, writes[older].request_cycle - writes[older].arrival));
      end
    end
    wait_until_drained();
  endtask

  // Writes first to first + count - 1 each came alone, so every index free
  // met a window block with nothing else to do. Other writes then take the
  // sequence round, and each slice gets its next write at the index that its
  // lone write freed. A free lost behind a closed block gate leaves that
  // index held, and the slice stops there.
  task automatic wrap_after_lone_writes(int first, int count);
    int seq;
    int stopped;
    wait_until_drained();
    for (seq = writes.size(); seq < first + WINDOW; seq++) begin
      script[0].push_back(make_write(random_addr()));
    end
    for (int i = 0; i < count; i++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), writes[first + i].slice)));
    end
    for (int waited = 0; waited < 1000 && (script[0].size() > 0 || offering[0] || written_total < accepted_total); waited++) begin
      wait_cycles(1);
    end

    stopped = 0;
    for (int i = 0; i < count; i++) begin
      seq = first + WINDOW + i;
      if (seq >= writes.size() || writes[seq].state != WRITTEN) begin
        stopped++;
        if (stopped == 1) begin
          fail($sformatf("slice %0d stopped at seq %0d: window index %0d was not freed after the lone write seq %0d",
                         writes[first + i].slice, seq, seq % WINDOW, first + i));
        end
      end
    end
    $display("run %s: %0d lone writes met again at their window index after a wrap, %0d stopped", test_name, count, stopped);
  endtask

  task automatic lone_write_per_slice();
    int first;
    wait_until_drained();
    first = writes.size();
    for (int slice = 0; slice < BANKS; slice++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), slice)));
      wait_until_drained();
      wait_cycles(random_range(25, 8));
    end
    wrap_after_lone_writes(first, BANKS);
  endtask

  // Banks grant at different delays, up to the bound, so commits run far ahead of the pointer
  task automatic test_wrap();
    hot_addrs.push_back(random_addr());
    hot_addrs.push_back(random_addr());
    hot_addrs.push_back(move_to_slice(random_addr(), 2));
    hot_permille = 60;
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].grant_min = 1 + 14 * ((bank + 3) % BANKS);
      agents[bank].grant_max = 14 + 14 * ((bank + 3) % BANKS);
    end
    traffic(0, 1);
    traffic(1, 1);
    wait_cycles(600);
    agents_grant(GRANT_BOUND - 16, GRANT_BOUND);
    wait_cycles(400);

    // Most writes to one slice at a time, so it uses nearly every window index
    focus_permille = 700;
    for (int slice = 0; slice < BANKS; slice++) begin
      focus_slice = slice;
      wait_cycles(100);
    end
    focus_permille = 0;

    // Everything at once: grants past the bound, recalls, short credit stalls and errors
    agents_grant(1, 160);
    error_permille[0] = 50;
    error_permille[1] = 50;
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].recall_permille = 10;
    end
    for (int step = 0; step < 12; step++) begin
      agents[random_range(BANKS - 1)].wr_credit_hold = 1;
      wait_cycles(50);
      for (int bank = 0; bank < BANKS; bank++) begin
        agents[bank].wr_credit_hold = 0;
      end
    end

    // Slice 0 through every window index, each write at the release front and
    // granted only after it has drained. Grants come 14 cycles apart, about the
    // shortest grant to write-back time, so a write released along with the one
    // before it leaves too soon after its own grant.
    traffic(0, 0);
    traffic(1, 0);
    error_permille[0] = 0;
    error_permille[1] = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].recall_permille = 0;
    end
    wait_until_drained();
    agents_grant(8, 8);
    agents[0].grant_spacing = 14;
    for (int i = 0; i < WINDOW; i++) begin
      script[i % 2].push_back(make_write(move_to_slice(random_addr(), 0)));
    end
    wait_until_drained();
    agents[0].grant_spacing = 0;

    // Jumps of the pointer across a block boundary onto an ungranted write
    pointer_jumps(2);

    // One lone write per slice, met again after a wrap
    agents_grant(2, 10);
    lone_write_per_slice();
  endtask

  // The pointer waits at offset 31 of a block and is then let go onto a held
  // write at offset k of the next block, while the slice holds committed
  // writes at offset k of the other blocks of the window (six at a depth of
  // 256, two at 128). Offsets 0 to 30 come twice, the second time two blocks
  // further round, and three spare jumps keep any seven offsets in a row
  // distinct so that no write of the slice is held.
  task automatic pointer_jumps(int slice);
    int offsets [$];
    int first;
    int last;
    int jumps;
    int block;
    int offset;
    int stop;
    int home;
    bit held;
    bit ahead;
    bit ready;
    addr_t addr;
    addr_t held_addr [$];
    int held_seq [$];
    int blocks;
    blocks = WINDOW / ACK_W;
    for (int k = 0; k < ACK_W - 1; k++) begin
      offsets.push_back(k);
    end
    offsets.push_back(10);
    offsets.push_back(15);
    offsets.push_back(20);
    for (int k = 0; k < ACK_W - 1; k++) begin
      offsets.push_back(k);
    end
    jumps = offsets.size();

    // Jump j waits at first + 32 j, and block j runs from there to the next wait
    wait_until_drained();
    agents_grant(1, 4);
    first = writes.size() + ACK_W - 1 - writes.size() % ACK_W;
    last = first + ACK_W * (jumps + blocks);
    for (int seq = writes.size(); seq <= last; seq++) begin
      block = (seq - first - 1) / ACK_W;
      offset = seq % ACK_W;
      held = seq == first;
      ahead = 0;
      if (seq > first && block < jumps) begin
        held = offset == ACK_W - 1 || offset == offsets[block];
      end
      for (int j = block - blocks + 2; seq > first && j < block; j++) begin
        ahead |= j >= 0 && j < jumps && offsets[j] == offset;
      end
      home = ahead && !held ? slice : (slice + random_range(BANKS - 1, 1)) % BANKS;
      addr = move_to_slice(random_addr(), home);
      if (held) begin
        agents[home].foreign_line[addr[45:6]] = 1;
        held_addr.push_back(addr);
        held_seq.push_back(seq);
      end
      script[0].push_back(make_write(addr));
    end

    for (int j = 0; j < jumps; j++) begin
      // Wait for the run up to the held write and for the slice's writes ahead
      stop = first + ACK_W * j + 1 + offsets[j];
      ready = 0;
      for (int waited = 0; !ready && waited < 1000; waited++) begin
        wait_cycles(1);
        ready = writes.size() > stop + ACK_W * (blocks - 2);
        for (int seq = first + ACK_W * j + 1; ready && seq < stop; seq++) begin
          ready = writes[seq].state == GRANTED;
        end
        for (int m = 1; ready && m <= blocks - 2; m++) begin
          ready = writes[stop + ACK_W * m].state == GRANTED;
        end
      end
      if (!ready) begin
        fail($sformatf("jump %0d: the writes around seq %0d were not granted in time", j, stop));
        return;
      end

      // Every slice idle before the grant, so that each first write-back can be timed
      for (int waited = 0; !written_before(first + ACK_W * j); waited++) begin
        if (waited > 300) begin
          fail($sformatf("jump %0d: the writes before seq %0d were not written back in time", j, first + ACK_W * j));
          return;
        end
        wait_cycles(1);
      end
      wait_cycles(10);

      // A wrong release shows as a write-back before the held write's grant
      release_held(held_addr, held_seq, first + ACK_W * j);
      wait_cycles(30);
      check_one_step(first + ACK_W * j, stop);
      release_held(held_addr, held_seq, stop);
    end
    foreach (held_addr[i]) begin
      agents[home_slice(held_addr[i])].foreign_line.delete(held_addr[i][45:6]);
    end
    wait_until_drained();
  endtask

  // The grant of the write at front lets the pointer past every write up to
  // stop in one step. All slices hold the new pointer from the same edge, so
  // a slice that had nothing older left to write back sends its first write
  // of the run in the cycle in which front is written back.
  function automatic void check_one_step(int front, int stop);
    bit seen [BANKS];
    int slice;
    if (!slice_idle_before(front, writes[front].grant_cycle) || writes[front].written_cycle < 0) begin
      fail($sformatf("seq %0d of slice %0d cannot be timed: an older write of its slice was still open at its grant, or it was not written back within 30 cycles",
                     front, writes[front].slice));
      return;
    end
    seen = '{default: 0};
    seen[writes[front].slice] = 1;
    for (int seq = front + 1; seq < stop; seq++) begin
      slice = writes[seq].slice;
      if (seen[slice]) begin
        continue;
      end
      seen[slice] = 1;
      if (slice_idle_before(seq, writes[front].grant_cycle)
          && writes[seq].written_cycle != writes[front].written_cycle) begin
        fail($sformatf("seq %0d of slice %0d written back at cycle %0d, seq %0d of slice %0d at %0d, though one pointer step released both",
                       front, writes[front].slice, writes[front].written_cycle,
                       seq, slice, writes[seq].written_cycle));
      end
    end
  endfunction

  // Every older write of the slice of seq was written back before the cycle
  function automatic bit slice_idle_before(int seq, int now);
    int slice;
    slice = writes[seq].slice;
    for (int i = slice_seqs[slice].size() - 1; i > 0; i--) begin
      if (slice_seqs[slice][i] == seq) begin
        return writes[slice_seqs[slice][i - 1]].written_cycle >= 0
               && writes[slice_seqs[slice][i - 1]].written_cycle < now;
      end
    end
    return 1;
  endfunction

  function automatic bit written_before(int seq);
    for (int older = seq - 1; older >= 0 && older >= seq - 2 * WINDOW; older--) begin
      if (writes[older].state != WRITTEN) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void release_held(addr_t addrs [$], int seqs [$], int seq);
    foreach (seqs[i]) begin
      if (seqs[i] == seq) begin
        agents[home_slice(addrs[i])].foreign_line.delete(addrs[i][45:6]);
      end
    end
  endfunction

  // Three window depths of writes to slice 0 from the two ports in turn, then
  // as many to every slice, so that slice 0 alone takes its sequence and tag
  // round more than once
  task automatic test_burst();
    agents_grant(1, 8);
    for (int i = 0; i < 6 * WINDOW; i++) begin
      script[i % 2].push_back(make_write(i < 3 * WINDOW ? move_to_slice(random_addr(), 0) : random_addr()));
    end
    wait_until_drained();
  endtask

  task automatic test_core_reset();
    offer_t first;
    int rise;
    int frame;
    agents_grant(4, GRANT_BOUND);
    error_permille[0] = 150;
    error_permille[1] = 150;
    traffic(0, 1);
    traffic(1, 1);
    wait_cycles(500);

    // Mid-traffic, with writes offered in the first cycle after rst_n rises
    rise = schedule_core_reset(20);
    wait_cycles(5);
    error_permille[0] = 0;
    error_permille[1] = 0;
    script[0].push_back(make_write(random_addr()));
    script[1].push_back(make_write(random_addr()));
    wait_until(rise);
    wait_cycles(300);
    traffic(0, 0);
    traffic(1, 0);
    while (written_total < accepted_total) begin
      wait_cycles(10);
    end

    // The counters start again from 0 and the registers keep their defaults
    read_every_register();

    // Idle slices, with CTRL of every node away from its default: rp1
    // disabled at the top and CORRECT cleared in slice 6
    for (int hop = 0; hop < 9; hop++) begin
      frame = ring_master.queue_frame(hop, 1, 1, hop == 0 ? 8'hB1 : hop == 7 ? 8'h78 : 8'(16 * hop + 9));
    end
    ring_master.wait_frame(frame);
    ring_master.wait_cycles(14);
    rise = schedule_core_reset(18);
    wait_cycles(5);
    first = make_write(move_to_slice(random_addr(), 6));
    first.data[64*2 + 17] = ~first.data[64*2 + 17];
    script[0].push_back(first);
    script[1].push_back(make_write(random_addr()));
    wait_until(rise);
    wait_cycles(400);
    if (!offering[1] || accepted_total != 1) begin
      fail("rp1 took a write after the core reset although CTRL keeps it disabled");
    end

    // Every CTRL as written, and the status of the one write since the reset
    read_every_register();
    ring_master.write(0, 1, 8'h03);
    wait_cycles(100);
    error_permille[0] = 150;
    error_permille[1] = 150;
    traffic(0, 3, 300);
    traffic(1, 3, 300);
    wait_cycles(300);
    traffic(0, 0);
    traffic(1, 0);
    error_permille[0] = 0;
    error_permille[1] = 0;
    wait_until_drained();
    status_across_core_reset();
  endtask

  // A long core reset of an idle unit. While rst_n is low the status
  // crossing is stopped, so a status register reads either its old value or
  // its reset value. From 12 ring cycles after rst_n rises every register
  // reads the values of the new start.
  task automatic status_across_core_reset();
    int old_status [9][4];
    int status_frames [9][4];
    int rise;
    logic [7:0] value;
    read_every_register();
    for (int hop = 0; hop < 9; hop++) begin
      for (int address = 2; address < 4; address++) begin
        old_status[hop][address] = idle_status(hop, address);
      end
    end
    rise = schedule_core_reset(800);
    wait_cycles(40);
    for (int hop = 0; hop < 9; hop++) begin
      for (int address = 2; address < 4; address++) begin
        status_frames[hop][address] = ring_master.queue_frame(hop, 0, address, 0);
      end
    end
    ring_master.wait_frame(status_frames[8][3]);
    for (int hop = 0; hop < 9; hop++) begin
      for (int address = 2; address < 4; address++) begin
        value = ring_master.frames[status_frames[hop][address]].seen[2];
        if (int'(value) != old_status[hop][address] && value !== (hop == 0 && address == 3 ? 8'h01 : 8'h00)) begin
          fail($sformatf("hop %0d register %0d reads %02h during a core reset, neither its old value %02h nor its reset value",
                         hop, address, value, old_status[hop][address]));
        end
      end
    end
    if (cycle >= rise) begin
      fail("the reads during the core reset outlasted it");
    end
    wait_until(rise);
    read_every_register(ring_master.ring_cycle + 12);
  endtask

  task automatic test_ring_reset();
    int frame;
    int rise;
    int start;
    int kinds [8];

    // The top keeps rp1 disabled and slice 5 keeps CORRECT cleared through
    // the ring resets below, until their next CTRL write
    for (int hop = 1; hop < 9; hop++) begin
      void'(ring_master.queue_frame(hop, 1, 1, hop == 6 ? 8'h00 : 8'hFF));
    end
    ring_master.write(0, 1, 8'hF1);
    ring_master.wait_cycles(14);
    agents_grant(4, 80);
    error_permille[0] = 300;
    error_permille[1] = 300;
    traffic(0, 3, 700);
    traffic(1, 3, 700);
    wait_cycles(200);

    // A frame in flight is lost
    frame = ring_master.queue_frame(8, 0, 1, 0);
    ring_master.wait_cycles(6);
    rise = ring_master.schedule_reset(5);

    // A frame on the first edge after reset is dropped whole
    frame = ring_master.queue_frame(0, 1, 1, 8'h00, -1, 0, rise);
    ring_master.wait_frame(frame);
    ring_master.wait_cycles(10);
    for (int hop = 0; hop < 9; hop++) begin
      void'(ring_master.queue_frame(hop, 0, 0, 0));
      void'(ring_master.queue_frame(hop, 1, 0, 8'h00));
      frame = ring_master.queue_frame(hop, 0, 1, 0);
    end
    ring_master.wait_frame(frame);

    // A frame on the fourth edge is served
    rise = ring_master.schedule_reset(4);
    frame = ring_master.queue_frame(0, 0, 1, 0, -1, 0, rise + 3);
    ring_master.wait_frame(frame);
    if (ring_master.frames[frame].dropped) begin
      fail("the frame on the fourth ring edge after reset was not served");
    end

    // A frame on the second edge, with write data that looks like a start byte
    rise = ring_master.schedule_reset(4);
    frame = ring_master.queue_frame(0, 1, 1, 8'h8C, -1, 0, rise + 1);
    ring_master.wait_frame(frame);
    ring_master.wait_cycles(10);

    // Every node after reset, and new CTRL values still reach the core
    for (int hop = 0; hop < 9; hop++) begin
      void'(ring_master.queue_frame(hop, 0, 1, 0));
      frame = ring_master.queue_frame(hop, 1, 1, hop == 0 ? 8'h02 : 8'h00);
    end
    ring_master.wait_frame(frame);
    wait_cycles(200);
    for (int hop = 0; hop < 9; hop++) begin
      frame = ring_master.queue_frame(hop, 1, 1, hop == 0 ? 8'h03 : 8'h01);
    end
    ring_master.wait_frame(frame);
    wait_cycles(300);

    // A CTRL write that clears CORRECT in slice 7, cut short by a ring reset
    // that reaches the node together with the status byte. The frame is lost,
    // so slice 7 must go on correcting once the ring is back. The master stops
    // sending as it asserts the reset, which a node takes four edges later,
    // so only a node from hop 4 on can be caught after the last byte is sent.
    start = ring_master.ring_cycle + 4;
    frame = ring_master.queue_frame(8, 1, 1, 8'h00, -1, 0, start);
    rise = ring_master.schedule_reset(20, start + 8);
    ring_master.wait_frame(frame);
    if (ring_master.frames[frame].start_cycle != start) begin
      fail($sformatf("the CTRL write to slice 7 started at ring cycle %0d instead of %0d, so the reset missed its status byte",
                     ring_master.frames[frame].start_cycle, start));
    end
    while (ring_master.ring_cycle < rise + 6) begin
      ring_master.wait_cycles(1);
    end
    ring_check(8, 1, 8'h01);
    for (int word = 0; word < 8; word++) begin
      kinds = '{default: -1};
      kinds[word] = 0;
      script[word % 2].push_back(ecc_write(7, kinds));
    end
    wait_cycles(200);

    // The core's sequence and error counts outlive the ring resets
    traffic(0, 0);
    traffic(1, 0);
    error_permille[0] = 0;
    error_permille[1] = 0;
    wait_until_drained();
    read_every_register();
  endtask

  // Status of an idle unit: the next sequence, configuration applied and
  // the window not full at the top, the error counters at a slice
  function automatic int idle_status(int hop, int address);
    if (address == 0 || address == 1) begin
      return -1;
    end
    if (hop == 0) begin
      return address == 2 ? accepted_total % 256 : 8'h01;
    end
    return address == 2 ? ce_expected[hop - 1] : ue_expected[hop - 1];
  endfunction

  // Every register of every node, in an idle unit whose status has had time
  // to cross, or from the ring cycle given
  task automatic read_every_register(int not_before = -1);
    int last;
    if (not_before < 0) begin
      ring_master.wait_cycles(14);
    end
    for (int hop = 0; hop < 9; hop++) begin
      for (int address = 0; address < 4; address++) begin
        last = ring_master.queue_frame(hop, 0, address, 0, idle_status(hop, address), 0, not_before);
      end
    end
    ring_master.wait_frame(last);
  endtask

  task automatic test_ring();
    int frame;
    int last;
    logic [7:0] value;
    logic [7:0] patterns [4] = '{8'hFF, 8'h00, 8'h55, 8'hAA};

    // Every register at reset
    read_every_register();

    // Every CTRL bit both ways
    foreach (patterns[i]) begin
      for (int hop = 0; hop < 9; hop++) begin
        void'(ring_master.queue_frame(hop, 1, 1, patterns[i]));
      end
      for (int hop = 0; hop < 9; hop++) begin
        last = ring_master.queue_frame(hop, 0, 1, 0);
      end
    end
    ring_master.wait_frame(last);

    // Writes to every register. CTRL comes first, and each read-only register
    // then gets other data and is read in the next frame, before a status
    // refresh could mend a wrong write.
    for (int hop = 0; hop < 9; hop++) begin
      void'(ring_master.queue_frame(hop, 1, 1, hop == 0 ? 8'hA7 : 8'h5A + hop));
      for (int address = 0; address < 4; address++) begin
        if (address != 1) begin
          void'(ring_master.queue_frame(hop, 1, address, 8'hC0 + hop));
          last = ring_master.queue_frame(hop, 0, address, 0, idle_status(hop, address));
        end
      end
    end
    ring_master.wait_frame(last);
    read_every_register();

    // Address errors, among them the aliases of CTRL, hops beyond 8, a frame already done
    for (int hop = 0; hop < 9; hop++) begin
      void'(ring_master.queue_frame(hop, 0, 4, 0));
      void'(ring_master.queue_frame(hop, 1, 8'h80, 8'h33));
      void'(ring_master.queue_frame(hop, 0, 8'hFF, 0));
      void'(ring_master.queue_frame(hop, 1, 8'h7F, 8'hC5));
      void'(ring_master.queue_frame(hop, 1, 8'h05, 8'h3C));
      void'(ring_master.queue_frame(hop, 0, 8'h41, 0));
      void'(ring_master.queue_frame(hop, 1, 8'h81, 8'h96));
      void'(ring_master.queue_frame(hop, 1, 8'hFD, 8'h69));
    end
    for (int hop = 9; hop < 16; hop++) begin
      void'(ring_master.queue_frame(hop, hop % 2, 1, 8'h80 + hop));
    end
    last = ring_master.queue_frame(0, 1, 1, 8'h00, -1, 1);
    ring_master.wait_frame(last);
    read_every_register();

    // Traffic, with each port disabled in turn
    agents_grant(4, 60);
    error_permille[0] = 250;
    error_permille[1] = 250;
    traffic(0, 3, 300);
    traffic(1, 3, 300);
    wait_cycles(200);
    ring_master.write(0, 1, 8'hA6);
    wait_cycles(300);
    ring_master.write(0, 1, 8'hA5);
    wait_cycles(300);
    ring_master.write(0, 1, 8'hA7);
    wait_cycles(100);
    traffic(0, 0);
    traffic(1, 0);
    error_permille[0] = 0;
    error_permille[1] = 0;
    while (written_total < accepted_total || offering[0] || offering[1]) begin
      wait_cycles(10);
    end

    // Status after traffic
    read_every_register();
  endtask

  function automatic int seq_of(addr_t addr);
    for (int seq = writes.size() - 1; seq >= 0; seq--) begin
      if (writes[seq].addr == addr) begin
        return seq;
      end
    end
    return -1;
  endfunction

  task automatic wait_state(int seq, write_state_t state, int limit = 2000);
    int waited;
    waited = 0;
    while (seq < 0 || writes[seq].state != state) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("seq %0d did not reach state %s", seq, state.name()));
        return;
      end
      if (seq < 0) begin
        return;
      end
    end
  endtask

  // Two slices fill their data slots while their banks keep the write credits,
  // so the next writes stay queued. Each is granted, recalled at once, and asked
  // for again with the address of its queue entry. Between them the addresses
  // set and clear every bit outside the hash field.
  task automatic queued_recalls(int first);
    addr_t patterns [2][4];
    int slices [2];
    slices = '{first, first + BANKS / 2};
    foreach (slices[port]) begin
      agents[slices[port]].wr_credit_hold = 1;
      for (int i = 0; i < SLOTS + WR_CREDITS; i++) begin
        script[port].push_back(make_write(move_to_slice(random_addr(), slices[port])));
      end
    end
    while (offering[0] || offering[1] || script[0].size() > 0 || script[1].size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(40);

    foreach (slices[port]) begin
      patterns[port] = '{'1, '0, 46'h2AAA_AAAA_AAAA, 46'h1555_5555_5555};
      foreach (patterns[port][i]) begin
        patterns[port][i] = move_to_slice(patterns[port][i], slices[port]);
        agents[slices[port]].foreign_line[patterns[port][i][45:6]] = 1;
        script[port].push_back(make_write(patterns[port][i]));
      end
    end
    fork
      recall_each(slices[0], patterns[0]);
      recall_each(slices[1], patterns[1]);
    join
    foreach (slices[port]) begin
      agents[slices[port]].wr_credit_hold = 0;
    end
    wait_until_drained();
  endtask

  task automatic recall_each(int slice, addr_t addrs [4]);
    int seq;
    foreach (addrs[i]) begin
      seq = -1;
      for (int waited = 0; seq < 0 && waited < 200; waited++) begin
        wait_cycles(1);
        seq = seq_of(addrs[i]);
      end
      if (seq < 0) begin
        fail($sformatf("write to %h for a queued recall in slice %0d was not accepted", addrs[i], slice));
        return;
      end
      wait_state(seq, REQUESTED, 100);
      agents[slice].targeted_delay = 1;
      agents[slice].targeted_recall = seq;
      agents[slice].foreign_line.delete(addrs[i][45:6]);
      wait_state(seq, RETURNED, 100);
      wait_state(seq, GRANTED, 100);
    end
  endtask

  task automatic test_recall();
    addr_t x_addr;
    addr_t y_addr;
    int older;
    int younger;
    int other;
    agents_grant(2, 20);

    for (int slice = 0; slice < BANKS; slice++) begin
      other = (slice + 5) % BANKS;

      // A committed write that is not released is returned and requested again
      x_addr = move_to_slice(random_addr(), other);
      y_addr = move_to_slice(random_addr(), slice);
      agents[other].foreign_line[x_addr[45:6]] = 1;
      script[slice % 2].push_back(make_write(x_addr));
      script[slice % 2].push_back(make_write(y_addr));
      if (slice < 4) begin
        // Recalled exactly 1 to 4 cycles after the grant, so the target is set before the grant
        younger = -1;
        for (int waited = 0; younger < 0 && waited < 200; waited++) begin
          wait_cycles(1);
          younger = seq_of(y_addr);
        end
        agents[slice].targeted_delay = 1 + slice;
        agents[slice].targeted_recall = younger;
        wait_state(younger, RETURNED, 100);
        agents[slice].targeted_delay = 1;
        if (younger >= 0 && writes[younger].recall_cycle - writes[younger].grant_cycle != 1 + slice) begin
          fail($sformatf("recall of seq %0d came %0d cycles after its grant instead of %0d",
                         younger, writes[younger].recall_cycle - writes[younger].grant_cycle, 1 + slice));
        end
      end else begin
        wait_cycles(10);
        younger = seq_of(y_addr);
        wait_state(younger, GRANTED);
        wait_cycles(1 + 6 * slice);
        agents[slice].targeted_recall = younger;
        wait_state(younger, RETURNED, 100);
      end
      wait_state(younger, GRANTED, 200);
      wait_cycles(20);
      agents[other].foreign_line.delete();
      wait_state(younger, WRITTEN, 300);

      // A released write waiting for a write credit is answered by its write-back
      agents[slice].wr_credit_hold = 1;
      for (int i = 0; i < 6; i++) begin
        script[i % 2].push_back(make_write(move_to_slice(random_addr(), slice)));
      end
      wait_cycles(70);
      younger = writes.size() - 1;
      agents[slice].targeted_recall = younger;
      wait_cycles(40);
      agents[slice].wr_credit_hold = 0;
      wait_state(younger, WRITTEN, 200);
    end

    // Two units, each holding a line that the other's oldest write needs
    x_addr = move_to_slice(random_addr(), 3);
    y_addr = move_to_slice(random_addr(), 4);
    agents[3].foreign_line[x_addr[45:6]] = 1;
    script[0].push_back(make_write(x_addr));
    script[1].push_back(make_write(y_addr));
    wait_cycles(10);
    older = seq_of(x_addr);
    younger = seq_of(y_addr);
    wait_state(younger, GRANTED);
    wait_cycles(3);
    agents[4].targeted_recall = younger;
    agents[4].foreign_line[y_addr[45:6]] = 1;
    wait_state(younger, RETURNED, 100);
    wait_cycles(12);
    foreign_write(y_addr, random_line(), {random32(), random32()});
    foreign_write(x_addr, random_line(), {random32(), random32()});
    agents[4].foreign_line.delete();
    agents[3].foreign_line.delete();
    wait_state(older, WRITTEN, 300);
    wait_state(younger, WRITTEN, 300);

    // Queued writes in every slice, recalled one by one
    for (int slice = 0; slice < BANKS / 2; slice++) begin
      queued_recalls(slice);
    end

    // Random recalls under traffic, some of them 1 to 4 cycles after the grant
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].recall_permille = 40;
      agents[bank].early_recall_permille = 150;
    end
    agents_grant(4, 80);
    traffic(0, 3, 500);
    traffic(1, 3, 500);
    wait_cycles(900);
    traffic(0, 0);
    traffic(1, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank].recall_permille = 0;
      agents[bank].early_recall_permille = 0;
    end

    // A recall kept while the one before still waits for a request credit
    agents_grant(2, 20);
    for (int slice = 0; slice < BANKS; slice++) begin
      stashed_recall(slice);
    end

    // Recalls answered while the writes returned before them wait for request credits
    recalls_without_credits(0);

    // A recall sent on the write-back that answers the one before, at both cycle parities
    for (int delay = 3; delay <= 8; delay++) begin
      recall_after_write_back(delay % BANKS, delay, 0);
      recall_after_write_back((delay + 4) % BANKS, delay, 1);
    end

    // Recalls around the start of a write-back
    crossing_recalls();

    // Every window index of slices 0 and 1, recalled while queued
    queued_recall_sweep();

    // Returned writes waiting for credits in the other slices
    for (int slice = 1; slice < BANKS; slice++) begin
      recalls_without_credits(slice);
    end
  endtask

  // The bank holds the write credits, so each released write waits for one.
  // We let one credit go and recall the waiting write 0 to 12 cycles later,
  // which puts some recalls between the header read and the send, where the
  // window index is already free. One more recall goes out in the very cycle
  // of the write-back. Every recall must be answered by the write-back, and
  // the bank must see no return.
  task automatic crossing_recalls();
    int seq;
    int returns;
    int gap;
    int gaps [int];
    wait_until_drained();
    agents_grant(2, 6);
    for (int slice = 0; slice < BANKS; slice++) begin
      agents[slice].wr_credit_hold = 1;
      for (int i = 0; i < WR_CREDITS + 14; i++) begin
        script[0].push_back(make_write(move_to_slice(random_addr(), slice)));
      end
      while (script[0].size() > 0 || offering[0]) begin
        wait_cycles(1);
      end
      wait_cycles(60);
      returns = agents[slice].returns;

      for (int delay = 0; delay <= 12; delay++) begin
        seq = slice_seqs[slice][next_write_back[slice]];
        agents[slice].give_write_credits(1, cycle);
        wait_cycles(delay);
        agents[slice].targeted_delay = 0;
        agents[slice].targeted_recall = seq;
        wait_state(seq, WRITTEN, 100);
        wait_cycles(2);
        agents[slice].targeted_recall = -1;
        if (writes[seq].recall_cycle >= 0) begin
          gap = writes[seq].written_cycle - writes[seq].recall_cycle;
          gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
        end
        if (agents[slice].recall_open) begin
          fail($sformatf("llc%0d recall of seq %0d still open after its write-back", slice, seq));
        end
      end

      // Crossing the write-back on the link
      seq = slice_seqs[slice][next_write_back[slice]];
      agents[slice].give_write_credits(1, cycle);
      agents[slice].crossing_recall = seq;
      wait_state(seq, WRITTEN, 100);
      wait_cycles(2);
      if (writes[seq].recall_cycle == writes[seq].written_cycle) begin
        gaps[0] = gaps.exists(0) ? gaps[0] + 1 : 1;
      end
      wait_cycles(RETURN_MAX);
      if (agents[slice].returns != returns) begin
        fail($sformatf("llc%0d returned %0d lines of released writes recalled around their write-back",
                       slice, agents[slice].returns - returns));
      end
      agents[slice].wr_credit_hold = 0;
      wait_until_drained();
    end

    // The recall must have landed on every cycle from the header read to one after the send
    for (gap = 0; gap <= 6; gap++) begin
      if (!gaps.exists(gap)) begin
        fail($sformatf("no recall came %0d cycles before its write-back", gap));
      end
    end
    foreach (gaps[g]) begin
      $display("run recall: %0d recalls came %0d cycles before their write-back, each answered by it", gaps[g], g);
    end
  endtask

  // Write 0 goes to the next slice, which withholds its grant, so nothing
  // younger is released. Writes 1 and 2 go to the slice and are granted, and
  // then eight more writes to it use every request credit, which its bank
  // keeps. Write 1, write 2 and the eight are then recalled one after another,
  // each as soon as the one before is answered. Every recall must be returned
  // 8 to 64 cycles after it, though the new requests of the writes returned
  // before it still wait for credits. The agent checks each return's time, and
  // a recall left unanswered fails the run 65 cycles after it. Once the bank
  // lets its credits go, every returned write must ask again.
  task automatic recalls_without_credits(int slice);
    addr_t held_addr;
    addr_t addrs [$];
    int seqs [$];
    int other;
    int held;
    int fastest;
    int slowest;
    wait_until_drained();
    other = (slice + 1) % BANKS;
    held_addr = move_to_slice(random_addr(), other);
    agents[other].foreign_line[held_addr[45:6]] = 1;
    script[0].push_back(make_write(held_addr));
    for (int i = 0; i < 2 + REQ_CREDITS; i++) begin
      addrs.push_back(move_to_slice(random_addr(), slice));
    end
    script[0].push_back(make_write(addrs[0]));
    script[0].push_back(make_write(addrs[1]));
    for (int i = 0; i < 2; i++) begin
      seqs.push_back(-1);
      for (int waited = 0; seqs[i] < 0 && waited < 200; waited++) begin
        wait_cycles(1);
        seqs[i] = seq_of(addrs[i]);
      end
      wait_state(seqs[i], GRANTED, 100);
    end
    held = seq_of(held_addr);
    for (int waited = 0; agents[slice].unit_req_credits < REQ_CREDITS && waited < 100; waited++) begin
      wait_cycles(1);
    end

    agents[slice].req_credit_hold = 1;
    for (int i = 2; i < addrs.size(); i++) begin
      script[0].push_back(make_write(addrs[i]));
    end
    for (int i = 2; i < addrs.size(); i++) begin
      seqs.push_back(-1);
      for (int waited = 0; seqs[i] < 0 && waited < 200; waited++) begin
        wait_cycles(1);
        seqs[i] = seq_of(addrs[i]);
      end
      wait_state(seqs[i], GRANTED, 100);
    end
    if (agents[slice].unit_req_credits != 0) begin
      fail($sformatf("llc%0d unit holds %0d request credits, expected none", slice, agents[slice].unit_req_credits));
    end

    agents[slice].targeted_delay = 1;
    foreach (seqs[i]) begin
      agents[slice].targeted_recall = seqs[i];
      wait_state(seqs[i], RETURNED, RETURN_MAX + 8);
      if (held >= 0 && writes[held].state != REQUESTED) begin
        fail($sformatf("seq %0d of slice %0d was %s during the recalls, not waiting for its grant",
                       held, other, writes[held].state.name()));
      end
      wait_cycles(5);
    end
    wait_cycles(100);
    agents[slice].req_credit_hold = 0;

    // Every returned write asks again
    for (int waited = 0; waited < 200; waited++) begin
      if (!returned_waiting(seqs)) begin
        break;
      end
      wait_cycles(1);
    end
    foreach (seqs[i]) begin
      if (seqs[i] >= 0 && writes[seqs[i]].state == RETURNED) begin
        fail($sformatf("llc%0d returned seq %0d sent no new request within 200 cycles of the credits coming back",
                       slice, seqs[i]));
      end
    end

    fastest = RETURN_MAX;
    slowest = 0;
    foreach (seqs[i]) begin
      wait_state(seqs[i], GRANTED, 200);
      if (seqs[i] >= 0 && writes[seqs[i]].return_cycle - writes[seqs[i]].recall_cycle < fastest) begin
        fastest = writes[seqs[i]].return_cycle - writes[seqs[i]].recall_cycle;
      end
      if (seqs[i] >= 0 && writes[seqs[i]].return_cycle - writes[seqs[i]].recall_cycle > slowest) begin
        slowest = writes[seqs[i]].return_cycle - writes[seqs[i]].recall_cycle;
      end
    end
    $display("run recall: %0d writes of slice %0d returned %0d to %0d cycles after their recalls, with its request credits held",
             seqs.size(), slice, fastest, slowest);
    agents[other].foreign_line.delete();
    wait_until_drained();
  endtask

  function automatic bit returned_waiting(int seqs [$]);
    foreach (seqs[i]) begin
      if (seqs[i] >= 0 && writes[seqs[i]].state == RETURNED) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Writes A and B go to the slice and C between them to the next slice,
  // which withholds C's grant. A is granted last and recalled delay cycles
  // later, and B is recalled as soon as the agent sees the write-back of A.
  // When A's commit releases it after its recall has started, the write-back
  // comes while the unit still waits on A, and the recall of B is kept until
  // then. Write-backs start on even cycles only, so A is granted at a chosen
  // cycle parity, once its grant is due. B must be returned 8 to 64 cycles after its recall.
  task automatic recall_after_write_back(int slice, int delay, int parity);
    addr_t a_addr;
    addr_t b_addr;
    addr_t c_addr;
    int a_seq;
    int b_seq;
    wait_until_drained();
    a_addr = move_to_slice(random_addr(), slice);
    b_addr = move_to_slice(random_addr(), slice);
    c_addr = move_to_slice(random_addr(), (slice + 1) % BANKS);
    agents[slice].foreign_line[a_addr[45:6]] = 1;
    agents[(slice + 1) % BANKS].foreign_line[c_addr[45:6]] = 1;
    script[0].push_back(make_write(a_addr));
    script[0].push_back(make_write(c_addr));
    script[0].push_back(make_write(b_addr));
    b_seq = -1;
    for (int waited = 0; b_seq < 0 && waited < 200; waited++) begin
      wait_cycles(1);
      b_seq = seq_of(b_addr);
    end
    a_seq = seq_of(a_addr);
    wait_state(b_seq, GRANTED, 100);
    wait_state(a_seq, REQUESTED, 100);
    wait_cycles(GRANT_BOUND);

    while (cycle % 2 != parity) begin
      wait_cycles(1);
    end
    agents[slice].targeted_delay = delay;
    agents[slice].targeted_recall = a_seq;
    agents[slice].foreign_line.delete(a_addr[45:6]);
    for (int waited = 0; a_seq >= 0 && writes[a_seq].recall_cycle < 0 && waited < 100; waited++) begin
      wait_cycles(1);
    end
    agents[slice].targeted_delay = 1;
    agents[slice].targeted_recall = b_seq;
    wait_state(b_seq, RETURNED, 200);
    agents[(slice + 1) % BANKS].foreign_line.delete();
    wait_until_drained();
  endtask

  // Eight writes use every request credit while the bank holds them, so the
  // younger of the first two cannot ask again once it is returned. The older
  // one, recalled a cycle after its grant, is still released by the commit on
  // its way, so its recall waits in the stash and must count as answered.
  task automatic stashed_recall(int slice);
    addr_t older_addr;
    addr_t younger_addr;
    int older;
    int younger;
    wait_until_drained();
    older_addr = move_to_slice(random_addr(), slice);
    younger_addr = move_to_slice(random_addr(), slice);
    agents[slice].foreign_line[older_addr[45:6]] = 1;
    agents[slice].req_credit_hold = 1;
    script[0].push_back(make_write(older_addr));
    script[0].push_back(make_write(younger_addr));
    for (int i = 2; i < REQ_CREDITS; i++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), slice)));
    end
    younger = -1;
    for (int waited = 0; younger < 0 && waited < 200; waited++) begin
      wait_cycles(1);
      younger = seq_of(younger_addr);
    end
    older = seq_of(older_addr);
    wait_state(younger, GRANTED, 100);
    agents[slice].targeted_delay = 1;
    agents[slice].targeted_recall = younger;
    wait_state(younger, RETURNED, 100);

    agents[slice].targeted_recall = older;
    agents[slice].foreign_line.delete(older_addr[45:6]);
    for (int waited = 0; older >= 0 && waited < 100; waited++) begin
      wait_cycles(1);
      if (writes[older].state == WRITTEN || writes[older].state == RETURNED) begin
        break;
      end
    end
    if (older >= 0 && writes[older].state != WRITTEN) begin
      fail($sformatf("seq %0d of slice %0d, recalled a cycle after its grant, was not written back, so its recall was never stashed",
                     older, slice));
    end
    wait_cycles(20);
    agents[slice].req_credit_hold = 0;
    wait_until_drained();
  endtask

  // Five blocks of 256 writes after a core reset. Slice 0 frees a write at
  // every index in block 0, and every write of block 2 (slice 0) and block 4
  // (slice 1) is recalled while queued. Slice 1 takes its 68 slot fillers
  // before block 2, because its window sees the pointer pass only while its
  // root clock gate is open.
  task automatic queued_recall_sweep();
    int rise;
    int sweep [2][$];
    wait_until_drained();
    rise = schedule_core_reset(20);
    wait_until(rise);
    wait_ready(3);
    agents_grant(1, 4);

    // Block 0, the last 68 writes with the write credits of bank 0 held
    for (int i = 0; i < WINDOW - SLOTS - WR_CREDITS; i++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), 0)));
    end
    wait_until_drained();
    agents[0].wr_credit_hold = 1;
    agents[1].wr_credit_hold = 1;
    for (int i = 0; i < SLOTS + WR_CREDITS; i++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), 0)));
    end

    // Block 1, to slices 2 to 7 and then 68 writes to slice 1
    for (int i = 0; i < WINDOW; i++) begin
      script[0].push_back(make_write(move_to_slice(random_addr(), i < WINDOW - SLOTS - WR_CREDITS ? 2 + i % 6 : 1)));
    end
    for (int waited = 0; next_write_back[1] < WR_CREDITS && waited < 1000; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(10);

    // Block 2 to slice 0, block 3 to slices 2 to 7, block 4 to slice 1
    for (int block = 2; block < 5; block++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (block != 3) begin
          sweep[block / 4].push_back(block * WINDOW + i);
        end
        script[0].push_back(make_write(move_to_slice(random_addr(), block == 3 ? 2 + i % 6 : block / 4)));
      end
    end
    recall_while_queued(0, sweep[0]);
    recall_while_queued(1, sweep[1]);
    agents[0].wr_credit_hold = 0;
    agents[1].wr_credit_hold = 0;
    wait_until_drained();
  endtask

  // The slots are full and the bank holds the write credits, so the credit
  // let go after each return drains the oldest queued write, already recalled.
  task automatic recall_while_queued(int slice, int seqs [$]);
    foreach (seqs[i]) begin
      for (int waited = 0; writes.size() <= seqs[i]; waited++) begin
        if (waited > 500) begin
          fail($sformatf("seq %0d for a queued recall in slice %0d was not accepted", seqs[i], slice));
          return;
        end
        wait_cycles(1);
      end
      wait_state(seqs[i], GRANTED, 300);
      agents[slice].targeted_delay = 1;
      agents[slice].targeted_recall = seqs[i];
      wait_state(seqs[i], RETURNED, 100);
      agents[slice].give_write_credits(1, cycle);
    end
  endtask

  initial begin
    int seed;
    for (int bank = 0; bank < BANKS; bank++) begin
      agents[bank] = new(bank);
    end
    clear_epoch();
    rst_n = 1'b0;
    in_reset = 1;
    reset_fall = 2;
    reset_fall_at = -1;
    reset_rise_at = -1;
    accepted_total = 0;
    written_total = 0;
    discarded_total = 0;
    written_earlier = 0;
    last_progress = 0;
    first_error_cycle = -1;
    request_latency_sum = 0;
    request_latency_max = 0;
    requests_seen = 0;
    release_latency_sum = 0;
    release_latency_min = 1000000;
    write_backs_seen = 0;
    ready_held = 0;
    hot_permille = 0;
    focus_slice = 0;
    focus_permille = 0;
    paced_slice = -1;
    window_start = -1;
    window_end = -1;
    window_accepted = 0;
    window_stalls = 0;
    largest_spread = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      tag_spread[bank] = 0;
    end
    window_full_stalls = 0;
    rate_short = 0;
    for (int port = 0; port < 2; port++) begin
      offering[port] = 0;
      rate[port] = 0;
      rate_permille[port] = 0;
      error_permille[port] = 0;
      offer_since[port] = 0;
    end
    quiet_inputs();
    max_cycles = 24000;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end

    power_up(test_name == "ring_reset");
    case (test_name)
      "sustained": test_sustained();
      "quarter": test_quarter();
      "idle": test_idle();
      "collide": test_collide();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "sparse": test_sparse();
      "wrap": test_wrap();
      "burst": test_burst();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "recall": test_recall();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

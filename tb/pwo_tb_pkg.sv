// Reference functions and home agent model of the Tain-PWO testbench
`ifndef PWO_WINDOW_DEPTH
`define PWO_WINDOW_DEPTH 256
`endif

package pwo_tb_pkg;

  localparam int BANKS = 8;
  // Window depth of the unit, 256 unless -DPWO_WINDOW_DEPTH=128 is given
  localparam int WINDOW = `PWO_WINDOW_DEPTH;
  localparam int TAG_W = $clog2(WINDOW) + 1;
  localparam int TAG_REUSE = 2 * WINDOW;
  localparam int REQ_CREDITS = 8;
  localparam int WR_CREDITS = 4;
  // Grant bound for full throughput, as the interface states it
  localparam int GRANT_BOUND = WINDOW == 128 ? 48 : 104;
  localparam int GRANT_LATE = 120;
  localparam int RETURN_MIN = 8;
  localparam int RETURN_MAX = 64;
  localparam int SLOTS = 64;

  typedef logic [45:0] addr_t;
  typedef logic [39:0] line_t;
  typedef logic [TAG_W-1:0] tag_t;

  // Run state common to every model
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Home slice
  function automatic int home_slice(addr_t addr);
    logic [2:0] fold;
    fold = {2'b00, addr[45]};
    for (int i = 0; i < 13; i++) begin
      fold = fold ^ addr[6 + 3*i +: 3];
    end
    return int'(fold);
  endfunction

  function automatic addr_t move_to_slice(addr_t addr, int slice);
    addr_t moved;
    moved = addr;
    moved[8:6] = addr[8:6] ^ 3'(home_slice(addr)) ^ 3'(slice);
    return moved;
  endfunction

  // Hsiao (72,64) columns
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    logic [7:0] five_bits [8];
    int count;
    five_bits = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      columns[56 + i] = five_bits[i];
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  function automatic logic [7:0] check_bits(logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (word[i]) begin
        check = check ^ COLUMNS[i];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] line_ecc(logic [511:0] data);
    logic [63:0] ecc;
    for (int k = 0; k < 8; k++) begin
      ecc[8*k +: 8] = check_bits(data[64*k +: 64]);
    end
    return ecc;
  endfunction

  // Data bit whose column equals the syndrome, or -1
  function automatic int column_of(logic [7:0] syndrome);
    for (int i = 0; i < 64; i++) begin
      if (COLUMNS[i] == syndrome) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Write-back view of a stored line
  function automatic void decode_line(
    input  logic [511:0] data,
    input  logic [63:0]  ecc,
    input  bit           correct,
    output logic [511:0] result,
    output logic [7:0]   poison,
    output int           corrected,
    output int           uncorrectable
  );
    logic [7:0] syndrome;
    int position;
    result = data;
    poison = '0;
    corrected = 0;
    uncorrectable = 0;
    for (int k = 0; k < 8; k++) begin
      syndrome = check_bits(data[64*k +: 64]) ^ ecc[8*k +: 8];
      position = column_of(syndrome);
      if (syndrome == 8'h00) begin
        continue;
      end
      if (position >= 0) begin
        corrected++;
        if (correct) begin
          result[64*k + position] = ~result[64*k + position];
        end
      end else if ($countones(syndrome) == 1) begin
        corrected++;
      end else begin
        uncorrectable++;
        poison[k] = 1'b1;
      end
    end
  endfunction

  // LLC contents before any write
  function automatic logic [511:0] line_pattern(line_t line);
    return {16{line[31:0] ^ 32'h5A0F_C3A5}};
  endfunction

  function automatic logic [511:0] merge_line(logic [511:0] old_data, logic [511:0] new_data, logic [63:0] mask);
    logic [511:0] merged;
    merged = old_data;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        merged[8*i +: 8] = new_data[8*i +: 8];
      end
    end
    return merged;
  endfunction

  // Own generator, so that a reseeded $urandom leaves the workload unchanged
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int high, int low = 0);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = random32();
    end
    return data;
  endfunction

  function automatic addr_t random_addr();
    return {random32(), random32()} & {46{1'b1}};
  endfunction

  // One home agent, on the LLC side of bank K
  typedef struct {
    int         seq;
    tag_t       tag;
    line_t      line;
    int         due;
    bit         granted;
    int         grant_cycle;
  } agent_request_t;

  typedef struct {
    bit         req_credit;
    bit         gnt_valid;
    tag_t       gnt_tag;
    int         gnt_seq;
    bit         rcl_valid;
    tag_t       rcl_tag;
    int         rcl_seq;
    bit         rcl_crossing;
    bit         wr_credit;
  } agent_drive_t;

  class home_agent;
    int bank;

    // Behaviour, set by the test
    int grant_min = 1;
    int grant_max = 40;
    int reverse_batch = 0;
    bit grant_hold = 0;
    int credit_delay_min = 1;
    int credit_delay_max = 3;
    bit req_credit_hold = 0;
    bit wr_credit_hold = 0;
    int recall_permille = 0;
    bit recall_newest = 0;
    bit foreign_line [line_t];
    int targeted_recall = -1;
    int targeted_delay = 1;
    int crossing_recall = -1;
    int early_recall_permille = 0;
    int grant_spacing = 0;

    // Link state
    int unit_req_credits;
    int unit_wr_credits;
    int req_credit_due [$];
    int wr_credit_due [$];
    int wr_credits_owed;
    agent_request_t requests [$];
    bit recall_open;
    tag_t recall_tag;
    int recall_seq;
    int recall_cycle;
    int early_recall_seq;
    int early_recall_at;
    int last_grant;
    bit crossing_due;
    tag_t crossing_tag;
    int crossing_seq;

    // Counts for the run summary
    int grants;
    int recalls;
    int returns;

    function new(int bank_index);
      bank = bank_index;
      grants = 0;
      recalls = 0;
      returns = 0;
      reset();
    endfunction

    function void reset();
      unit_req_credits = REQ_CREDITS;
      unit_wr_credits = WR_CREDITS;
      req_credit_due.delete();
      wr_credit_due.delete();
      wr_credits_owed = 0;
      requests.delete();
      recall_open = 0;
      recall_tag = '0;
      recall_seq = -1;
      recall_cycle = 0;
      targeted_recall = -1;
      crossing_recall = -1;
      crossing_due = 0;
      early_recall_seq = -1;
      early_recall_at = 0;
      last_grant = -1000;
    endfunction

    // Credits leave one a cycle, each at most credit_delay_max cycles after its message
    function void schedule_credit(ref int due [$], input int now);
      int at;
      at = now + random_range(credit_delay_max, credit_delay_min);
      if (due.size() > 0 && at <= due[$]) begin
        at = due[$] + 1;
      end
      due.push_back(at);
    endfunction

    // Sends up to count of the held write credits, one a cycle
    function void give_write_credits(int count, int now);
      repeat (count < wr_credits_owed ? count : wr_credits_owed) begin
        wr_credit_due.push_back((wr_credit_due.size() > 0 && wr_credit_due[$] >= now ? wr_credit_due[$] : now) + 1);
        wr_credits_owed--;
      end
    endfunction

    function int find_granted(tag_t tag);
      foreach (requests[i]) begin
        if (requests[i].tag == tag && requests[i].granted) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit sole_holder(int index);
      foreach (requests[i]) begin
        if (i != index && requests[i].line == requests[index].line) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit may_grant(int index, int now);
      if (requests[index].granted || requests[index].due > now) begin
        return 0;
      end
      if (foreign_line.exists(requests[index].line)) begin
        return 0;
      end

      // Same line in request order, the younger only while the older holds its grant
      for (int i = 0; i < index; i++) begin
        if (requests[i].line == requests[index].line && !requests[i].granted) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void on_request(int seq, tag_t tag, addr_t addr, int now);
      agent_request_t request;
      int batch_end;
      if (unit_req_credits == 0) begin
        fail($sformatf("llc%0d request tag %0d sent without a request credit", bank, tag));
      end else begin
        unit_req_credits--;
      end
      schedule_credit(req_credit_due, now);
      foreach (requests[i]) begin
        if (requests[i].tag == tag) begin
          fail($sformatf("llc%0d request of seq %0d reuses tag %0d, still open for seq %0d",
                         bank, seq, tag, requests[i].seq));
        end
      end

      request.seq = seq;
      request.tag = tag;
      request.line = addr[45:6];
      request.granted = 0;
      request.grant_cycle = -1;
      if (reverse_batch > 0) begin
        batch_end = (now / reverse_batch + 1) * reverse_batch;
        request.due = batch_end + (batch_end - now);
      end else begin
        request.due = now + random_range(grant_max, grant_min);
      end
      requests.push_back(request);
    endfunction

    // Returns the sequence number that the write-back closes, or -1
    function int on_write_back(tag_t tag, int now);
      int index;
      int seq;
      if (unit_wr_credits == 0) begin
        fail($sformatf("llc%0d write-back tag %0d sent without a write credit", bank, tag));
      end else begin
        unit_wr_credits--;
      end
      if (wr_credit_hold) begin
        wr_credits_owed++;
      end else begin
        schedule_credit(wr_credit_due, now);
      end

      index = find_granted(tag);
      if (index < 0) begin
        fail($sformatf("llc%0d write-back tag %0d holds no grant", bank, tag));
        return -1;
      end
      seq = requests[index].seq;
      requests.delete(index);
      if (recall_open && recall_tag == tag) begin
        recall_open = 0;
      end
      if (seq == crossing_recall) begin
        crossing_due = 1;
        crossing_tag = tag;
        crossing_seq = seq;
        crossing_recall = -1;
      end
      return seq;
    endfunction

    function int on_return(tag_t tag, int now);
      int index;
      int seq;
      if (!recall_open || recall_tag != tag) begin
        fail($sformatf("llc%0d return of tag %0d without a recall of it", bank, tag));
        return -1;
      end
      if (now - recall_cycle < RETURN_MIN || now - recall_cycle > RETURN_MAX) begin
        fail($sformatf("llc%0d return of tag %0d came %0d cycles after the recall, not 8 to 64",
                       bank, tag, now - recall_cycle));
      end
      recall_open = 0;
      returns++;
      index = find_granted(tag);
      seq = requests[index].seq;
      requests.delete(index);
      return seq;
    endfunction

    function bit may_recall(int index, int now);
      return requests[index].granted && requests[index].grant_cycle < now && sole_holder(index);
    endfunction

    function agent_drive_t drive(int now);
      agent_drive_t out;
      int pick;
      out = '{default: 0};
      out.gnt_seq = -1;
      out.rcl_seq = -1;

      // Credits
      if (!req_credit_hold && req_credit_due.size() > 0 && req_credit_due[0] <= now) begin
        void'(req_credit_due.pop_front());
        out.req_credit = 1;
        unit_req_credits++;
      end
      if (!wr_credit_hold && wr_credits_owed > 0) begin
        for (int i = 0; i < wr_credits_owed; i++) begin
          wr_credit_due.push_back((wr_credit_due.size() > 0 ? wr_credit_due[$] : now) + 1);
        end
        wr_credits_owed = 0;
      end
      if (wr_credit_due.size() > 0 && wr_credit_due[0] <= now) begin
        void'(wr_credit_due.pop_front());
        out.wr_credit = 1;
        unit_wr_credits++;
      end

      // Grant the earliest due, or with a spacing only the oldest request
      pick = -1;
      if (!grant_hold && grant_spacing == 0) begin
        foreach (requests[i]) begin
          if (may_grant(i, now) && (pick < 0 || requests[i].due < requests[pick].due)) begin
            pick = i;
          end
        end
      end else if (!grant_hold && now - last_grant >= grant_spacing) begin
        foreach (requests[i]) begin
          if (!requests[i].granted) begin
            pick = may_grant(i, now) ? i : -1;
            break;
          end
        end
      end
      if (pick >= 0) begin
        requests[pick].granted = 1;
        requests[pick].grant_cycle = now;
        last_grant = now;
        out.gnt_valid = 1;
        out.gnt_tag = requests[pick].tag;
        out.gnt_seq = requests[pick].seq;
        grants++;
        if (early_recall_permille > 0 && early_recall_seq < 0 && random_range(999) < early_recall_permille) begin
          early_recall_seq = requests[pick].seq;
          early_recall_at = now + random_range(4, 1);
        end
      end

      // Recall, one at a time
      pick = -1;
      if (!recall_open && targeted_recall >= 0) begin
        foreach (requests[i]) begin
          if (requests[i].seq == targeted_recall && requests[i].granted
              && requests[i].grant_cycle + targeted_delay <= now) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          targeted_recall = -1;
        end
      end

      // Early recall, 1 to 4 cycles after the grant, dropped if another recall is open then
      if (early_recall_seq >= 0 && now >= early_recall_at) begin
        foreach (requests[i]) begin
          if (!recall_open && pick < 0 && requests[i].seq == early_recall_seq && may_recall(i, now)) begin
            pick = i;
          end
        end
        early_recall_seq = -1;
      end

      if (!recall_open && pick < 0 && recall_permille > 0 && requests.size() > 0
          && random_range(999) < recall_permille) begin
        pick = random_range(requests.size() - 1);
        if (recall_newest) begin
          for (int i = requests.size() - 1; i >= 0; i--) begin
            if (requests[i].granted) begin
              pick = i;
              break;
            end
          end
        end
        if (!may_recall(pick, now)) begin
          pick = -1;
        end
      end

      // A recall sent in the cycle of the write-back, which the agent has not
      // yet taken in. The write-back answers it, so it never opens, and it is
      // dropped when another recall goes out in that cycle.
      if (crossing_due) begin
        crossing_due = 0;
        if (!recall_open && pick < 0) begin
          out.rcl_valid = 1;
          out.rcl_tag = crossing_tag;
          out.rcl_seq = crossing_seq;
          out.rcl_crossing = 1;
          recalls++;
        end
      end

      if (pick >= 0) begin
        recall_open = 1;
        recall_tag = requests[pick].tag;
        recall_seq = requests[pick].seq;
        recall_cycle = now;
        out.rcl_valid = 1;
        out.rcl_tag = recall_tag;
        out.rcl_seq = recall_seq;
        recalls++;
      end
      return out;
    endfunction

    function bit quiet();
      return requests.size() == 0 && req_credit_due.size() == 0 && wr_credit_due.size() == 0
             && wr_credits_owed == 0 && !recall_open;
    endfunction
  endclass

endpackage

// Four-state reset testbench for pwo_slice or, with TOP_LEVEL, tain_pwo
`timescale 1ps/1ps

module reset_xsim_tb;

  // Clocks and resets of the interface
  // Ring phase chosen so that no ring edge meets a core edge.
  localparam int CLK_HALF = 588;
  localparam int RING_HALF = 5000;
  localparam int RING_PHASE = 3271;
  // At power-on the core reset is held 48 cycles, the interface's minimum at
  // the nominal clocks, so that the ring side is reset before the core starts.
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  // Deadlines in edges after the reset falls
  // The top's outputs are due 6 clk edges after rst_n falls, and ring_out is
  // 0 while the ring is in reset, so from its 4th ring_clk edge. A slice gets
  // both resets three edges later through the top's synchronizer and
  // register, which leaves it 3 clk edges and 1 ring_clk edge.
`ifdef TOP_LEVEL
  localparam int CORE_DEADLINE = 6;
  localparam int RING_DEADLINE = 4;
`else
  localparam int CORE_DEADLINE = 3;
  localparam int RING_DEADLINE = 1;
`endif

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] ring_in = '0;
  wire  [7:0] ring_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

`ifdef TOP_LEVEL
  // Idle root ports and LLC links
`define ROOT_PORT(n) \
  logic rp``n``_valid = 1'b0; \
  logic [45:0] rp``n``_addr = '0; \
  logic [11:0] rp``n``_attr = '0; \
  logic [63:0] rp``n``_mask = '0; \
  logic [511:0] rp``n``_data = '0; \
  logic [63:0] rp``n``_ecc = '0; \
  wire rp``n``_ready;

`define LLC_LINK(k) \
  wire llc``k``_req_valid; \
  wire [45:0] llc``k``_req_addr; \
  wire [8:0] llc``k``_req_tag; \
  logic llc``k``_req_credit = 1'b0; \
  logic llc``k``_gnt_valid = 1'b0; \
  logic [8:0] llc``k``_gnt_tag = '0; \
  logic llc``k``_rcl_valid = 1'b0; \
  logic [8:0] llc``k``_rcl_tag = '0; \
  wire llc``k``_rtn_valid; \
  wire [8:0] llc``k``_rtn_tag; \
  logic llc``k``_wr_credit = 1'b0; \
  wire llc``k``_wr_valid; \
  wire [8:0] llc``k``_wr_tag; \
  wire [45:0] llc``k``_wr_addr; \
  wire [11:0] llc``k``_wr_attr; \
  wire [63:0] llc``k``_wr_mask; \
  wire [511:0] llc``k``_wr_data; \
  wire [7:0] llc``k``_wr_poison;

  `ROOT_PORT(0)
  `ROOT_PORT(1)
  `LLC_LINK(0)
  `LLC_LINK(1)
  `LLC_LINK(2)
  `LLC_LINK(3)
  `LLC_LINK(4)
  `LLC_LINK(5)
  `LLC_LINK(6)
  `LLC_LINK(7)

  tain_pwo dut (.*);
`else
  // Idle buses, pointer and LLC link
`define BUS(b) \
  logic bus``b``_valid = 1'b0; \
  logic [8:0] bus``b``_seq = '0; \
  logic [45:0] bus``b``_addr = '0; \
  logic [11:0] bus``b``_attr = '0; \
  logic [63:0] bus``b``_mask = '0; \
  logic [511:0] bus``b``_data = '0; \
  logic [63:0] bus``b``_ecc = '0;

  `BUS(0)
  `BUS(1)
  logic [8:0] rel_ptr = '0;
  wire [31:0] ack_vec;
  wire [1:0] queue_credit;
  wire llc_req_valid;
  wire [45:0] llc_req_addr;
  wire [8:0] llc_req_tag;
  logic llc_req_credit = 1'b0;
  logic llc_gnt_valid = 1'b0;
  logic [8:0] llc_gnt_tag = '0;
  logic llc_rcl_valid = 1'b0;
  logic [8:0] llc_rcl_tag = '0;
  wire llc_rtn_valid;
  wire [8:0] llc_rtn_tag;
  logic llc_wr_credit = 1'b0;
  wire llc_wr_valid;
  wire [8:0] llc_wr_tag;
  wire [45:0] llc_wr_addr;
  wire [11:0] llc_wr_attr;
  wire [63:0] llc_wr_mask;
  wire [511:0] llc_wr_data;
  wire [7:0] llc_wr_poison;

  pwo_slice dut (.*);
`endif

  // Reset sequence
  // Both resets fall at time zero, with every flop still X, and are held for
  // exactly their minimum. At the top they are asynchronous and change away
  // from any edge. A slice takes them from registers, so they change just
  // after an edge.
  integer core_edges = 0;
  integer ring_edges = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_edges <= ring_edges + 1;
  end

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
`ifdef TOP_LEVEL
    #(CLK_HALF / 3);
`else
    #1;
`endif
    rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges == RING_RESET_CYCLES);
`ifdef TOP_LEVEL
    #(RING_HALF / 3);
`else
    #1;
`endif
    ring_rst_n = 1'b1;
  end

  // Checks on every falling clk edge from the deadlines on
  integer unknown = 0;
  integer wrong = 0;
  integer samples = 0;

  task automatic check(input logic [31:0] value, input int bits, input string name, input bit must_be_low);
    string label;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      label = name;
      if (bits > 1) label = $sformatf("%s[%0d]", name, bit_index);
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (unknown < 20) $display("  cycle %0d: %s is %b", cycle, label, value[bit_index]);
        unknown++;
      end else if (must_be_low && value[bit_index] !== 1'b0) begin
        if (wrong < 20) $display("  cycle %0d: %s is 1 in reset", cycle, label);
        wrong++;
      end
    end
  endtask

  // Control outputs
  // Exempt: the request, return and write-back fields (addr, tag, attr, mask,
  // data, poison), each qualified by its valid, and scan_out, which is
  // defined only while scan_en is high.
`ifdef TOP_LEVEL
`define LLC_CONTROL(k) \
    check(llc``k``_req_valid, 1, $sformatf("llc%0d_req_valid", k), in_reset); \
    check(llc``k``_rtn_valid, 1, $sformatf("llc%0d_rtn_valid", k), in_reset); \
    check(llc``k``_wr_valid, 1, $sformatf("llc%0d_wr_valid", k), in_reset);

  task automatic check_core(input bit in_reset);
    check(rp0_ready, 1, "rp0_ready", in_reset);
    check(rp1_ready, 1, "rp1_ready", in_reset);
    `LLC_CONTROL(0)
    `LLC_CONTROL(1)
    `LLC_CONTROL(2)
    `LLC_CONTROL(3)
    `LLC_CONTROL(4)
    `LLC_CONTROL(5)
    `LLC_CONTROL(6)
    `LLC_CONTROL(7)
  endtask
`else
  // ack_vec is read by the sequencer every cycle, so it has no valid to hide behind
  task automatic check_core(input bit in_reset);
    check(ack_vec, 32, "ack_vec", 1'b0);
    check(queue_credit, 2, "queue_credit", 1'b0);
    check(llc_req_valid, 1, "llc_req_valid", in_reset);
    check(llc_rtn_valid, 1, "llc_rtn_valid", in_reset);
    check(llc_wr_valid, 1, "llc_wr_valid", in_reset);
  endtask
`endif

  always @(negedge clk) begin
    if (core_edges >= CORE_DEADLINE) begin
      check_core(rst_n === 1'b0);
      samples++;
    end
    if (ring_edges >= RING_DEADLINE) begin
      check(ring_out, 8, "ring_out", ring_rst_n === 1'b0);
    end
  end

`ifdef TOP_LEVEL
  // Not judged, but shows that the unit left reset
  integer ready_cycle = -1;

  always @(posedge clk) begin
    if (ready_cycle < 0 && rst_n === 1'b1 && rp0_ready === 1'b1) ready_cycle <= cycle;
  end
`endif

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
`ifdef TOP_LEVEL
    if (ready_cycle < 0) $display("rp0_ready not high by cycle %0d", cycle);
    else $display("rp0_ready first high in cycle %0d", ready_cycle);
`endif
    if (samples == 0) begin
      $display("FAIL  reset xsim: no sample taken");
    end else if (unknown || wrong) begin
      $display("FAIL  reset xsim: %0d unknown and %0d wrong control bits in %0d samples", unknown, wrong, samples);
    end else begin
      $display("PASS  reset xsim: control outputs known from cycle %0d, %0d samples to cycle %0d",
               CORE_DEADLINE, samples, cycle);
    end
    $finish;
  end

endmodule

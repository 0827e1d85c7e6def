// Shared sizes and functions of Tain-PWO
`ifndef PWO_WINDOW_DEPTH
`define PWO_WINDOW_DEPTH 256
`endif

package pwo_pkg;

  // Release window entries: 256 planned, 128 accepted
  // Both levels take the depth from here. The slice is hardened at one depth
  // and placed with no parameter, so a depth of the top's own could leave
  // the slices at another.
  localparam int WINDOW_DEPTH = `PWO_WINDOW_DEPTH;

  localparam int ADDR_W = 46;
  localparam int ATTR_W = 12;
  localparam int MASK_W = 64;
  localparam int DATA_W = 512;
  localparam int ECC_W = 64;
  localparam int WORDS = 8;
  localparam int SLICES = 8;
  localparam int QUEUE_DEPTH = 5;
  localparam int REQ_CREDITS = 8;
  localparam int WR_CREDITS = 4;
  localparam int SLOTS = 64;
  localparam int ACK_W = 32;

  // Home slice: XOR fold of the line address
  function automatic logic [2:0] home_slice(input logic [ADDR_W-1:0] addr);
    logic [2:0] fold;
    fold = {2'b00, addr[45]};
    for (int i = 0; i < 13; i++) begin
      fold = fold ^ addr[6 + 3*i +: 3];
    end
    return fold;
  endfunction

  // Hsiao (72,64): data bits feeding each check bit
  localparam logic [63:0] HSIAO_ROW_0 = 64'hDF04225844B12CB7;
  localparam logic [63:0] HSIAO_ROW_1 = 64'hEF0844A88952555B;
  localparam logic [63:0] HSIAO_ROW_2 = 64'hF710893112649A6D;
  localparam logic [63:0] HSIAO_ROW_3 = 64'h7B2111C22388E38E;
  localparam logic [63:0] HSIAO_ROW_4 = 64'hBD421E043C0F03F0;
  localparam logic [63:0] HSIAO_ROW_5 = 64'h3E83E007C00FFC00;
  localparam logic [63:0] HSIAO_ROW_6 = 64'hC0FC0007FFF00000;
  localparam logic [63:0] HSIAO_ROW_7 = 64'h00FFFFF800000000;

  function automatic logic [7:0] hsiao_check(input logic [63:0] word);
    logic [7:0] check;
    check[0] = ^(word & HSIAO_ROW_0);
    check[1] = ^(word & HSIAO_ROW_1);
    check[2] = ^(word & HSIAO_ROW_2);
    check[3] = ^(word & HSIAO_ROW_3);
    check[4] = ^(word & HSIAO_ROW_4);
    check[5] = ^(word & HSIAO_ROW_5);
    check[6] = ^(word & HSIAO_ROW_6);
    check[7] = ^(word & HSIAO_ROW_7);
    return check;
  endfunction

endpackage

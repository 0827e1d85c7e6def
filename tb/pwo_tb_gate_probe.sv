// Root clock gate check of the home slices, bound into the RTL outside the sign-off bench
module pwo_tb_gate_probe (
  input logic clk,
  input logic core_rst_n,
  input logic bus0_valid,
  input logic bus1_valid,
  input logic llc_gnt_valid,
  input logic llc_rcl_valid,
  input logic llc_wr_valid,
  input logic core_enable
);

  import pwo_tb_pkg::*;

  // Cycles after the last event by which the gate is closed
  localparam int GATE_CLOSE = 2;

  int slice = -1;
  int held = 0;
  int quiet = 0;
  int judged = 0;
  int longest = 0;
  bit reported = 0;

  // Slice number from the instance path
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") begin
        at = i + 7;
      end
    end
    if (at >= 0 && path[at] >= "0" && path[at] < "0" + BANKS) begin
      slice = path[at] - "0";
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      held = 0;
      quiet = 0;
      reported = 0;
    end else begin
      // Writes held by the slice
      held += int'(bus0_valid) + int'(bus1_valid) - int'(llc_wr_valid);
      if (bus0_valid || bus1_valid || llc_wr_valid || llc_gnt_valid || llc_rcl_valid || held != 0) begin
        quiet = 0;
        reported = 0;
      end else begin
        quiet++;
      end

      if (core_enable === 1'b1 && quiet > longest) begin
        longest = quiet;
      end
      if (quiet >= GATE_CLOSE) begin
        judged++;
        if (core_enable !== 1'b0 && !reported) begin
          reported = 1;
          fail($sformatf("slice %0d root clock gate open %0d cycles after its last write-back, grant, recall or reset, with no write left",
                         slice, quiet));
        end
      end
    end
  end

  final begin
    if (slice >= 0) begin
      $display("root gate probe: slice %0d judged in %0d idle cycles, open at most %0d cycles into them",
               slice, judged, longest);
    end
  end

endmodule

bind pwo_slice pwo_tb_gate_probe u_gate_probe (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .bus0_valid    (bus0_valid),
  .bus1_valid    (bus1_valid),
  .llc_gnt_valid (llc_gnt_valid),
  .llc_rcl_valid (llc_rcl_valid),
  .llc_wr_valid  (llc_wr_valid),
  .core_enable   (core_enable)
);

// Bench wrapper that writes the activity of the design under test to a VCD
module power_dump;

  tain_pwo_tb bench ();

  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule

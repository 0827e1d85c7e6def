// Three SRAMs of one slice, for the SRAM cycle count of the power reports
module sram_slice (clk, data_clk, enable, read, write, window_enable);
  input clk;
  input data_clk;
  input enable;
  input read;
  input write;
  input window_enable;

  fakeram7_64x256 u_data (.clk(data_clk), .ce_in(enable), .we_in(write));
  fakeregfile_64x64 u_check (.rclk(clk), .wclk(clk), .ren_in(read), .wen_in(write));
  fakeram_256x128 u_window (.clk(clk), .ce_in(window_enable), .we_in(write));
endmodule

module tain_pwo (clk, data_clk, enable, read, write, window_enable);
  input clk;
  input data_clk;
  input enable;
  input read;
  input write;
  input window_enable;

  sram_slice u_slice0 (.clk(clk), .data_clk(data_clk), .enable(enable), .read(read), .write(write), .window_enable(window_enable));
endmodule

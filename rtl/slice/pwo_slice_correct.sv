// Hsiao (72,64) correction of one word from its registered syndrome
module pwo_slice_correct
  import pwo_pkg::*;
(
  input  logic [63:0] word,
  input  logic [7:0]  syndrome,
  input  logic        correct_enable,
  output logic [63:0] corrected_word,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  // The column of a data bit is the check pattern of that bit alone
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_column
    localparam logic [7:0] COLUMN = hsiao_check(64'd1 << bit_index);

    assign flip[bit_index] = syndrome == COLUMN;
  end

  assign data_error = |flip;
  assign check_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign correctable = data_error | check_error;
  assign uncorrectable = (syndrome != 8'h00) & ~correctable;
  assign corrected_word = word ^ (flip & {64{correct_enable}});

endmodule

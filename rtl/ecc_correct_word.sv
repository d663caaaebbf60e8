// Syndrome decode and single-bit correction of one (72,64) word
module ecc_correct_word (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [63:0] flip;
  logic        check_bit_error;

  // Data bit errors
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_flip
    localparam logic [7:0] COLUMN = ecc_pkg::hsiao_column(bit_index);
    assign flip[bit_index] = (syndrome == COLUMN);
  end

  assign corrected_data = data ^ flip;

  // Status
  assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign corrected = check_bit_error | (|flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule

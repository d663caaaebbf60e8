// Hsiao (72,64) check bits of one 64-bit word
module ecc_encode_word (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits covered by each check bit
  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = ecc_pkg::hsiao_column(bit_index);
      for (int row = 0; row < 8; row++) begin
        masks[row][bit_index] = column[row];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = check_masks();

  for (genvar row = 0; row < 8; row++) begin : gen_check
    assign check[row] = ^(data & CHECK_MASKS[row]);
  end

endmodule

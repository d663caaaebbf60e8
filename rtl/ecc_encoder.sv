// Check bytes of a completed granule for the E stage, with poisoned words marked
module ecc_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_poison,
  input  logic [25:0]  in_addr,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_code,
  output logic [25:0]  out_addr
);

  localparam logic [7:0] POISON_PATTERN = 8'h03;

  logic [31:0] code;

  for (genvar word = 0; word < 4; word++) begin : gen_word
    logic [7:0] check;

    ecc_encode_word u_encode (
      .data  (in_data[64*word +: 64]),
      .check (check)
    );

    // Two flipped check bits make the word read back as uncorrectable.
    assign code[8*word +: 8] = in_poison[word] ? (check ^ POISON_PATTERN) : check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_code <= code;
    out_addr <= in_addr;
  end

endmodule

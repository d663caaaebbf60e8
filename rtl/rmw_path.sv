// This is the read-modify-write path of a partial granule, stages R1 to R3. We register the merge-buffer
// outputs and the DRAM read-back first, together with the syndrome of each of the four (72,64) words, correct
// single-bit errors in R2, and in R3 take every byte whose valid bit is set from the merge buffer and the rest
// from the corrected read-back. A word that read back uncorrectable and still keeps an old byte is marked for
// poison.
module rmw_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_buffer_data,
  input  logic [31:0]  in_valid_mask,
  input  logic [255:0] in_read_data,
  input  logic [31:0]  in_code,
  input  logic [25:0]  in_addr,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [3:0]   out_poison,
  output logic [25:0]  out_addr,
  output logic         err_corrected,
  output logic         err_uncorrectable
);

  // R1 registers
  logic         r1_valid;
  logic [255:0] r1_buffer_data;
  logic [31:0]  r1_valid_mask;
  logic [255:0] r1_read_data;
  logic [31:0]  r1_syndrome;
  logic [25:0]  r1_addr;

  // R2 registers
  logic         r2_valid;
  logic [255:0] r2_buffer_data;
  logic [31:0]  r2_valid_mask;
  logic [255:0] r2_read_data;
  logic [3:0]   r2_corrected;
  logic [3:0]   r2_uncorrectable;
  logic [25:0]  r2_addr;

  // R1, R2 and R3 logic
  logic [31:0]  read_check;
  logic [255:0] corrected_data;
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;
  logic [255:0] merged_data;
  logic [3:0]   poison;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      out_valid <= r2_valid;
    end
  end

  // The macro outputs arrive late in the cycle, so R1 takes them with no logic in front. The read-back and
  // its code come from flops, so their syndrome is formed here and R2 keeps only the decode.
  for (genvar word = 0; word < 4; word++) begin : gen_check
    ecc_encode_word u_check (
      .data  (in_read_data[64*word +: 64]),
      .check (read_check[8*word +: 8])
    );
  end

  always_ff @(posedge clk) begin
    r1_buffer_data <= in_buffer_data;
    r1_valid_mask <= in_valid_mask;
    r1_read_data <= in_read_data;
    r1_syndrome <= in_code ^ read_check;
    r1_addr <= in_addr;
  end

  // R2 correction
  for (genvar word = 0; word < 4; word++) begin : gen_correct
    ecc_correct_word u_correct (
      .data           (r1_read_data[64*word +: 64]),
      .syndrome       (r1_syndrome[8*word +: 8]),
      .corrected_data (corrected_data[64*word +: 64]),
      .corrected      (corrected[word]),
      .uncorrectable  (uncorrectable[word])
    );
  end

  always_ff @(posedge clk) begin
    r2_buffer_data <= r1_buffer_data;
    r2_valid_mask <= r1_valid_mask;
    r2_read_data <= corrected_data;
    r2_corrected <= corrected;
    r2_uncorrectable <= uncorrectable;
    r2_addr <= r1_addr;
  end

  // R3 byte fill
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : gen_fill
    assign merged_data[8*byte_index +: 8] = r2_valid_mask[byte_index] ? r2_buffer_data[8*byte_index +: 8]
                                                                        : r2_read_data[8*byte_index +: 8];
  end

  // A fully rewritten word is never poisoned, because the encoder gives it a good code.
  for (genvar word = 0; word < 4; word++) begin : gen_poison
    assign poison[word] = r2_uncorrectable[word] & ~(&r2_valid_mask[8*word +: 8]);
  end

  always_ff @(posedge clk) begin
    out_data <= merged_data;
    out_poison <= poison;
    out_addr <= r2_addr;
  end

  // A corrected word counts even when all its bytes were replaced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_corrected <= r2_valid & (|r2_corrected);
      err_uncorrectable <= r2_valid & (|poison);
    end
  end

endmodule

// NoC write port input register with a skid entry behind a registered ready

module noc_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [33:5]  in_addr,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_strb,
  input  logic [3:0]   in_slot,
  input  logic         slot_free_next,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [33:5]  out_addr,
  output logic [255:0] out_data,
  output logic [31:0]  out_strb,
  output logic [3:0]   out_slot,
  output logic         holds_upper
);

  logic         accept;
  logic         main_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [33:5]  skid_addr;
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;
  logic [3:0]   skid_slot;

  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;

  // in_ready is low while the skid entry is full, so accept and skid_valid never meet
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | accept);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & slot_free_next;
    end
  end

  // Data registers load whether or not a transfer comes, so the port's valid drives no enable
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_addr <= skid_addr;
        out_data <= skid_data;
        out_strb <= skid_strb;
        out_slot <= skid_slot;
      end else begin
        out_addr <= in_addr;
        out_data <= in_data;
        out_strb <= in_strb;
        out_slot <= in_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid) begin
      skid_addr <= in_addr;
      skid_data <= in_data;
      skid_strb <= in_strb;
      skid_slot <= in_slot;
    end
  end

  assign holds_upper = (out_valid & out_addr[33]) | (skid_valid & skid_addr[33]);

endmodule

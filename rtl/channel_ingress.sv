// Request port of the partition, an input register behind a two-entry skid buffer with a registered ready
module channel_ingress
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [GRANULE_ADDR_BITS-1:0]    req_addr,
  input  logic [DATA_BITS-1:0]            req_data,
  input  logic [STRB_BITS-1:0]            req_strb,

  output logic                            head_valid,
  output logic [GRANULE_ADDR_BITS-1:0]    head_addr,
  output logic [DATA_BITS-1:0]            head_data,
  output logic [STRB_BITS-1:0]            head_strb,
  input  logic                            head_take,

  output logic                            empty
);

  logic [GRANULE_ADDR_BITS-1:0]  skid_addr [2];
  logic [DATA_BITS-1:0]          skid_data [2];
  logic [STRB_BITS-1:0]          skid_strb [2];
  logic [1:0]                    skid_clk;
  logic                          skid_write_ptr;
  logic                          skid_read_ptr;
  logic [1:0]                    skid_count;
  logic [1:0]                    skid_count_next;
  logic                          head_clk;

  logic                          accept;
  logic                          head_free;
  logic                          head_from_skid;
  logic                          head_from_port;
  logic                          skid_push;

  assign accept = req_valid && req_ready;
  assign head_free = !head_valid || head_take;
  assign head_from_skid = head_free && (skid_count != 2'd0);
  assign head_from_port = head_free && (skid_count == 2'd0) && accept;
  assign skid_push = accept && !head_from_port;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(head_from_skid);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      head_valid <= 1'b0;
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      req_ready <= skid_count_next != 2'd2;
      skid_count <= skid_count_next;
      if (head_free) begin
        head_valid <= (skid_count != 2'd0) || accept;
      end
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (head_from_skid) begin
        skid_read_ptr <= !skid_read_ptr;
      end
    end
  end

  // The place at the write pointer is free whenever req_ready is high, so it takes every accepted request
  // and only the pointer waits for the late head_take.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((accept && (skid_write_ptr == 1'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    logic [GRANULE_ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0]         data;
    logic [STRB_BITS-1:0]         strb;

    always_ff @(posedge skid_clk[i]) begin
      addr <= req_addr;
      data <= req_data;
      strb <= req_strb;
    end

    assign skid_addr[i] = addr;
    assign skid_data[i] = data;
    assign skid_strb[i] = strb;
  end

  // Input register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid || head_from_port || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_skid) begin
      head_addr <= skid_addr[skid_read_ptr];
      head_data <= skid_data[skid_read_ptr];
      head_strb <= skid_strb[skid_read_ptr];
    end else begin
      head_addr <= req_addr;
      head_data <= req_data;
      head_strb <= req_strb;
    end
  end

  assign empty = !head_valid && (skid_count == 2'd0);

endmodule

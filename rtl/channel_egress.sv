// Channel port of the partition, with the write and read request registers and the response input register
module channel_egress
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            reads_allowed,

  // Channel write port
  output logic                            wr_valid,
  input  logic                            wr_ready,
  output logic [GRANULE_ADDR_BITS-1:0]    wr_addr,
  output logic [DATA_BITS-1:0]            wr_data,
  output logic [STRB_BITS-1:0]            wr_strb,

  // Channel read port
  output logic                            rd_valid,
  input  logic                            rd_ready,
  output logic [GRANULE_ADDR_BITS-1:0]    rd_addr,
  output logic [TAG_BITS-1:0]             rd_tag,

  // Channel response port
  input  logic                            rsp_valid,
  output logic                            rsp_ready,
  input  logic [DATA_BITS-1:0]            rsp_data,
  input  logic [TAG_BITS-1:0]             rsp_tag,

  // Write offer
  input  logic                            offer_valid,
  input  write_kind_t                     offer_kind,
  input  logic [GRANULE_ADDR_BITS-1:0]    offer_addr,
  input  logic [DATA_BITS-1:0]            offer_data,
  input  logic [STRB_BITS-1:0]            offer_strb,
  input  logic [CODE_BITS-1:0]            offer_code,
  input  write_route_t                    offer_route,
  output logic                            write_slot_free,
  output logic                            egress_code_valid,

  // Accepted write, one cycle after acceptance
  output logic                            acc_data_valid,
  output logic                            acc_straight_done,
  output logic [GRANULE_ADDR_BITS-1:0]    acc_addr,
  output logic [CODE_BITS-1:0]            acc_code,
  output write_route_t                    acc_route,

  // Read offer
  input  logic                            read_offer_valid,
  input  logic [GRANULE_ADDR_BITS-1:0]    read_offer_addr,
  input  logic [TAG_BITS-1:0]             read_offer_tag,
  output logic                            read_slot_free,

  // Oldest response
  output logic                            response_valid,
  output logic [TAG_BITS-1:0]             response_tag,
  output logic [DATA_BITS-1:0]            response_data,
  input  logic                            response_take,
  output logic                            response_skid_valid,
  output logic [TAG_BITS-1:0]             response_skid_tag,

  output logic                            empty
);

  write_kind_t                   wr_kind;
  logic [CODE_BITS-1:0]          wr_code;
  write_route_t                  wr_route;
  logic                          write_clk;
  logic                          write_accept;
  logic                          read_clk;

  logic [DATA_BITS-1:0]          response_skid_data;
  logic                          response_clk;
  logic                          response_skid_clk;
  logic                          response_keep;
  logic                          response_head_free;
  logic                          response_from_skid;
  logic                          response_from_port;
  logic                          response_skid_push;
  logic                          response_valid_next;
  logic                          response_skid_valid_next;

  // Write request register
  assign write_slot_free = !wr_valid || wr_ready;
  assign write_accept = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (write_slot_free) begin
      wr_valid <= offer_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((write_slot_free && offer_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_kind <= offer_kind;
    wr_addr <= offer_addr;
    wr_data <= offer_data;
    wr_strb <= offer_strb;
    wr_code <= offer_code;
    wr_route <= offer_route;
  end

  assign egress_code_valid = wr_valid && (wr_kind != WRITE_DATA);

  // Accepted write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_data_valid <= 1'b0;
      acc_straight_done <= 1'b0;
    end else begin
      acc_data_valid <= write_accept && (wr_kind == WRITE_DATA);
      acc_straight_done <= write_accept && (wr_kind == WRITE_STRAIGHT);
    end
  end

  always_ff @(posedge clk) begin
    acc_addr <= wr_addr;
    acc_code <= wr_code;
    acc_route <= wr_route;
  end

  // Read request register
  assign read_slot_free = !rd_valid || rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (read_slot_free) begin
      rd_valid <= read_offer_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((read_slot_free && read_offer_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr <= read_offer_addr;
    rd_tag <= read_offer_tag;
  end

  // Response input register. Until rd_idle has been seen after reset every response is taken and dropped.
  assign response_keep = rsp_valid && rsp_ready && reads_allowed;
  assign response_head_free = !response_valid || response_take;
  assign response_from_skid = response_head_free && response_skid_valid;
  assign response_from_port = response_head_free && !response_skid_valid && response_keep;
  assign response_skid_push = response_keep && !response_from_port;
  assign response_valid_next = response_head_free ? (response_skid_valid || response_keep) : 1'b1;
  assign response_skid_valid_next = response_skid_push || (response_skid_valid && !response_from_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
      response_valid <= 1'b0;
      response_skid_valid <= 1'b0;
    end else begin
      rsp_ready <= !(response_valid_next && response_skid_valid_next);
      response_valid <= response_valid_next;
      response_skid_valid <= response_skid_valid_next;
    end
  end

  clock_gate u_response_skid_gate (
    .clk         (clk),
    .enable      (response_skid_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_skid_clk)
  );

  always_ff @(posedge response_skid_clk) begin
    response_skid_tag <= rsp_tag;
    response_skid_data <= rsp_data;
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_from_skid || response_from_port || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_from_skid) begin
      response_tag <= response_skid_tag;
      response_data <= response_skid_data;
    end else begin
      response_tag <= rsp_tag;
      response_data <= rsp_data;
    end
  end

  assign empty = !wr_valid && !rd_valid && !response_valid && !response_skid_valid
              && !acc_data_valid && !acc_straight_done;

endmodule

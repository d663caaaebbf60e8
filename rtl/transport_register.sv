// Transport register and the other top-driven inputs of one partition, forced low while it is parked

module transport_register (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 force_low,

  input  logic                 load,
  input  logic                 load_port,
  input  logic [1:0][25:0]     in_granule,
  input  logic [1:0][255:0]    in_data,
  input  logic [1:0][31:0]     in_strb,
  input  logic [1:0][3:0]      in_slot,
  output logic                 free,

  output logic                 accepted,
  output logic                 accepted_port,
  output logic [3:0]           accepted_slot,

  input  logic                 flush_in,
  input  logic [25:0]          cfg_code_base_in,
  input  logic [7:0]           cfg_fold_window_in,
  input  logic                 rd_idle_in,

  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [25:0]          req_addr,
  output logic [255:0]         req_data,
  output logic [31:0]          req_strb,
  output logic                 flush,
  output logic [25:0]          cfg_code_base,
  output logic [7:0]           cfg_fold_window,
  output logic                 rd_idle
);

  logic         valid;
  logic         port;
  logic [3:0]   slot;
  logic [25:0]  addr;
  logic [255:0] data;
  logic [31:0]  strb;
  logic         rd_idle_q;
  logic         pass;

  assign pass = ~force_low;
  assign accepted = req_valid & req_ready;
  assign accepted_port = port;
  assign accepted_slot = slot;
  assign free = ~valid | accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      rd_idle_q <= 1'b0;
    end else begin
      if (free) begin
        valid <= load;
      end
      rd_idle_q <= rd_idle_in;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port <= load_port;
      slot <= in_slot[load_port];
      addr <= in_granule[load_port];
      data <= in_data[load_port];
      strb <= in_strb[load_port];
    end
  end

  // Partition inputs
  assign req_valid = valid & pass;
  assign req_addr = addr & {26{pass}};
  assign req_data = data & {256{pass}};
  assign req_strb = strb & {32{pass}};
  assign flush = flush_in & pass;
  assign cfg_code_base = cfg_code_base_in & {26{pass}};
  assign cfg_fold_window = cfg_fold_window_in & {8{pass}};
  assign rd_idle = rd_idle_q & pass;

endmodule

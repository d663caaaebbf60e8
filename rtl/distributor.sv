// Distributor. Each NoC port has one register that holds its next write with the channel decoded one-hot,
// so the grant to a transport register needs no decode. Both ports move in one cycle when they target
// different channels. On a same-channel conflict the port that lost the previous conflict goes first, which
// also orders two same-cycle writes to one granule. Writes to channels 4 to 7 are refused unless the power
// sequencer is running them.

module distributor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 refuse_upper,

  input  logic [1:0]           in_valid,
  output logic [1:0]           in_ready,
  input  logic [1:0][33:5]     in_addr,
  input  logic [1:0][255:0]    in_data,
  input  logic [1:0][31:0]     in_strb,
  input  logic [1:0][3:0]      in_slot,

  output logic [1:0]           refused,
  output logic [1:0][3:0]      refused_slot,

  input  logic [7:0]           transport_free,
  output logic [7:0]           load,
  output logic [7:0]           load_port,
  output logic [1:0][25:0]     out_granule,
  output logic [1:0][255:0]    out_data,
  output logic [1:0][31:0]     out_strb,
  output logic [1:0][3:0]      out_slot,

  output logic [7:0]           pending,
  output logic                 holds_upper
);

  logic [1:0][7:0] target;
  logic [1:0][7:0] grant;
  logic [7:0]      conflict;
  logic            priority_port;
  logic [1:0]      moving;
  logic [1:0]      taken;

  // Arbitration
  assign conflict = target[0] & target[1];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      grant[port] = target[port] & transport_free & (~conflict | {8{priority_port == 1'(port)}});
    end
  end

  assign load = grant[0] | grant[1];
  assign load_port = grant[1];
  assign pending = target[0] | target[1];
  assign holds_upper = |pending[7:4];

  // Port side
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      in_ready[port] = ~|target[port] | |grant[port];
      moving[port] = in_valid[port] & in_ready[port];
      refused[port] = moving[port] & in_addr[port][33] & refuse_upper;
      taken[port] = moving[port] & ~refused[port];
    end
  end

  assign refused_slot = in_slot;

  // Distributor registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      priority_port <= 1'b0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (in_ready[port]) begin
          target[port] <= taken[port] ? (8'd1 << {in_addr[port][33], in_addr[port][10:9]}) : 8'd0;
        end
      end
      if (|(conflict & transport_free)) begin
        priority_port <= ~priority_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (taken[port]) begin
        out_granule[port] <= {in_addr[port][32:11], in_addr[port][8:5]};
        out_data[port] <= in_data[port];
        out_strb[port] <= in_strb[port];
        out_slot[port] <= in_slot[port];
      end
    end
  end

endmodule

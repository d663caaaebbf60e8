// Branch clock gate and synchronous reset of one partition

module branch_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_reset,
  input  logic busy,
  input  logic pending,
  input  logic accepted,
  input  logic flush,
  input  logic parked,
  input  logic test_mode,
  input  logic scan_en,
  output logic channel_rst_n,
  output logic channel_clk
);

  logic       reset_tail_n;
  logic [1:0] hold_count;
  logic       busy_q;
  logic       wanted;
  logic       enable;

  // Partition reset
  always_ff @(posedge clk) begin
    channel_rst_n <= rst_n & ~hold_reset;
    reset_tail_n <= channel_rst_n;
  end

  // The partition's idle is registered and falls only after a request has entered, so the clock is kept on
  // for three cycles after every acceptance to avoid stopping a request in the partition's first stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (accepted) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // The gate's clock pin is clocked ahead of the top's flops by the partition's own tree latency, so its enable
  // comes from top registers alone. The partition's busy is registered here, which the three cycles of
  // hold_count cover: idle falls at the latest two cycles after an acceptance and is seen one cycle later.
  // An acceptance needs a valid request, which pending already holds, so it is not in the enable either.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= busy;
    end
  end

  // The extra cycle after reset lets the partition see its reset released.
  assign wanted = ~channel_rst_n | ~reset_tail_n | busy_q | pending | (hold_count != 2'd0) | flush;
  assign enable = wanted & (~parked | test_mode);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

endmodule

// Register port. The reg_clk side takes a four-phase request, hands it to the core as a level through a
// synchronizer and waits for the core's acknowledge to come back the same way. Address, data and result
// words are held stable by the handshake, so they cross as plain registers qualified by the synchronized
// level. While the core is in reset, the reg_clk side answers by itself with an error. The core refuses a
// request that is already high when it leaves reset, so an access answered with an error never takes effect
// after the reset.

module reg_port (
  input  logic             reg_clk,
  input  logic             reg_reset_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_async,

  output logic [25:0]      cfg_code_base,
  output logic [7:0]       cfg_fold_window,
  output logic             park_request,
  output logic [1:0]       irq_enable,
  input  logic [2:0]       power_status,
  input  logic             pwr_good_sync,
  input  logic             iso_en,

  output logic [7:0]       corr_clear,
  output logic [7:0]       uncorr_clear,
  output logic             parked_clear,
  output logic [1:0]       irq_clear,
  input  logic [7:0][31:0] corr_count,
  input  logic [7:0][31:0] uncorr_count,
  input  logic [31:0]      parked_errors,
  input  logic [1:0]       irq_status
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_DONE
  } access_state_t;

  port_state_t   port_state;
  logic          request_q;
  logic          to_core;
  logic          launch;
  logic          hold_write;
  logic [7:0]    hold_addr;
  logic [31:0]   hold_wdata;
  logic          core_alive;
  logic          core_ready;
  logic          ack_sync;
  logic [1:0]    wait_edges;

  access_state_t access_state;
  logic          request_sync;
  logic          request_fresh;
  logic          refuse;
  logic          core_ack;
  logic          access_write;
  logic [7:0]    access_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]   access_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic          execute;
  logic          write_strobe;
  logic [31:0]   read_data;
  logic          read_error;
  logic [31:0]   core_rdata;
  logic          core_error;

  // Core reset as seen from reg_clk
  // The raw pin covers a reset while clk is stopped, and the core's own synchronized reset covers the cycles
  // until the core logic is released. The AND is glitch-free because the second input only falls after the
  // first and only rises while the first is high.
  assign core_alive = rst_n_async & rst_n;

  // Neither synchronizer back into reg_clk is reset, so that they keep following the core through a reset of
  // reg_clk alone, and an access right after it neither errors nor takes a stale acknowledge.
  sync_2ff u_core_alive_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (core_alive),
    .data_out (core_ready)
  );

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  // reg_clk side
  assign launch = (port_state == PORT_IDLE) & request_q & core_ready & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
      port_state <= PORT_IDLE;
      wait_edges <= 2'b00;
      to_core <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      request_q <= reg_req;
      wait_edges <= {wait_edges[0], port_state == PORT_WAIT};
      case (port_state)
        PORT_IDLE: begin
          if (request_q && !core_ready) begin
            reg_rdata <= '0;
            reg_error <= 1'b1;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end else if (launch) begin
            to_core <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        // core_ready shows the core two edges late. In the first two cycles after the launch, a reset that it
        // shows may have ended before the core saw the request, so the core may still carry the access out and
        // we wait for its answer. From the third cycle on, the reset it shows ends after the request has
        // reached the core, so the core refuses it if it is still high then, and anything the core did
        // before that reset is undone. We then answer with an error.
        PORT_WAIT: begin
          if (wait_edges[1] && !core_ready) begin
            reg_rdata <= '0;
            reg_error <= 1'b1;
            reg_ack <= 1'b1;
            to_core <= 1'b0;
            port_state <= PORT_ACK;
          end else if (ack_sync) begin
            reg_rdata <= core_rdata;
            reg_error <= core_error;
            reg_ack <= 1'b1;
            to_core <= 1'b0;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!request_q) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (launch) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Core side
  // The request synchronizer is not reset, so that a request that stayed high through a core reset is seen
  // in the first cycle after it.
  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (to_core),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      core_ack <= 1'b0;
      request_fresh <= 1'b1;
    end else begin
      if (!request_sync) begin
        request_fresh <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            access_state <= ACCESS_EXEC;
          end
        end
        ACCESS_EXEC: begin
          core_ack <= 1'b1;
          access_state <= ACCESS_DONE;
        end
        ACCESS_DONE: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request words, stable since before the request level rose
  // A request high since before the core left reset is refused, because the reg_clk side may have answered
  // it with an error already.
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_sync) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
      refuse <= request_fresh;
    end
  end

  assign execute = access_state == ACCESS_EXEC;
  assign write_strobe = execute & access_write & ~refuse;

  // Read decode
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (access_addr)
      8'h00: read_data = {6'd0, cfg_code_base};
      8'h01: read_data = {24'd0, cfg_fold_window};
      8'h02: read_data = {31'd0, park_request};
      8'h03: read_data = {27'd0, iso_en, pwr_good_sync, power_status};
      8'h04: read_data = {30'd0, irq_status};
      8'h05: read_data = {30'd0, irq_enable};
      8'h06: read_data = parked_errors;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: read_data = corr_count[access_addr[2:0]];
      8'h18, 8'h19, 8'h1a, 8'h1b, 8'h1c, 8'h1d, 8'h1e, 8'h1f: read_data = uncorr_count[access_addr[2:0]];
      default: read_error = 1'b1;
    endcase
  end

  // Result words, held until the next access
  always_ff @(posedge clk) begin
    if (execute) begin
      core_rdata <= (access_write || refuse) ? 32'd0 : read_data;
      core_error <= read_error || refuse;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_code_base <= 26'h3800000;
      cfg_fold_window <= 8'd8;
      park_request <= 1'b0;
      irq_enable <= 2'b00;
    end else if (write_strobe) begin
      case (access_addr)
        8'h00: cfg_code_base <= access_wdata[25:0];
        8'h01: cfg_fold_window <= access_wdata[7:0];
        8'h02: park_request <= access_wdata[0];
        8'h05: irq_enable <= access_wdata[1:0];
        default: ;
      endcase
    end
  end

  // Clears
  assign corr_clear = (write_strobe && access_addr[7:3] == 5'b00010) ? 8'(1 << access_addr[2:0]) : 8'd0;
  assign uncorr_clear = (write_strobe && access_addr[7:3] == 5'b00011) ? 8'(1 << access_addr[2:0]) : 8'd0;
  assign parked_clear = write_strobe && access_addr == 8'h06;
  assign irq_clear = (write_strobe && access_addr == 8'h04) ? access_wdata[1:0] : 2'b00;

endmodule

// Error and refusal counters, interrupt status and the irq output

module error_counters (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      err_corrected,
  input  logic [7:0]      err_uncorrectable,
  input  logic [1:0]      refused,

  input  logic [7:0]      corr_clear,
  input  logic [7:0]      uncorr_clear,
  input  logic            parked_clear,
  input  logic [1:0]      irq_clear,
  input  logic [1:0]      irq_enable,

  output logic [7:0][31:0] corr_count,
  output logic [7:0][31:0] uncorr_count,
  output logic [31:0]     parked_errors,
  output logic [1:0]      irq_status,
  output logic            irq
);

  logic [7:0]  corr_event;
  logic [7:0]  uncorr_event;
  logic [1:0]  refused_event;
  logic [1:0]  refused_sum;
  logic [32:0] parked_next;

  // Events are registered first because the partitions' status pins are far from the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_event <= '0;
      uncorr_event <= '0;
      refused_event <= '0;
    end else begin
      corr_event <= err_corrected;
      uncorr_event <= err_uncorrectable;
      refused_event <= refused;
    end
  end

  // Per-channel counters, saturating; a clear in the same cycle as an event leaves a count of one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_count <= '0;
      uncorr_count <= '0;
    end else begin
      for (int channel = 0; channel < 8; channel++) begin
        if (corr_clear[channel]) begin
          corr_count[channel] <= {31'd0, corr_event[channel]};
        end else if (corr_event[channel] && !(&corr_count[channel])) begin
          corr_count[channel] <= corr_count[channel] + 32'd1;
        end
        if (uncorr_clear[channel]) begin
          uncorr_count[channel] <= {31'd0, uncorr_event[channel]};
        end else if (uncorr_event[channel] && !(&uncorr_count[channel])) begin
          uncorr_count[channel] <= uncorr_count[channel] + 32'd1;
        end
      end
    end
  end

  // Refused writes, up to one per port and cycle
  assign refused_sum = {1'b0, refused_event[0]} + {1'b0, refused_event[1]};
  assign parked_next = {1'b0, parked_errors} + {31'd0, refused_sum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_errors <= '0;
    end else if (parked_clear) begin
      parked_errors <= {30'd0, refused_sum};
    end else if (parked_next[32]) begin
      parked_errors <= '1;
    end else begin
      parked_errors <= parked_next[31:0];
    end
  end

  // Interrupt; a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status[0] <= (irq_status[0] & ~irq_clear[0]) | (|uncorr_event);
      irq_status[1] <= (irq_status[1] & ~irq_clear[1]) | (|corr_event);
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule

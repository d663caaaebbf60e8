// Park and wake sequencer of channels 4 to 7. To park, we refuse new writes to the upper half, wait until
// none is left in the top's registers, flush the partitions, then close the clamps, reset the partitions,
// stop their clocks and tell the PMIC that it may switch VDD_SW off. Waking runs the same steps backwards
// after a fixed wait and the supply-good signal. A core reset starts the wake sequence from its beginning.

module power_sequencer
  import ecc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_n_async,
  input  logic       pwr_sw_good,
  input  logic       test_mode,

  input  logic       park_request,
  input  logic       upper_busy,
  input  logic [3:0] flush_done,

  output logic       refuse_upper,
  output logic       flush_upper,
  output logic       hold_reset_upper,
  output logic [3:0] iso_en,
  output logic [3:0] parked,
  output logic       pwr_sw_idle,
  output logic       pwr_good_sync,
  output logic [2:0] status
);

  typedef enum logic [3:0] {
    RUNNING,
    DRAINING,
    FLUSHING,
    ISOLATING,
    RESETTING,
    STOPPING,
    PARKED,
    WAKE_WAIT,
    WAKE_POWER,
    WAKE_RESET,
    WAKE_RELEASE,
    WAKE_OPEN
  } state_t;

  localparam int COUNT_BITS = $clog2(WAKE_WAIT_CYCLES);
  localparam int RELEASE_CYCLES = 4;

  state_t                state;
  state_t                state_next;
  logic [COUNT_BITS-1:0] count;
  logic                  count_clear;
  logic                  reset_count_done;
  logic                  wait_count_done;
  logic                  release_count_done;
  logic                  idle_request;
  logic                  iso_en_next;
  logic                  parked_next;
  logic                  iso_set;

  // Supply good
  // The synchronizer has no reset because the sequencer must see the supply during a core reset.
  sync_2ff u_pwr_good_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (pwr_sw_good),
    .data_out (pwr_good_sync)
  );

  // Step timing
  assign reset_count_done = count == COUNT_BITS'(WAKE_RESET_CYCLES - 1);
  assign wait_count_done = count == COUNT_BITS'(WAKE_WAIT_CYCLES - 1);
  assign release_count_done = count == COUNT_BITS'(RELEASE_CYCLES - 1);

  // Sequence
  always_comb begin
    state_next = state;
    count_clear = 1'b1;
    case (state)
      RUNNING: begin
        if (park_request) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (!park_request) begin
          state_next = RUNNING;
        end else if (!upper_busy) begin
          state_next = FLUSHING;
        end
      end
      FLUSHING: begin
        if (!park_request) begin
          state_next = RUNNING;
        end else if (&flush_done) begin
          state_next = ISOLATING;
        end
      end
      ISOLATING: begin
        state_next = RESETTING;
      end
      // The partitions get the same sixteen clocked reset cycles as on wake before their clocks stop.
      RESETTING: begin
        count_clear = reset_count_done;
        if (reset_count_done) begin
          state_next = STOPPING;
        end
      end
      STOPPING: begin
        state_next = PARKED;
      end
      PARKED: begin
        if (!park_request) begin
          state_next = WAKE_WAIT;
        end
      end
      WAKE_WAIT: begin
        count_clear = wait_count_done;
        if (wait_count_done) begin
          state_next = WAKE_POWER;
        end
      end
      WAKE_POWER: begin
        if (pwr_good_sync) begin
          state_next = WAKE_RESET;
        end
      end
      WAKE_RESET: begin
        count_clear = reset_count_done;
        if (reset_count_done) begin
          state_next = WAKE_RELEASE;
        end
      end
      WAKE_RELEASE: begin
        count_clear = release_count_done;
        if (release_count_done) begin
          state_next = WAKE_OPEN;
        end
      end
      // A park request set during the wake goes straight on to draining, so that writes to the upper half
      // stay refused from its acknowledge on.
      WAKE_OPEN: begin
        if (park_request) begin
          state_next = DRAINING;
        end else begin
          state_next = RUNNING;
        end
      end
      default: begin
        state_next = WAKE_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKE_WAIT;
      count <= '0;
      refuse_upper <= 1'b1;
      flush_upper <= 1'b0;
      hold_reset_upper <= 1'b1;
      idle_request <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_clear ? '0 : count + 1'b1;
      refuse_upper <= state_next != RUNNING;
      flush_upper <= state_next == FLUSHING;
      hold_reset_upper <= state_next inside {RESETTING, STOPPING, PARKED, WAKE_WAIT, WAKE_POWER, WAKE_RESET};
      // Decoded from the state, not from state_next, to keep the partitions' flush_done out of its cone
      // (a setup path at the top)
      idle_request <= (state == STOPPING) || (state == PARKED && park_request);
    end
  end

  // Isolation state, one copy per partition to keep the clamp enables' fanout low
  // These flops are kept out of the scan chains. With VDD_SW down (raw pin low) the raw reset sets them at
  // once, so the clamps are closed from power-up before any clock runs. With VDD_SW up they are set on a
  // clock edge by the synchronized reset, so the clamps never close in the middle of a channel handshake.
  // The set can be released at any time, which is safe because the synchronous reset then still holds
  // the same value at their inputs.
  assign iso_set = ~rst_n_async & ~pwr_sw_good;
  assign iso_en_next = state_next inside {ISOLATING, RESETTING, STOPPING, PARKED, WAKE_WAIT, WAKE_POWER, WAKE_RESET, WAKE_RELEASE};
  assign parked_next = state_next inside {STOPPING, PARKED, WAKE_WAIT, WAKE_POWER};

  always_ff @(posedge clk or posedge iso_set) begin
    if (iso_set) begin
      iso_en <= '1;
      parked <= '1;
    end else if (!rst_n) begin
      iso_en <= '1;
      parked <= '1;
    end else begin
      iso_en <= {4{iso_en_next}};
      parked <= {4{parked_next}};
    end
  end

  // PMIC request, never raised in test mode so that shift cannot switch the supply off
  assign pwr_sw_idle = idle_request & ~test_mode;

  // Reported state
  always_comb begin
    case (state)
      RUNNING: status = 3'd0;
      DRAINING: status = 3'd1;
      FLUSHING, ISOLATING, RESETTING, STOPPING: status = 3'd2;
      PARKED: status = 3'd3;
      default: status = 3'd4;
    endcase
  end

endmodule

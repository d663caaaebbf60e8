// Response slots of one NoC port. Every accepted write takes a slot at the port, which holds its id until the
// response is picked, so the port never has more writes open than there are slots and no response is lost.
// A slot is marked done when its partition accepts the write, or with an error when the distributor refuses
// it. Done slots are picked round robin into a two-entry output queue, so responses leave in any order.

module response_path #(
  parameter int SOURCES = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    accept,
  input  logic [7:0]              accept_id,
  output logic [3:0]              free_slot,
  output logic                    slot_free_next,

  input  logic [SOURCES-1:0]      done_valid,
  input  logic [SOURCES-1:0][3:0] done_slot,
  input  logic [SOURCES-1:0]      done_error,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [7:0]              rsp_id,
  output logic                    rsp_error
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0]      free_mask;
  logic                  free_slot_valid;
  logic [SLOTS-1:0]      done_mask;
  logic [SLOTS-1:0]      error_mask;
  logic [SLOTS-1:0][7:0] slot_id;
  logic [SLOTS-1:0]      search_mask;

  logic [SLOTS-1:0]      allocate_mask;
  logic [SLOTS-1:0]      done_set;
  logic [SLOTS-1:0]      error_set;
  logic [SLOTS-1:0]      upper_done;
  logic [SLOTS-1:0]      candidates;
  logic [SLOTS-1:0]      pick;
  logic [SLOTS-1:0]      release_mask;
  logic [SLOTS-1:0]      free_if_accept;
  logic [SLOTS-1:0]      free_if_idle;
  logic [3:0]            lowest_if_accept;
  logic [3:0]            lowest_if_idle;
  logic                  push;
  logic                  pop;
  logic [7:0]            pick_id;
  logic                  pick_error;
  logic                  tail_valid;
  logic [7:0]            tail_id;
  logic                  tail_error;

  // Allocation
  // The port's accept only selects between two precomputed results, which keeps the NoC input paths short.
  always_comb begin
    allocate_mask = '0;
    allocate_mask[free_slot] = 1'b1;
  end

  assign free_if_accept = (free_mask & ~allocate_mask) | release_mask;
  assign free_if_idle = free_mask | release_mask;
  assign slot_free_next = accept ? |free_if_accept : |free_if_idle;

  always_comb begin
    lowest_if_accept = '0;
    lowest_if_idle = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_if_accept[slot]) begin
        lowest_if_accept = 4'(slot);
      end
      if (free_if_idle[slot]) begin
        lowest_if_idle = 4'(slot);
      end
    end
  end

  // Completions from the partitions and the distributor
  always_comb begin
    done_set = '0;
    error_set = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (done_valid[source]) begin
        done_set[done_slot[source]] = 1'b1;
        error_set[done_slot[source]] = done_error[source];
      end
    end
  end

  // Round-robin pick, starting above the last slot picked
  assign upper_done = done_mask & search_mask;
  assign candidates = (|upper_done) ? upper_done : done_mask;
  assign pick = candidates & (~candidates + 1'b1);
  assign push = |done_mask & ~tail_valid;
  assign release_mask = push ? pick : '0;

  always_comb begin
    pick_id = '0;
    pick_error = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[slot]) begin
        pick_id = slot_id[slot];
        pick_error = error_mask[slot];
      end
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      free_slot <= '0;
      free_slot_valid <= 1'b0;
      done_mask <= '0;
      error_mask <= '0;
      search_mask <= '1;
    end else begin
      free_mask <= accept ? free_if_accept : free_if_idle;
      free_slot <= accept ? lowest_if_accept : lowest_if_idle;
      free_slot_valid <= slot_free_next;
      done_mask <= (done_mask & ~release_mask) | done_set;
      error_mask <= (error_mask & ~release_mask) | error_set;
      if (push) begin
        search_mask <= ~(pick | (pick - 1'b1));
      end
    end
  end

  // The id is written into the free slot every cycle, which is harmless until a write takes it.
  always_ff @(posedge clk) begin
    if (free_slot_valid) begin
      slot_id[free_slot] <= accept_id;
    end
  end

  // Output queue, so that a pick never waits on rsp_ready
  assign pop = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop || !rsp_valid) begin
        rsp_valid <= tail_valid | push;
        tail_valid <= 1'b0;
      end else begin
        tail_valid <= tail_valid | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !rsp_valid) begin
      if (tail_valid) begin
        rsp_id <= tail_id;
        rsp_error <= tail_error;
      end else begin
        rsp_id <= pick_id;
        rsp_error <= pick_error;
      end
    end
    if (rsp_valid && !pop && !tail_valid) begin
      tail_id <= pick_id;
      tail_error <= pick_error;
    end
  end

endmodule

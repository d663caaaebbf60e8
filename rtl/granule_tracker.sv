// The tracker is stage P1. Each cycle we match the ingress head against every pending entry and the in-flight
// write table, then merge into the hit entry, allocate an entry with its code line and reads, pass a full
// granule to the encoder, or stall the head. The merge-buffer write goes out a cycle later from the P1
// register, so a hit on an entry whose response has already reached the response registers, R0 or R1 stalls
// instead of merging.
module granule_tracker
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Ingress head
  input  logic                            head_valid,
  input  logic [GRANULE_ADDR_BITS-1:0]    head_addr,
  input  logic [DATA_BITS-1:0]            head_data,
  input  logic [STRB_BITS-1:0]            head_strb,
  output logic                            head_take,

  // In-flight write table
  input  logic                            inflight_hit_unqueued,
  input  logic [INFLIGHT_BITS-1:0]        inflight_free_full,

  // Code line lookup
  input  logic                            line_hit,
  input  logic [LINE_BITS-1:0]            line_hit_index,
  input  logic                            line_slot_valid,
  input  logic                            line_fill_waiting,
  input  logic                            line_free_available,
  input  logic [LINE_BITS-1:0]            line_free_index,
  output logic                            line_take,
  output logic                            line_allocate,
  output logic                            line_fill_request,
  output logic [LINE_BITS-1:0]            line_index,

  // Resources owned by the order tracker
  input  logic                            queue_room_full,
  input  logic                            encoder_free_next,
  input  logic                            straight_pending,
  input  logic                            read_queue_room,
  input  logic                            fill_read_room,

  // Reads of a new entry
  output logic                            read_push_fill,
  output logic                            read_push_data,
  output logic [TAG_BITS-1:0]             read_fill_tag,
  output logic [TAG_BITS-1:0]             read_data_tag,

  // Responses close to release
  input  logic [3:0]                      closing_valid,
  input  logic [3:0][ENTRY_BITS-1:0]      closing_entry,
  input  logic                            release_valid,
  input  logic [ENTRY_BITS-1:0]           release_entry,

  // Full granule towards the encoder
  output logic                            full_commit,
  output logic                            full_straight_commit,
  output logic                            full_valid,
  output logic [DATA_BITS-1:0]            p1_data,
  output logic [GRANULE_ADDR_BITS-1:0]    p1_addr,
  output write_route_t                    p1_route,

  // Merge buffer writes
  output logic                            merge_write_en,
  output logic [ENTRY_BITS-1:0]           merge_write_row,
  output logic [DATA_BITS-1:0]            merge_write_mask,
  output logic [63:0]                     state_write_data,
  output logic [63:0]                     state_write_mask,

  // Entry lookups
  input  logic [ENTRY_BITS-1:0]           read_entry,
  output logic [GRANULE_ADDR_BITS-1:0]    read_entry_addr,
  input  logic [ENTRY_BITS-1:0]           response_entry,
  output logic [LINE_BITS-1:0]            response_line,
  output logic [3:0]                      response_slot,

  output logic                            empty
);

  localparam int TAG_SPACE = 1 << ENTRY_BITS;

  logic [TRACKER_ENTRIES-1:0]    entry_valid;
  logic [GRANULE_ADDR_BITS-1:0]  entry_addr [TRACKER_ENTRIES];
  logic [LINE_BITS-1:0]          entry_line [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0]    entry_clk;

  logic [TRACKER_ENTRIES-1:0]    entry_hit;
  logic                          any_hit;
  logic [ENTRY_BITS-1:0]         hit_index;
  logic [TAG_SPACE-1:0]          closing;
  logic                          hit_closing;

  logic [TRACKER_ENTRIES-1:0]    free_onehot;
  logic                          free_available;
  logic [ENTRY_BITS-1:0]         free_index;

  logic                          full_granule;
  logic                          alloc_case;
  logic                          full_case;
  logic                          line_new_ok;
  logic                          need_fill;
  logic                          full_straight;
  logic                          stall;
  logic                          go;

  logic                          merge_pending;
  logic                          p1_alloc;
  logic [ENTRY_BITS-1:0]         p1_row;
  logic [STRB_BITS-1:0]          p1_strb;

  // Address match and hit select
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      entry_hit[e] = entry_valid[e] && (entry_addr[e] == head_addr);
    end
  end

  assign any_hit = |entry_hit;

  always_comb begin
    hit_index = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (entry_hit[e]) begin
        hit_index = hit_index | ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    closing = '0;
    for (int k = 0; k < 4; k++) begin
      if (closing_valid[k]) begin
        closing[closing_entry[k]] = 1'b1;
      end
    end
  end

  assign hit_closing = |(entry_hit & closing[TRACKER_ENTRIES-1:0]);

  // Free entry, lowest index first
  assign free_onehot = ~entry_valid & (entry_valid + TRACKER_ENTRIES'(1));
  assign free_available = |free_onehot;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (free_onehot[e]) begin
        free_index = free_index | ENTRY_BITS'(e);
      end
    end
  end

  // Action and stall rules
  assign full_granule = &head_strb;
  assign alloc_case = !any_hit && !full_granule;
  assign full_case = !any_hit && full_granule;
  assign line_new_ok = line_free_available && !straight_pending;
  assign need_fill = alloc_case && (!line_hit || (!line_slot_valid && !line_fill_waiting));
  assign full_straight = full_case && !line_hit && !line_new_ok;

  assign stall = inflight_hit_unqueued
              || (any_hit && hit_closing)
              || (alloc_case && (!free_available || !(line_hit || line_new_ok) || !read_queue_room))
              || (need_fill && !fill_read_room)
              || (full_case && (!queue_room_full || !encoder_free_next));

  assign go = head_valid && !stall;
  assign head_take = go;

  // Code line claim
  assign line_index = line_hit ? line_hit_index : line_free_index;
  assign line_take = go && !any_hit && line_hit;
  assign line_allocate = go && !any_hit && !line_hit && line_new_ok;
  assign line_fill_request = go && need_fill;

  // Reads of a new entry
  assign read_push_fill = go && need_fill;
  assign read_push_data = go && alloc_case;
  assign read_fill_tag = fill_tag(line_index, head_addr[3]);
  assign read_data_tag = {1'b0, free_index};

  assign full_commit = go && full_case;
  assign full_straight_commit = go && full_straight;

  // Entry table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (go && alloc_case && free_onehot[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (release_valid && (release_entry == ENTRY_BITS'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // The free candidate takes the head address every cycle, so the late go decision only sets its valid bit.
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((head_valid && free_onehot[e]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [GRANULE_ADDR_BITS-1:0] address;
    logic [LINE_BITS-1:0]         line;

    always_ff @(posedge entry_clk[e]) begin
      address <= head_addr;
      line <= line_index;
    end

    assign entry_addr[e] = address;
    assign entry_line[e] = line;
  end

  // P1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
      full_valid <= 1'b0;
    end else begin
      merge_pending <= go && !full_case;
      full_valid <= full_commit;
    end
  end

  always_ff @(posedge clk) begin
    p1_data <= head_data;
    p1_strb <= head_strb;
    p1_addr <= head_addr;
    p1_alloc <= alloc_case;
    p1_row <= any_hit ? hit_index : free_index;
    p1_route.inflight <= inflight_free_full;
    p1_route.line <= line_index;
    p1_route.has_line <= !full_straight;
    p1_route.straight <= full_straight;
  end

  // Merge buffer writes, one cycle after P1
  assign merge_write_en = merge_pending;
  assign merge_write_row = p1_row;

  always_comb begin
    for (int b = 0; b < STRB_BITS; b++) begin
      merge_write_mask[8*b +: 8] = {8{p1_strb[b]}};
    end
  end

  // A new entry writes its whole mask and its address, and a merge ORs ones into the mask
  assign state_write_data = {2'b00, p1_route.line, p1_addr, p1_alloc ? p1_strb : {STRB_BITS{1'b1}}};
  assign state_write_mask = {{32{p1_alloc}}, p1_alloc ? {STRB_BITS{1'b1}} : p1_strb};

  // Lookups
  assign read_entry_addr = entry_addr[read_entry];
  assign response_line = entry_line[response_entry];
  assign response_slot = entry_addr[response_entry][3:0];

  assign empty = !(|entry_valid) && !merge_pending && !full_valid;

  // Checks
  // At the top the partition's reset comes from registers that start in any state, so the checks wait until
  // the partition has been in reset once. The flag is set in an initial block, which synthesis leaves out.
  bit reset_seen;
  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  hit_unique : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(entry_hit));
  release_of_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    release_valid |-> entry_valid[release_entry]);

endmodule

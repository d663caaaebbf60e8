// The order tracker keeps the writes to a granule, and the reads of it, in acceptance order. Its in-flight
// table holds the address of each data write from the moment it leaves the tracker until the channel accepts
// it, and the write queue hands encoded granules to the egress in encoder order, after any pending code-half
// write. Data reads wait in one queue in the order P1 pushed them, and the head read is held while an earlier
// write to its address is still ours. A code-half read skips the queue through a register of its own and goes
// out as soon as no data read is waiting in the candidate, so it still leaves ahead of the data read that needs it.
module order_tracker
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [GRANULE_ADDR_BITS-1:0]    code_base,
  input  logic                            rd_idle,

  // P1 lookup and full writes
  input  logic [GRANULE_ADDR_BITS-1:0]    lookup_addr,
  input  logic                            lookup_valid,
  output logic                            inflight_hit_unqueued,
  output logic [INFLIGHT_BITS-1:0]        inflight_free_full,
  input  logic                            full_commit,
  input  logic                            full_straight_commit,
  output logic                            queue_room_full,
  output logic                            straight_pending,
  output logic                            read_queue_room,
  output logic                            fill_read_room,

  // Reads from P1
  input  logic                            read_push_fill,
  input  logic                            read_push_data,
  input  logic [TAG_BITS-1:0]             read_fill_tag,
  input  logic [TAG_BITS-1:0]             read_data_tag,

  // Merged writes from the response path
  input  logic                            merged_commit,
  output logic                            queue_room_merged,
  input  logic                            merged_insert,
  input  logic [GRANULE_ADDR_BITS-1:0]    merged_addr,
  output logic [INFLIGHT_BITS-1:0]        inflight_free_merged,

  // Encoder output
  input  logic                            encoded_valid,
  input  logic [DATA_BITS-1:0]            encoded_data,
  input  logic [CODE_BITS-1:0]            encoded_code,
  input  logic [GRANULE_ADDR_BITS-1:0]    encoded_addr,
  input  write_route_t                    encoded_route,

  // Code-half write-back from the coalescer
  input  logic                            code_write_valid,
  input  logic [GRANULE_ADDR_BITS-1:0]    code_write_addr,
  input  logic [DATA_BITS-1:0]            code_write_data,
  input  logic [STRB_BITS-1:0]            code_write_strb,
  output logic                            code_write_take,
  input  logic                            writeback_pending,
  input  logic [GRANULE_ADDR_BITS-1:0]    writeback_addr,

  // Write offer to the egress
  output logic                            offer_valid,
  output write_kind_t                     offer_kind,
  output logic [GRANULE_ADDR_BITS-1:0]    offer_addr,
  output logic [DATA_BITS-1:0]            offer_data,
  output logic [STRB_BITS-1:0]            offer_strb,
  output logic [CODE_BITS-1:0]            offer_code,
  output write_route_t                    offer_route,
  input  logic                            write_slot_free,
  input  logic                            egress_code_valid,

  // Accepted writes
  input  logic                            acc_data_valid,
  input  logic                            acc_straight_done,
  input  logic [GRANULE_ADDR_BITS-1:0]    acc_addr,
  input  logic [CODE_BITS-1:0]            acc_code,
  input  logic [INFLIGHT_BITS-1:0]        acc_inflight,
  input  logic                            acc_straight_owed,

  // Read issue
  output logic [ENTRY_BITS-1:0]           read_entry,
  input  logic [GRANULE_ADDR_BITS-1:0]    read_entry_addr,
  output logic                            read_offer_valid,
  output logic [GRANULE_ADDR_BITS-1:0]    read_offer_addr,
  output logic [TAG_BITS-1:0]             read_offer_tag,
  input  logic                            read_slot_free,
  output logic                            reads_allowed,

  output logic                            empty
);

  localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_DEPTH);
  localparam int READ_BITS = $clog2(READ_QUEUE_DEPTH);

  // In-flight table
  logic [INFLIGHT_ENTRIES-1:0]    inflight_valid;
  logic [INFLIGHT_ENTRIES-1:0]    inflight_queued;
  logic [GRANULE_ADDR_BITS-1:0]   inflight_addr [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0]    inflight_clk;
  logic [INFLIGHT_ENTRIES-1:0]    inflight_lookup_match;
  logic [INFLIGHT_ENTRIES-1:0]    inflight_read_match;
  logic [INFLIGHT_ENTRIES-1:0]    first_free_onehot;
  logic [INFLIGHT_ENTRIES-1:0]    last_free_onehot;
  logic [INFLIGHT_ENTRIES-1:0]    free_reversed;
  logic [INFLIGHT_ENTRIES-1:0]    last_free_reversed;

  // Write queue and credits
  logic [DATA_BITS-1:0]           queue_data [WRITE_QUEUE_DEPTH];
  logic [CODE_BITS-1:0]           queue_code [WRITE_QUEUE_DEPTH];
  logic [GRANULE_ADDR_BITS-1:0]   queue_addr [WRITE_QUEUE_DEPTH];
  write_route_t                   queue_route [WRITE_QUEUE_DEPTH];
  logic [WRITE_QUEUE_DEPTH-1:0]   queue_clk;
  logic [QUEUE_BITS-1:0]          queue_write_ptr;
  logic [QUEUE_BITS-1:0]          queue_read_ptr;
  logic [WRITE_QUEUE_DEPTH-1:0]   queue_fill;
  logic [WRITE_QUEUE_DEPTH-1:0]   credit_fill;
  logic [WRITE_QUEUE_DEPTH-1:0]   credit_merged;
  logic                           queue_pop;

  // Straight code-half writes
  logic                           straight_valid;
  logic [GRANULE_ADDR_BITS-1:0]   straight_addr;
  logic [CODE_BITS-1:0]           straight_code;
  logic [2:0]                     straight_slot;
  logic [INFLIGHT_BITS:0]         straight_count;
  logic                           acc_straight;
  logic [GRANULE_ADDR_BITS-1:0]   acc_straight_addr;
  logic                           select_straight_reg;
  logic                           select_straight_acc;
  logic                           select_writeback;
  logic                           select_queue;
  logic                           write_take;
  logic [2:0]                     offer_straight_slot;
  logic [GRANULE_ADDR_BITS-1:0]   issued_code_addr;

  // Read queue and candidate
  logic [TAG_BITS-1:0]            read_queue [READ_QUEUE_DEPTH];
  logic [READ_QUEUE_DEPTH-1:0]    read_queue_clk;
  logic [READ_BITS-1:0]           read_write_ptr;
  logic [READ_QUEUE_DEPTH-1:0]    read_head_onehot;
  logic [READ_BITS:0]             read_count;
  logic [READ_BITS:0]             read_count_if_load;
  logic [READ_BITS:0]             read_count_if_hold;
  logic [TAG_BITS-1:0]            read_head_tag;
  logic                           candidate_valid;
  logic [TAG_BITS-1:0]            candidate_tag;
  logic [GRANULE_ADDR_BITS-1:0]   candidate_addr;
  logic                           candidate_clk;
  logic                           candidate_load;
  logic                           candidate_hold;
  logic                           candidate_issue;
  logic                           read_issue;
  logic                           rd_idle_seen;

  // Code-half read
  logic                           fill_read_valid;
  logic [TAG_BITS-1:0]            fill_read_tag;
  logic [GRANULE_ADDR_BITS-1:0]   fill_read_addr;
  logic                           fill_read_hold;
  logic                           fill_read_offer;
  logic                           fill_read_issue;

  // In-flight lookup
  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      inflight_lookup_match[i] = inflight_valid[i] && (inflight_addr[i] == lookup_addr);
      inflight_read_match[i] = inflight_valid[i] && (inflight_addr[i] == candidate_addr);
    end
  end

  assign inflight_hit_unqueued = |(inflight_lookup_match & ~inflight_queued);

  // Merged writes take the lowest free place and full writes the highest, so both fit in one cycle.
  assign first_free_onehot = ~inflight_valid & (inflight_valid + INFLIGHT_ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      free_reversed[i] = !inflight_valid[INFLIGHT_ENTRIES-1-i];
    end
  end

  assign last_free_reversed = free_reversed & (~free_reversed + INFLIGHT_ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      last_free_onehot[i] = last_free_reversed[INFLIGHT_ENTRIES-1-i];
    end
  end

  always_comb begin
    inflight_free_merged = '0;
    inflight_free_full = '0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (first_free_onehot[i]) begin
        inflight_free_merged = inflight_free_merged | INFLIGHT_BITS'(i);
      end
      if (last_free_onehot[i]) begin
        inflight_free_full = inflight_free_full | INFLIGHT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= '0;
      inflight_queued <= '0;
    end else begin
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
        if ((full_commit && last_free_onehot[i]) || (merged_insert && first_free_onehot[i])) begin
          inflight_valid[i] <= 1'b1;
          inflight_queued[i] <= 1'b0;
        end else begin
          if (acc_data_valid && (acc_inflight == INFLIGHT_BITS'(i))) begin
            inflight_valid[i] <= 1'b0;
          end
          if (encoded_valid && (encoded_route.inflight == INFLIGHT_BITS'(i))) begin
            inflight_queued[i] <= 1'b1;
          end
        end
      end
    end
  end

  // As in the tracker, the full-write place loads the P1 address every cycle and only its valid bit waits
  // for the late commit.
  for (genvar i = 0; i < INFLIGHT_ENTRIES; i++) begin : g_inflight
    clock_gate u_inflight_gate (
      .clk         (clk),
      .enable      ((lookup_valid && last_free_onehot[i]) || (merged_insert && first_free_onehot[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (inflight_clk[i])
    );

    logic [GRANULE_ADDR_BITS-1:0] address;

    always_ff @(posedge inflight_clk[i]) begin
      address <= (merged_insert && first_free_onehot[i]) ? merged_addr : lookup_addr;
    end

    assign inflight_addr[i] = address;
  end

  // Write queue
  for (genvar i = 0; i < WRITE_QUEUE_DEPTH; i++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((encoded_valid && (queue_write_ptr == QUEUE_BITS'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [DATA_BITS-1:0]         data;
    logic [CODE_BITS-1:0]         code;
    logic [GRANULE_ADDR_BITS-1:0] addr;
    write_route_t                 route;

    always_ff @(posedge queue_clk[i]) begin
      data <= encoded_data;
      code <= encoded_code;
      addr <= encoded_addr;
      route <= encoded_route;
    end

    assign queue_data[i] = data;
    assign queue_code[i] = code;
    assign queue_addr[i] = addr;
    assign queue_route[i] = route;
  end

  // Queue and credit counts are thermometer codes, with bit i set while the count exceeds i. The late wr_ready
  // and P1 decision then only pick a shift, and each room check is one bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_fill <= '0;
      credit_fill <= '0;
    end else begin
      if (encoded_valid) begin
        queue_write_ptr <= (queue_write_ptr == QUEUE_BITS'(WRITE_QUEUE_DEPTH - 1)) ? '0 : queue_write_ptr + QUEUE_BITS'(1);
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == QUEUE_BITS'(WRITE_QUEUE_DEPTH - 1)) ? '0 : queue_read_ptr + QUEUE_BITS'(1);
      end
      if (encoded_valid && !queue_pop) begin
        queue_fill <= {queue_fill[WRITE_QUEUE_DEPTH-2:0], 1'b1};
      end else if (queue_pop && !encoded_valid) begin
        queue_fill <= {1'b0, queue_fill[WRITE_QUEUE_DEPTH-1:1]};
      end
      case ({full_commit, queue_pop})
        2'b00: credit_fill <= credit_merged;
        2'b01: credit_fill <= {1'b0, credit_merged[WRITE_QUEUE_DEPTH-1:1]};
        2'b10: credit_fill <= {credit_merged[WRITE_QUEUE_DEPTH-2:0], 1'b1};
        default: credit_fill <= credit_merged;
      endcase
    end
  end

  assign credit_merged = merged_commit ? {credit_fill[WRITE_QUEUE_DEPTH-2:0], 1'b1} : credit_fill;

  // A data response takes its queue place six cycles before its granule arrives, and the RMW path cannot
  // stall, so we take a credit at commit and return it only when the granule leaves the queue.
  assign queue_room_merged = !credit_fill[WRITE_QUEUE_DEPTH-1];
  assign queue_room_full = !credit_fill[WRITE_QUEUE_DEPTH-2];

  // Straight code-half writes
  assign acc_straight = acc_data_valid && acc_straight_owed;
  assign acc_straight_addr = code_half_address(code_base, acc_addr[GRANULE_ADDR_BITS-1:4], acc_addr[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      straight_count <= '0;
    end else begin
      straight_count <= straight_count + (INFLIGHT_BITS+1)'(full_straight_commit)
                      - (INFLIGHT_BITS+1)'(acc_straight_done);
    end
  end

  assign straight_pending = straight_count != '0;

  // We offer the straight write of the last accepted granule first, then a write-back half, then the queue
  // head. The egress register takes its next offer at the edge that accepts the data write, so one other write
  // can go out between a data write and its straight write. One register is enough because the straight write
  // enters the egress register at the edge that accepts that other write.
  assign select_straight_reg = straight_valid;
  assign select_straight_acc = !straight_valid && acc_straight;
  assign select_writeback = !straight_valid && !acc_straight && code_write_valid;
  assign select_queue = !straight_valid && !acc_straight && !code_write_valid && queue_fill[0];

  assign offer_valid = select_straight_reg || select_straight_acc || select_writeback || select_queue;
  assign write_take = offer_valid && write_slot_free;
  assign queue_pop = write_take && select_queue;
  assign code_write_take = write_take && select_writeback;

  // A straight write owed is always the offer, so it stays until the write slot takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      straight_valid <= 1'b0;
    end else begin
      straight_valid <= (straight_valid || acc_straight) && !write_slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take && (select_straight_reg || select_straight_acc || select_writeback)) begin
      issued_code_addr <= offer_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_straight) begin
      straight_addr <= acc_straight_addr;
      straight_code <= acc_code;
      straight_slot <= acc_addr[2:0];
    end
  end

  assign offer_straight_slot = select_straight_reg ? straight_slot : acc_addr[2:0];

  always_comb begin
    offer_kind = WRITE_DATA;
    offer_addr = queue_addr[queue_read_ptr];
    offer_data = queue_data[queue_read_ptr];
    offer_strb = {STRB_BITS{1'b1}};
    offer_code = queue_code[queue_read_ptr];
    offer_route = queue_route[queue_read_ptr];
    if (select_straight_reg || select_straight_acc) begin
      offer_kind = WRITE_STRAIGHT;
      offer_addr = select_straight_reg ? straight_addr : acc_straight_addr;
      offer_code = select_straight_reg ? straight_code : acc_code;
      offer_data = {8{offer_code}};
      offer_strb = STRB_BITS'(4'hF) << (4 * offer_straight_slot);
    end else if (select_writeback) begin
      offer_kind = WRITE_WRITEBACK;
      offer_addr = code_write_addr;
      offer_data = code_write_data;
      offer_strb = code_write_strb;
    end
  end

  // Read queue
  // The place after the tail is free whenever P1 may push, so it takes the P1 tag every cycle and only the
  // pointer waits for the late go decision.
  for (genvar i = 0; i < READ_QUEUE_DEPTH; i++) begin : g_read_queue
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((lookup_valid && read_queue_room && (read_write_ptr == READ_BITS'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_queue_clk[i])
    );

    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge read_queue_clk[i]) begin
      tag <= read_data_tag;
    end

    assign read_queue[i] = tag;
  end

  // The head pointer is one-hot, so the head tag is a plain AND-OR ahead of the address lookups.
  always_comb begin
    read_head_tag = '0;
    for (int i = 0; i < READ_QUEUE_DEPTH; i++) begin
      if (read_head_onehot[i]) begin
        read_head_tag = read_head_tag | read_queue[i];
      end
    end
  end

  // A waiting code-half read keeps the candidate from loading until it has gone
  assign candidate_load = (read_count != '0) && (!candidate_valid || candidate_issue)
                       && (!fill_read_valid || fill_read_issue);

  // rd_ready and the P1 pushes arrive late, so the count is formed ahead for both cases of the load
  always_comb begin
    if (read_push_data) begin
      read_count_if_load = read_count;
      read_count_if_hold = read_count + (READ_BITS+1)'(1);
    end else begin
      read_count_if_load = read_count - (READ_BITS+1)'(1);
      read_count_if_hold = read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_ptr <= '0;
      read_head_onehot <= READ_QUEUE_DEPTH'(1);
      read_count <= '0;
      candidate_valid <= 1'b0;
    end else begin
      read_write_ptr <= read_write_ptr + READ_BITS'(read_push_data);
      if (candidate_load) begin
        read_head_onehot <= {read_head_onehot[READ_QUEUE_DEPTH-2:0], read_head_onehot[READ_QUEUE_DEPTH-1]};
      end
      read_count <= candidate_load ? read_count_if_load : read_count_if_hold;
      if (candidate_load) begin
        candidate_valid <= 1'b1;
      end else if (candidate_issue) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  assign read_queue_room = read_count != (READ_BITS+1)'(READ_QUEUE_DEPTH);

  // The candidate holds the resolved address, so the hold checks below start from registers.
  assign read_entry = read_head_tag[ENTRY_BITS-1:0];

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_tag <= read_head_tag;
    candidate_addr <= read_entry_addr;
  end

  // A data read waits until every earlier write to its granule is accepted, a code-half read waits for a
  // write-back of its half, and nothing is read before the channel has reported rd_idle after reset.
  // The address of the code-half write in the egress register is kept here as well, which keeps the
  // comparator off the wr_addr outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_idle_seen <= 1'b0;
      reads_allowed <= 1'b0;
    end else begin
      rd_idle_seen <= rd_idle;
      reads_allowed <= reads_allowed || rd_idle_seen;
    end
  end

  assign candidate_hold = |inflight_read_match;
  assign fill_read_hold = (writeback_pending && (writeback_addr == fill_read_addr))
                       || (egress_code_valid && (issued_code_addr == fill_read_addr));

  // Code-half read register. We sum its address from the P1 request, because a new coalescer line only takes
  // its tag at the end of that cycle. P1 holds a request that needs a fill while the register is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_valid <= 1'b0;
    end else if (read_push_fill) begin
      fill_read_valid <= 1'b1;
    end else if (fill_read_issue) begin
      fill_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_push_fill) begin
      fill_read_tag <= read_fill_tag;
      fill_read_addr <= code_half_address(code_base, lookup_addr[GRANULE_ADDR_BITS-1:4], lookup_addr[3]);
    end
  end

  assign fill_read_room = !fill_read_valid;

  // Read offer
  assign fill_read_offer = fill_read_valid && !candidate_valid;
  assign read_offer_valid = reads_allowed && (fill_read_offer ? !fill_read_hold : (candidate_valid && !candidate_hold));
  assign read_offer_addr = fill_read_offer ? fill_read_addr : candidate_addr;
  assign read_offer_tag = fill_read_offer ? fill_read_tag : candidate_tag;
  assign read_issue = read_offer_valid && read_slot_free;
  assign fill_read_issue = read_issue && fill_read_offer;
  assign candidate_issue = read_issue && !fill_read_offer;

  assign empty = !(|inflight_valid) && !credit_fill[0] && !queue_fill[0] && !straight_valid
              && (straight_count == '0) && (read_count == '0) && !candidate_valid && !fill_read_valid;

  // Checks
  // At the top the partition's reset comes from registers that start in any state, so the checks wait until
  // the partition has been in reset once. The flag is set in an initial block, which synthesis leaves out.
  bit reset_seen;
  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  queue_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    encoded_valid |-> !queue_fill[WRITE_QUEUE_DEPTH-1] || queue_pop);
  inflight_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (full_commit && merged_insert) |-> (first_free_onehot != last_free_onehot));
  inflight_insert_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    merged_insert |-> (first_free_onehot != '0));
  straight_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(straight_valid && acc_straight));

endmodule

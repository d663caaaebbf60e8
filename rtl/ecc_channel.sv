// Writes enter the channel partition through the ingress and the tracker. Full granules go straight to the
// encoder, while partial ones wait in the merge buffer for their read-back, which returns through R0 and R1
// into the RMW path and then the encoder. Encoded granules leave through the write queue and the egress, and
// their codes are folded into the coalescer once the channel has taken the data.
module ecc_channel
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHANNEL_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHANNEL_SCAN_CHAINS-1:0]  scan_out,

  // North
  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [GRANULE_ADDR_BITS-1:0]    req_addr,
  input  logic [DATA_BITS-1:0]            req_data,
  input  logic [STRB_BITS-1:0]            req_strb,
  input  logic                            flush,
  output logic                            flush_done,
  output logic                            idle,
  output logic                            err_corrected,
  output logic                            err_uncorrectable,
  input  logic [GRANULE_ADDR_BITS-1:0]    cfg_code_base,
  input  logic [7:0]                      cfg_fold_window,

  // South
  output logic                            wr_valid,
  input  logic                            wr_ready,
  output logic [GRANULE_ADDR_BITS-1:0]    wr_addr,
  output logic [DATA_BITS-1:0]            wr_data,
  output logic [STRB_BITS-1:0]            wr_strb,
  output logic                            rd_valid,
  input  logic                            rd_ready,
  output logic [GRANULE_ADDR_BITS-1:0]    rd_addr,
  output logic [TAG_BITS-1:0]             rd_tag,
  input  logic                            rsp_valid,
  output logic                            rsp_ready,
  input  logic [DATA_BITS-1:0]            rsp_data,
  input  logic [TAG_BITS-1:0]             rsp_tag,
  input  logic                            rd_idle
);

  // Ingress and P1
  logic                           head_valid;
  logic [GRANULE_ADDR_BITS-1:0]   head_addr;
  logic [DATA_BITS-1:0]           head_data;
  logic [STRB_BITS-1:0]           head_strb;
  logic                           head_take;
  logic                           ingress_empty;

  logic                           inflight_hit_unqueued;
  logic [INFLIGHT_BITS-1:0]       inflight_free_full;
  logic [INFLIGHT_BITS-1:0]       inflight_free_merged;
  logic                           line_hit;
  logic [LINE_BITS-1:0]           line_hit_index;
  logic                           line_slot_valid;
  logic                           line_fill_waiting;
  logic                           line_free_available;
  logic [LINE_BITS-1:0]           line_free_index;
  logic                           line_take;
  logic                           line_allocate;
  logic                           line_fill_request;
  logic [LINE_BITS-1:0]           line_index;
  logic                           queue_room_full;
  logic                           queue_room_merged;
  logic                           straight_pending;
  logic                           read_queue_room;
  logic                           fill_read_room;
  logic                           read_push_fill;
  logic                           read_push_data;
  logic [TAG_BITS-1:0]            read_fill_tag;
  logic [TAG_BITS-1:0]            read_data_tag;
  logic [3:0]                     closing_valid;
  logic [3:0][ENTRY_BITS-1:0]     closing_entry;
  logic                           full_commit;
  logic                           full_straight_commit;
  logic                           full_valid;
  logic [DATA_BITS-1:0]           p1_data;
  logic [GRANULE_ADDR_BITS-1:0]   p1_addr;
  write_route_t                   p1_route;
  logic                           merge_write_en;
  logic [ENTRY_BITS-1:0]          merge_write_row;
  logic [DATA_BITS-1:0]           merge_write_mask;
  logic [63:0]                    state_write_data;
  logic [63:0]                    state_write_mask;
  logic [ENTRY_BITS-1:0]          read_entry;
  logic [GRANULE_ADDR_BITS-1:0]   read_entry_addr;
  logic [LINE_BITS-1:0]           response_line;
  logic [3:0]                     response_slot;
  logic                           tracker_empty;

  // Write and read ordering
  logic                           encoded_valid;
  logic [DATA_BITS-1:0]           encoded_data;
  logic [CODE_BITS-1:0]           encoded_code;
  logic [GRANULE_ADDR_BITS-1:0]   encoded_addr;
  logic                           code_write_valid;
  logic [GRANULE_ADDR_BITS-1:0]   code_write_addr;
  logic [DATA_BITS-1:0]           code_write_data;
  logic [STRB_BITS-1:0]           code_write_strb;
  logic                           code_write_take;
  logic                           writeback_pending;
  logic                           offer_valid;
  write_kind_t                    offer_kind;
  logic [GRANULE_ADDR_BITS-1:0]   offer_addr;
  logic [DATA_BITS-1:0]           offer_data;
  logic [STRB_BITS-1:0]           offer_strb;
  logic [CODE_BITS-1:0]           offer_code;
  write_route_t                   offer_route;
  logic                           write_slot_free;
  logic                           egress_code_valid;
  logic                           acc_data_valid;
  logic                           acc_straight_done;
  logic [GRANULE_ADDR_BITS-1:0]   acc_addr;
  logic [CODE_BITS-1:0]           acc_code;
  write_route_t                   acc_route;
  logic                           read_offer_valid;
  logic [GRANULE_ADDR_BITS-1:0]   read_offer_addr;
  logic [TAG_BITS-1:0]            read_offer_tag;
  logic                           read_slot_free;
  logic                           reads_allowed;
  logic                           order_empty;

  // Coalescer
  logic                           fill_ready;
  logic [CODE_BITS-1:0]           correction_code;
  logic                           any_dirty;
  logic                           coalescer_quiet;

  // Responses
  logic                           response_valid;
  logic [TAG_BITS-1:0]            response_tag;
  logic [DATA_BITS-1:0]           response_data;
  logic                           response_take;
  logic                           response_skid_valid;
  logic [TAG_BITS-1:0]            response_skid_tag;
  logic                           egress_empty;
  logic                           take_data;
  logic                           take_fill;

  logic                           r0_valid;
  logic [ENTRY_BITS-1:0]          r0_entry;
  logic [DATA_BITS-1:0]           r0_data;
  logic                           r1_valid;
  logic [ENTRY_BITS-1:0]          r1_entry;
  logic [DATA_BITS-1:0]           r1_data;
  logic [DATA_BITS-1:0]           buffer_data;
  // Bits 63:62 of the state word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                    state_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // RMW path and encoder
  logic                           rmw_valid;
  logic [DATA_BITS-1:0]           rmw_data;
  logic [3:0]                     rmw_poison;
  logic [GRANULE_ADDR_BITS-1:0]   rmw_addr;
  logic                           rmw_corrected;
  logic                           rmw_uncorrectable;
  write_route_t                   merged_route;
  logic                           route1_valid;
  logic                           route2_valid;
  logic                           route3_valid;
  write_route_t                   route1;
  write_route_t                   route2;
  write_route_t                   route3;
  logic                           encode_valid;
  logic                           encoded_route_valid;
  write_route_t                   encoded_route;

  logic                           partition_quiet;

  // Configuration and flush registered at the boundary
  logic [GRANULE_ADDR_BITS-1:0]   code_base;
  logic [7:0]                     fold_window;
  logic                           flush_request;

  // The code-half sums and the write-back choice start from these flops, not from the 300 ps input budget.
  // The configuration is static in operation, so the extra cycle changes nothing.
  always_ff @(posedge clk) begin
    code_base <= cfg_code_base;
    fold_window <= cfg_fold_window;
  end

  channel_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .req_strb   (req_strb),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_strb  (head_strb),
    .head_take  (head_take),
    .empty      (ingress_empty)
  );

  granule_tracker u_tracker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_addr             (head_addr),
    .head_data             (head_data),
    .head_strb             (head_strb),
    .head_take             (head_take),
    .inflight_hit_unqueued (inflight_hit_unqueued),
    .inflight_free_full    (inflight_free_full),
    .line_hit              (line_hit),
    .line_hit_index        (line_hit_index),
    .line_slot_valid       (line_slot_valid),
    .line_fill_waiting     (line_fill_waiting),
    .line_free_available   (line_free_available),
    .line_free_index       (line_free_index),
    .line_take             (line_take),
    .line_allocate         (line_allocate),
    .line_fill_request     (line_fill_request),
    .line_index            (line_index),
    .queue_room_full       (queue_room_full),
    .encoder_free_next     (!route2_valid),
    .straight_pending      (straight_pending),
    .read_queue_room       (read_queue_room),
    .fill_read_room        (fill_read_room),
    .read_push_fill        (read_push_fill),
    .read_push_data        (read_push_data),
    .read_fill_tag         (read_fill_tag),
    .read_data_tag         (read_data_tag),
    .closing_valid         (closing_valid),
    .closing_entry         (closing_entry),
    .release_valid         (r1_valid),
    .release_entry         (r1_entry),
    .full_commit           (full_commit),
    .full_straight_commit  (full_straight_commit),
    .full_valid            (full_valid),
    .p1_data               (p1_data),
    .p1_addr               (p1_addr),
    .p1_route              (p1_route),
    .merge_write_en        (merge_write_en),
    .merge_write_row       (merge_write_row),
    .merge_write_mask      (merge_write_mask),
    .state_write_data      (state_write_data),
    .state_write_mask      (state_write_mask),
    .read_entry            (read_entry),
    .read_entry_addr       (read_entry_addr),
    .response_entry        (response_tag[ENTRY_BITS-1:0]),
    .response_line         (response_line),
    .response_slot         (response_slot),
    .empty                 (tracker_empty)
  );

  order_tracker u_order (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .code_base             (code_base),
    .rd_idle               (rd_idle),
    .lookup_addr           (head_addr),
    .lookup_valid          (head_valid),
    .inflight_hit_unqueued (inflight_hit_unqueued),
    .inflight_free_full    (inflight_free_full),
    .full_commit           (full_commit),
    .full_straight_commit  (full_straight_commit),
    .queue_room_full       (queue_room_full),
    .straight_pending      (straight_pending),
    .read_queue_room       (read_queue_room),
    .fill_read_room        (fill_read_room),
    .read_push_fill        (read_push_fill),
    .read_push_data        (read_push_data),
    .read_fill_tag         (read_fill_tag),
    .read_data_tag         (read_data_tag),
    .merged_commit         (take_data),
    .queue_room_merged     (queue_room_merged),
    .merged_insert         (r1_valid),
    .merged_addr           (state_data[57:32]),
    .inflight_free_merged  (inflight_free_merged),
    .encoded_valid         (encoded_valid),
    .encoded_data          (encoded_data),
    .encoded_code          (encoded_code),
    .encoded_addr          (encoded_addr),
    .encoded_route         (encoded_route),
    .code_write_valid      (code_write_valid),
    .code_write_addr       (code_write_addr),
    .code_write_data       (code_write_data),
    .code_write_strb       (code_write_strb),
    .code_write_take       (code_write_take),
    .writeback_pending     (writeback_pending),
    .writeback_addr        (code_write_addr),
    .offer_valid           (offer_valid),
    .offer_kind            (offer_kind),
    .offer_addr            (offer_addr),
    .offer_data            (offer_data),
    .offer_strb            (offer_strb),
    .offer_code            (offer_code),
    .offer_route           (offer_route),
    .write_slot_free       (write_slot_free),
    .egress_code_valid     (egress_code_valid),
    .acc_data_valid        (acc_data_valid),
    .acc_straight_done     (acc_straight_done),
    .acc_addr              (acc_addr),
    .acc_code              (acc_code),
    .acc_inflight          (acc_route.inflight),
    .acc_straight_owed     (acc_route.straight),
    .read_entry            (read_entry),
    .read_entry_addr       (read_entry_addr),
    .read_offer_valid      (read_offer_valid),
    .read_offer_addr       (read_offer_addr),
    .read_offer_tag        (read_offer_tag),
    .read_slot_free        (read_slot_free),
    .reads_allowed         (reads_allowed),
    .empty                 (order_empty)
  );

  code_coalescer u_coalescer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .code_base           (code_base),
    .fold_window         (fold_window),
    .flush               (flush_request),
    .lookup_tag          (head_addr[GRANULE_ADDR_BITS-1:4]),
    .lookup_slot         (head_addr[3:0]),
    .line_hit            (line_hit),
    .line_hit_index      (line_hit_index),
    .line_slot_valid     (line_slot_valid),
    .line_fill_waiting   (line_fill_waiting),
    .line_free_available (line_free_available),
    .line_free_index     (line_free_index),
    .line_take           (line_take),
    .line_allocate       (line_allocate),
    .line_fill_request   (line_fill_request),
    .line_index          (line_index),
    .update_valid        (acc_data_valid && acc_route.has_line),
    .update_line         (acc_route.line),
    .update_slot         (acc_addr[3:0]),
    .update_code         (acc_code),
    .fill_valid          (take_fill),
    .fill_line           (response_tag[LINE_BITS:1]),
    .fill_half           (response_tag[0]),
    .fill_data           (response_data),
    .fill_ready          (fill_ready),
    .correction_valid    (take_data),
    .correction_line     (response_line),
    .correction_slot     (response_slot),
    .correction_code     (correction_code),
    .code_write_valid    (code_write_valid),
    .code_write_addr     (code_write_addr),
    .code_write_data     (code_write_data),
    .code_write_strb     (code_write_strb),
    .code_write_take     (code_write_take),
    .writeback_pending   (writeback_pending),
    .any_dirty           (any_dirty),
    .quiet               (coalescer_quiet)
  );

  channel_egress u_egress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .reads_allowed       (reads_allowed),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .wr_strb             (wr_strb),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_addr             (rd_addr),
    .rd_tag              (rd_tag),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data),
    .rsp_tag             (rsp_tag),
    .offer_valid         (offer_valid),
    .offer_kind          (offer_kind),
    .offer_addr          (offer_addr),
    .offer_data          (offer_data),
    .offer_strb          (offer_strb),
    .offer_code          (offer_code),
    .offer_route         (offer_route),
    .write_slot_free     (write_slot_free),
    .egress_code_valid   (egress_code_valid),
    .acc_data_valid      (acc_data_valid),
    .acc_straight_done   (acc_straight_done),
    .acc_addr            (acc_addr),
    .acc_code            (acc_code),
    .acc_route           (acc_route),
    .read_offer_valid    (read_offer_valid),
    .read_offer_addr     (read_offer_addr),
    .read_offer_tag      (read_offer_tag),
    .read_slot_free      (read_slot_free),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .response_data       (response_data),
    .response_take       (response_take),
    .response_skid_valid (response_skid_valid),
    .response_skid_tag   (response_skid_tag),
    .empty               (egress_empty)
  );

  // Response dispatch. A data response needs a write queue credit, a fill needs a free fill buffer.
  assign take_data = response_valid && !response_tag[TAG_BITS-1] && queue_room_merged;
  assign take_fill = response_valid && response_tag[TAG_BITS-1] && fill_ready;
  assign response_take = take_data || take_fill;

  // A merge is written one cycle after P1, so every entry from the response registers up to release is
  // closed to merges.
  assign closing_valid[0] = response_skid_valid && !response_skid_tag[TAG_BITS-1];
  assign closing_entry[0] = response_skid_tag[ENTRY_BITS-1:0];
  assign closing_valid[1] = response_valid && !response_tag[TAG_BITS-1];
  assign closing_entry[1] = response_tag[ENTRY_BITS-1:0];
  assign closing_valid[2] = r0_valid;
  assign closing_entry[2] = r0_entry;
  assign closing_valid[3] = r1_valid;
  assign closing_entry[3] = r1_entry;

  // R0 and R1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      r0_valid <= take_data;
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_entry <= response_tag[ENTRY_BITS-1:0];
    r0_data <= response_data;
    r1_entry <= r0_entry;
    r1_data <= r0_data;
  end

  // Merge buffer, one macro per 64-bit word
  sram_64x64 u_merge_data_0 (
    .clk     (clk),
    .wr_en   (merge_write_en),
    .wr_addr (merge_write_row),
    .wr_data (p1_data[63:0]),
    .wr_mask (merge_write_mask[63:0]),
    .rd_en   (r0_valid),
    .rd_addr (r0_entry),
    .rd_data (buffer_data[63:0])
  );

  sram_64x64 u_merge_data_1 (
    .clk     (clk),
    .wr_en   (merge_write_en),
    .wr_addr (merge_write_row),
    .wr_data (p1_data[127:64]),
    .wr_mask (merge_write_mask[127:64]),
    .rd_en   (r0_valid),
    .rd_addr (r0_entry),
    .rd_data (buffer_data[127:64])
  );

  sram_64x64 u_merge_data_2 (
    .clk     (clk),
    .wr_en   (merge_write_en),
    .wr_addr (merge_write_row),
    .wr_data (p1_data[191:128]),
    .wr_mask (merge_write_mask[191:128]),
    .rd_en   (r0_valid),
    .rd_addr (r0_entry),
    .rd_data (buffer_data[191:128])
  );

  sram_64x64 u_merge_data_3 (
    .clk     (clk),
    .wr_en   (merge_write_en),
    .wr_addr (merge_write_row),
    .wr_data (p1_data[255:192]),
    .wr_mask (merge_write_mask[255:192]),
    .rd_en   (r0_valid),
    .rd_addr (r0_entry),
    .rd_data (buffer_data[255:192])
  );

  sram_64x64 u_merge_state (
    .clk     (clk),
    .wr_en   (merge_write_en),
    .wr_addr (merge_write_row),
    .wr_data (state_write_data),
    .wr_mask (state_write_mask),
    .rd_en   (r0_valid),
    .rd_addr (r0_entry),
    .rd_data (state_data)
  );

  // Read-modify-write
  rmw_path u_rmw (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (r1_valid),
    .in_buffer_data    (buffer_data),
    .in_valid_mask     (state_data[31:0]),
    .in_read_data      (r1_data),
    .in_code           (correction_code),
    .in_addr           (state_data[57:32]),
    .out_valid         (rmw_valid),
    .out_data          (rmw_data),
    .out_poison        (rmw_poison),
    .out_addr          (rmw_addr),
    .err_corrected     (rmw_corrected),
    .err_uncorrectable (rmw_uncorrectable)
  );

  // Route of each merged write, kept alongside the RMW path
  assign merged_route.inflight = inflight_free_merged;
  assign merged_route.line = state_data[61:58];
  assign merged_route.has_line = 1'b1;
  assign merged_route.straight = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route1_valid <= 1'b0;
      route2_valid <= 1'b0;
      route3_valid <= 1'b0;
      encoded_route_valid <= 1'b0;
    end else begin
      route1_valid <= r1_valid;
      route2_valid <= route1_valid;
      route3_valid <= route2_valid;
      encoded_route_valid <= encode_valid;
    end
  end

  always_ff @(posedge clk) begin
    route1 <= merged_route;
    route2 <= route1;
    route3 <= route2;
    encoded_route <= route3_valid ? route3 : p1_route;
  end

  // The RMW result wins the encoder, and P1 never sends a full granule into a cycle that has one
  assign encode_valid = route3_valid || full_valid;

  ecc_encoder u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (encode_valid),
    .in_data    (route3_valid ? rmw_data : p1_data),
    .in_poison  (route3_valid ? rmw_poison : 4'b0000),
    .in_addr    (route3_valid ? rmw_addr : p1_addr),
    .out_valid  (encoded_valid),
    .out_data   (encoded_data),
    .out_code   (encoded_code),
    .out_addr   (encoded_addr)
  );

  // Status outputs
  assign partition_quiet = ingress_empty && tracker_empty && order_empty && egress_empty && coalescer_quiet
                        && !r0_valid && !r1_valid && !route1_valid && !route2_valid && !route3_valid
                        && !encoded_route_valid;

  // A dirty code line holds idle low, so the branch clock runs until the fold window has written it back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      flush_request <= 1'b0;
      flush_done <= 1'b0;
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      idle <= partition_quiet && !any_dirty;
      flush_request <= flush;
      flush_done <= flush && flush_request && partition_quiet && !any_dirty;
      err_corrected <= rmw_corrected;
      err_uncorrectable <= rmw_uncorrectable;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Checks
  // At the top the partition's reset comes from registers that start in any state, so the checks wait until the
  // partition has been in reset once. The flag is set in an initial block, which synthesis leaves out.
  bit reset_seen;
  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end
  rmw_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                 rmw_valid == route3_valid);
  encoder_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                     encoded_valid == encoded_route_valid);
  encoder_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                    !(route3_valid && full_valid));

endmodule

package ecc_pkg;

  // Sizing
  localparam int TRACKER_ENTRIES = 64;
  localparam int INFLIGHT_ENTRIES = 16;
  localparam int CODE_LINES = 16;
  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int READ_QUEUE_DEPTH = 32;
  localparam int FILL_BUFFERS = 2;

  // Scan chains, one per 230 flops of the synthesized partition, rounded up
  localparam int CHANNEL_SCAN_CHAINS = 54;
  localparam int TOP_SCAN_CHAINS = 26;
  /* verilator lint_off UNUSEDPARAM */
  localparam int SCAN_CHAINS_TOTAL = 8 * CHANNEL_SCAN_CHAINS + TOP_SCAN_CHAINS;
  /* verilator lint_on UNUSEDPARAM */

  // Widths
  localparam int GRANULE_ADDR_BITS = 26;
  localparam int DATA_BITS = 256;
  localparam int STRB_BITS = 32;
  localparam int TAG_BITS = 7;
  localparam int CODE_BITS = 32;
  localparam int ENTRY_BITS = 6;
  localparam int INFLIGHT_BITS = $clog2(INFLIGHT_ENTRIES);
  localparam int LINE_BITS = $clog2(CODE_LINES);
  localparam int LINE_TAG_BITS = GRANULE_ADDR_BITS - 4;
  localparam int SLOTS_PER_LINE = 16;
  localparam int LINE_REF_BITS = 7;

  // Code line write-back window, counted in ticks of 16 cycles
  localparam int FOLD_TICK_CYCLES = 16;
  localparam int FOLD_AGE_BITS = 9;

  // Source of a channel write
  typedef enum logic [1:0] {
    WRITE_DATA      = 2'd0,
    WRITE_STRAIGHT  = 2'd1,
    WRITE_WRITEBACK = 2'd2
  } write_kind_t;

  // What a data write still owes after the channel accepts it
  typedef struct packed {
    logic [INFLIGHT_BITS-1:0] inflight;
    logic [LINE_BITS-1:0]     line;
    logic                     has_line;
    logic                     straight;
  } write_route_t;

  // Power sequencing
  /* verilator lint_off UNUSEDPARAM */
  localparam int WAKE_WAIT_CYCLES = 1024;
  localparam int WAKE_RESET_CYCLES = 16;
  /* verilator lint_on UNUSEDPARAM */

  // Read tags are {0, entry} for a data read and {1, 0, line, half} for a code-half fill
  function automatic logic [TAG_BITS-1:0] fill_tag(input logic [LINE_BITS-1:0] line, input logic half);
    return {2'b10, line, half};
  endfunction

  // Synthesis maps a plain 26-bit sum to a ripple of full adders, which is too slow behind the line and read
  // queue lookups. The sum is therefore split in two, and the upper half is formed for both carries.
  localparam int ADDRESS_LOW_BITS = GRANULE_ADDR_BITS / 2;
  localparam int ADDRESS_HIGH_BITS = GRANULE_ADDR_BITS - ADDRESS_LOW_BITS;

  function automatic logic [GRANULE_ADDR_BITS-1:0] code_half_address(
    input logic [GRANULE_ADDR_BITS-1:0] base,
    input logic [LINE_TAG_BITS-1:0]     line_tag,
    input logic                         half
  );
    logic [GRANULE_ADDR_BITS-1:0]  offset;
    logic [ADDRESS_LOW_BITS:0]     low_sum;
    logic [ADDRESS_HIGH_BITS-1:0]  high_sum;
    logic [ADDRESS_HIGH_BITS-1:0]  high_sum_carry;
    offset = GRANULE_ADDR_BITS'({line_tag, half});
    low_sum = {1'b0, base[ADDRESS_LOW_BITS-1:0]} + {1'b0, offset[ADDRESS_LOW_BITS-1:0]};
    high_sum = base[GRANULE_ADDR_BITS-1:ADDRESS_LOW_BITS] + offset[GRANULE_ADDR_BITS-1:ADDRESS_LOW_BITS];
    high_sum_carry = base[GRANULE_ADDR_BITS-1:ADDRESS_LOW_BITS] + offset[GRANULE_ADDR_BITS-1:ADDRESS_LOW_BITS]
                   + ADDRESS_HIGH_BITS'(1);
    if (low_sum[ADDRESS_LOW_BITS]) begin
      return {high_sum_carry, low_sum[ADDRESS_LOW_BITS-1:0]};
    end
    return {high_sum, low_sum[ADDRESS_LOW_BITS-1:0]};
  endfunction

  // Hsiao (72,64) column of data bit i: weight-3 bytes in ascending order, then the first eight weight-5 bytes
  function automatic logic [7:0] hsiao_column(input int index);
    int found;
    logic [7:0] value;
    found = 0;
    value = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        if ($countones(candidate[7:0]) == weight) begin
          if (found == index) begin
            value = candidate[7:0];
          end
          found++;
        end
      end
    end
    return value;
  endfunction

endpackage

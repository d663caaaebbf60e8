// The coalescer caches CODE_LINES code lines of 16 slots in one 128x64 macro, with a valid and a dirty bit per
// slot, and folds the code of every accepted data write into its slot by a masked write. Fills from memory
// write only slots that are still invalid, and a dirty half goes back to memory with byte strobes on its dirty
// slots when its fold window has passed, on flush, or when no line is free. The correction read for the RMW
// path takes the read port first and bypasses writes of the same cycle and fills not yet in the macro. Both
// ports run close to full at the partial-write goal, so the write-back engine takes every read cycle that the
// correction read leaves free.
module code_coalescer
  import ecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [GRANULE_ADDR_BITS-1:0]    code_base,
  input  logic [7:0]                      fold_window,
  input  logic                            flush,

  // Lookup and claims from P1
  input  logic [LINE_TAG_BITS-1:0]        lookup_tag,
  input  logic [3:0]                      lookup_slot,
  output logic                            line_hit,
  output logic [LINE_BITS-1:0]            line_hit_index,
  output logic                            line_slot_valid,
  output logic                            line_fill_waiting,
  output logic                            line_free_available,
  output logic [LINE_BITS-1:0]            line_free_index,
  input  logic                            line_take,
  input  logic                            line_allocate,
  input  logic                            line_fill_request,
  input  logic [LINE_BITS-1:0]            line_index,

  // Code update of an accepted data write
  input  logic                            update_valid,
  input  logic [LINE_BITS-1:0]            update_line,
  input  logic [3:0]                      update_slot,
  input  logic [CODE_BITS-1:0]            update_code,

  // Code-half fill response
  input  logic                            fill_valid,
  input  logic [LINE_BITS-1:0]            fill_line,
  input  logic                            fill_half,
  input  logic [DATA_BITS-1:0]            fill_data,
  output logic                            fill_ready,

  // Correction read, code out two cycles later
  input  logic                            correction_valid,
  input  logic [LINE_BITS-1:0]            correction_line,
  input  logic [3:0]                      correction_slot,
  output logic [CODE_BITS-1:0]            correction_code,

  // Code-half write-back
  output logic                            code_write_valid,
  output logic [GRANULE_ADDR_BITS-1:0]    code_write_addr,
  output logic [DATA_BITS-1:0]            code_write_data,
  output logic [STRB_BITS-1:0]            code_write_strb,
  input  logic                            code_write_take,
  output logic                            writeback_pending,

  output logic                            any_dirty,
  output logic                            quiet
);

  localparam int FILL_BITS = (FILL_BUFFERS > 1) ? $clog2(FILL_BUFFERS) : 1;

  // Line table
  logic [CODE_LINES-1:0]          line_present;
  logic [LINE_TAG_BITS-1:0]       line_tag [CODE_LINES];
  logic [SLOTS_PER_LINE-1:0]      slot_valid [CODE_LINES];
  logic [SLOTS_PER_LINE-1:0]      slot_dirty [CODE_LINES];
  logic [LINE_REF_BITS-1:0]       line_refs [CODE_LINES];
  logic [1:0]                     fill_wait [CODE_LINES];
  logic [FOLD_AGE_BITS-1:0]       line_age [CODE_LINES];
  logic [CODE_LINES-1:0]          line_expired;

  logic [CODE_LINES-1:0]          tag_match;
  logic [CODE_LINES-1:0]          line_free;
  logic [CODE_LINES-1:0]          free_pick;
  logic [CODE_LINES-1:0]          free_onehot;
  logic [CODE_LINES-1:0]          line_dirty;
  logic [CODE_LINES-1:0]          line_writeback_busy;
  logic [CODE_LINES-1:0]          half0_ready;
  logic [CODE_LINES-1:0]          half1_ready;
  logic [CODE_LINES-1:0]          writeback_eligible;

  // Macro ports
  logic                           code_wr_en;
  logic [6:0]                     code_wr_addr;
  logic [63:0]                    code_wr_data;
  logic [63:0]                    code_wr_mask;
  logic                           code_rd_en;
  logic [6:0]                     code_rd_addr;
  logic [63:0]                    code_rd_data;

  // Fill buffers
  logic [FILL_BUFFERS-1:0]        fill_buffer_valid;
  logic [LINE_BITS-1:0]           fill_buffer_line [FILL_BUFFERS];
  logic [FILL_BUFFERS-1:0]        fill_buffer_half;
  logic [DATA_BITS-1:0]           fill_buffer_data [FILL_BUFFERS];
  logic [FILL_BUFFERS-1:0]        fill_buffer_clk;
  logic [FILL_BITS-1:0]           fill_head;
  logic [FILL_BITS-1:0]           fill_tail;
  logic [1:0]                     fill_word;
  logic                           fill_active;
  logic [LINE_BITS-1:0]           fill_current_line;
  logic                           fill_current_half;
  logic [3:0]                     fill_slot_base;
  logic [7:0][1:0]                fill_line_pairs;
  logic [1:0]                     fill_slot_invalid;
  logic                           fill_write;
  logic                           fill_advance;
  logic                           fill_done;

  // Correction read
  logic [6:0]                     correction_row;
  logic                           correction_same_write;
  logic [FILL_BUFFERS-1:0]        correction_fill_match;
  logic [CODE_BITS-1:0]           correction_fill_code;
  logic                           correction_slot_valid;
  logic                           correction_reuse;
  logic                           correction_read;
  logic                           correction_row_written;
  logic                           reuse_live;
  logic [6:0]                     reuse_row;
  logic [1:0]                     reuse_slots;
  logic [7:0][1:0]                correction_line_pairs;
  logic                           correction1_read;
  logic                           correction1_override;
  logic [CODE_BITS-1:0]           correction1_code;
  logic                           correction1_high;
  logic                           correction2_override;
  logic [CODE_BITS-1:0]           correction2_code;
  logic                           correction2_high;
  logic [63:0]                    correction2_raw;

  // Write-back engine
  logic                           writeback_reading;
  logic                           writeback_closing;
  logic [LINE_BITS-1:0]           writeback_line;
  logic                           writeback_half;
  logic [1:0]                     writeback_word;
  logic [1:0]                     writeback_word_dirty;
  logic [7:0][1:0]                writeback_line_pairs;
  logic                           writeback_start;
  logic                           no_free_line;
  logic                           choice_valid;
  logic [LINE_BITS-1:0]           choice_line;
  logic                           choice_ready;
  logic                           next_valid;
  logic [LINE_BITS-1:0]           next_line;
  logic                           next_half;
  logic [1:0]                     next_fill_wait;
  logic [GRANULE_ADDR_BITS-1:0]   next_addr;
  logic                           writeback_active;
  logic [LINE_BITS-1:0]           writeback_current_line;
  logic                           writeback_current_half;
  logic [1:0]                     writeback_current_word;
  logic                           writeback_read;
  logic                           writeback_advance;
  logic                           writeback_last;
  logic [STRB_BITS-1:0]           code_write_strb_next;
  logic [CODE_LINES-1:0]          writeback_after;
  logic [CODE_LINES-1:0]          victim_eligible;
  logic [CODE_LINES-1:0]          writeback_pool;
  logic [CODE_LINES-1:0]          writeback_pool_after;
  logic [CODE_LINES-1:0]          writeback_candidates;
  logic [CODE_LINES-1:0]          writeback_onehot;
  logic [LINE_BITS-1:0]           writeback_index;
  logic                           capture_valid;
  logic [1:0]                     capture_word;
  logic                           code_write_addr_clk;
  logic [3:0]                     code_write_word_clk;

  logic [3:0]                     fold_prescale;
  logic                           fold_tick;

  // Line state updates
  logic [CODE_LINES-1:0]          claim_here;
  logic [CODE_LINES-1:0]          update_here;
  logic [SLOTS_PER_LINE-1:0]      update_bits [CODE_LINES];
  logic [SLOTS_PER_LINE-1:0]      fill_bits [CODE_LINES];
  logic [SLOTS_PER_LINE-1:0]      clean_bits [CODE_LINES];
  logic [1:0]                     request_bits [CODE_LINES];
  logic [1:0]                     done_bits [CODE_LINES];
  logic [FOLD_AGE_BITS-1:0]       age_next [CODE_LINES];
  logic [LINE_REF_BITS-1:0]       refs_kept [CODE_LINES];
  logic [LINE_REF_BITS-1:0]       refs_taken [CODE_LINES];

  // Lookup for P1
  always_comb begin
    line_hit_index = '0;
    line_slot_valid = 1'b0;
    line_fill_waiting = 1'b0;
    for (int l = 0; l < CODE_LINES; l++) begin
      tag_match[l] = line_present[l] && (line_tag[l] == lookup_tag);
      if (tag_match[l]) begin
        line_hit_index = line_hit_index | LINE_BITS'(l);
      end
      line_slot_valid = line_slot_valid || (tag_match[l] && slot_valid[l][lookup_slot]);
      line_fill_waiting = line_fill_waiting || (tag_match[l] && fill_wait[l][lookup_slot[3]]);
    end
  end

  assign line_hit = |tag_match;

  // Free lines, never-used ones first
  always_comb begin
    for (int l = 0; l < CODE_LINES; l++) begin
      line_dirty[l] = |slot_dirty[l];
      line_writeback_busy[l] = (writeback_reading || writeback_closing) && (writeback_line == LINE_BITS'(l));
      line_free[l] = !line_present[l]
                  || ((line_refs[l] == '0) && !line_dirty[l] && (fill_wait[l] == 2'b00) && !line_writeback_busy[l]);
    end
  end

  assign free_pick = (|(~line_present)) ? ~line_present : line_free;
  assign free_onehot = free_pick & (~free_pick + CODE_LINES'(1));
  assign line_free_available = |line_free;

  always_comb begin
    line_free_index = '0;
    for (int l = 0; l < CODE_LINES; l++) begin
      if (free_onehot[l]) begin
        line_free_index = line_free_index | LINE_BITS'(l);
      end
    end
  end

  // Code updates take the write port first
  assign fill_active = fill_buffer_valid[fill_head];
  assign fill_current_line = fill_buffer_line[fill_head];
  assign fill_current_half = fill_buffer_half[fill_head];
  assign fill_slot_base = {fill_current_half, fill_word, 1'b0};
  assign fill_line_pairs = slot_valid[fill_current_line];
  assign fill_slot_invalid = ~fill_line_pairs[{fill_current_half, fill_word}];
  assign fill_write = fill_active && (fill_slot_invalid != 2'b00) && !update_valid;
  assign fill_advance = fill_active && ((fill_slot_invalid == 2'b00) || !update_valid);
  assign fill_done = fill_advance && (fill_word == 2'd3);

  always_comb begin
    if (update_valid) begin
      code_wr_en = 1'b1;
      code_wr_addr = {update_line, update_slot[3:1]};
      code_wr_data = {update_code, update_code};
      code_wr_mask = update_slot[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end else begin
      code_wr_en = fill_write;
      code_wr_addr = {fill_current_line, fill_current_half, fill_word};
      code_wr_data = fill_buffer_data[fill_head][64*fill_word +: 64];
      code_wr_mask = {{32{fill_slot_invalid[1]}}, {32{fill_slot_invalid[0]}}};
    end
  end

  // Correction reads take the read port first
  assign correction_row = {correction_line, correction_slot[3:1]};
  assign code_rd_en = correction_read || writeback_read;
  assign code_rd_addr = correction_read ? correction_row
                      : {writeback_current_line, writeback_current_half, writeback_current_word};

  sram_128x64 u_code_lines (
    .clk     (clk),
    .wr_en   (code_wr_en),
    .wr_addr (code_wr_addr),
    .wr_data (code_wr_data),
    .wr_mask (code_wr_mask),
    .rd_en   (code_rd_en),
    .rd_addr (code_rd_addr),
    .rd_data (code_rd_data)
  );

  // Fill buffers
  assign fill_ready = !fill_buffer_valid[fill_tail];

  for (genvar b = 0; b < FILL_BUFFERS; b++) begin : g_fill
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((fill_valid && (fill_tail == FILL_BITS'(b))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (fill_buffer_clk[b])
    );

    logic [LINE_BITS-1:0] line;
    logic                 half;
    logic [DATA_BITS-1:0] data;

    always_ff @(posedge fill_buffer_clk[b]) begin
      line <= fill_line;
      half <= fill_half;
      data <= fill_data;
    end

    assign fill_buffer_line[b] = line;
    assign fill_buffer_half[b] = half;
    assign fill_buffer_data[b] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer_valid <= '0;
      fill_head <= '0;
      fill_tail <= '0;
      fill_word <= '0;
    end else begin
      for (int b = 0; b < FILL_BUFFERS; b++) begin
        if (fill_valid && (fill_tail == FILL_BITS'(b))) begin
          fill_buffer_valid[b] <= 1'b1;
        end else if (fill_done && (fill_head == FILL_BITS'(b))) begin
          fill_buffer_valid[b] <= 1'b0;
        end
      end
      if (fill_valid) begin
        fill_tail <= (fill_tail == FILL_BITS'(FILL_BUFFERS - 1)) ? '0 : fill_tail + FILL_BITS'(1);
      end
      if (fill_done) begin
        fill_head <= (fill_head == FILL_BITS'(FILL_BUFFERS - 1)) ? '0 : fill_head + FILL_BITS'(1);
      end
      if (fill_advance) begin
        fill_word <= fill_word + 2'd1;
      end
    end
  end

  // Correction read. A slot that is still invalid here has its fill waiting in a buffer, because its code
  // half was read before the data.
  assign correction_same_write = code_wr_en && (code_wr_addr == correction_row)
                              && code_wr_mask[32 * correction_slot[0]];
  assign correction_slot_valid = slot_valid[correction_line][correction_slot];

  always_comb begin
    correction_fill_code = '0;
    for (int b = 0; b < FILL_BUFFERS; b++) begin
      correction_fill_match[b] = fill_buffer_valid[b] && (fill_buffer_line[b] == correction_line)
                              && (fill_buffer_half[b] == correction_slot[3]);
      if (correction_fill_match[b]) begin
        correction_fill_code = correction_fill_code | fill_buffer_data[b][32*correction_slot[2:0] +: 32];
      end
    end
  end

  // Neighboring granules share a macro row, so the word of the last correction read is reused while no
  // write has touched its row, and a slot still invalid takes its code from the fill buffer. Either way the
  // read port is left to the write-back engine, which needs about a third of it at the partial write goal.
  assign correction_line_pairs = slot_valid[correction_line];
  assign correction_reuse = reuse_live && (reuse_row == correction_row) && reuse_slots[correction_slot[0]];
  assign correction_read = correction_valid && correction_slot_valid && !correction_reuse;
  assign correction_row_written = code_wr_en && (code_wr_addr == correction_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reuse_live <= 1'b0;
    end else if (correction_read) begin
      reuse_live <= !correction_row_written;
    end else if (code_wr_en && (code_wr_addr == reuse_row)) begin
      reuse_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_read) begin
      reuse_row <= correction_row;
      reuse_slots <= correction_line_pairs[correction_slot[3:1]];
    end
  end

  always_ff @(posedge clk) begin
    correction1_read <= correction_read;
    correction1_override <= correction_same_write || !correction_slot_valid;
    correction1_code <= correction_same_write ? code_wr_data[32*correction_slot[0] +: 32] : correction_fill_code;
    correction1_high <= correction_slot[0];
    correction2_override <= correction1_override;
    correction2_code <= correction1_code;
    correction2_high <= correction1_high;
    if (correction1_read) begin
      correction2_raw <= code_rd_data;
    end
  end

  assign correction_code = correction2_override ? correction2_code
                         : (correction2_high ? correction2_raw[63:32] : correction2_raw[31:0]);

  // A dirty half is written back on flush, once its fold window has passed, or when no line is free and its
  // line is unreferenced. A half with a fill outstanding waits for it, because no write may pass an earlier
  // read of its address. The line under write-back is left out, so we never pick the half just cleaned.
  // The age counts ticks of 16 cycles from a free-running prescaler, so it must pass the window by one tick
  // before a line has surely gone 16 * fold_window cycles without an update. The window compare is made on
  // the next age and registered, which keeps it out of the write-back choice.
  assign fold_tick = fold_prescale == 4'(FOLD_TICK_CYCLES - 1);

  always_comb begin
    for (int l = 0; l < CODE_LINES; l++) begin
      half0_ready[l] = (|slot_dirty[l][7:0]) && !fill_wait[l][0];
      half1_ready[l] = (|slot_dirty[l][15:8]) && !fill_wait[l][1];
      victim_eligible[l] = (half0_ready[l] || half1_ready[l]) && no_free_line && (line_refs[l] == '0)
                        && !line_writeback_busy[l];
      writeback_eligible[l] = (half0_ready[l] || half1_ready[l]) && !line_writeback_busy[l]
                           && (flush || line_expired[l] || victim_eligible[l]);
    end
  end

  // Round robin over the eligible lines, victims first when no line is free. The lowest eligible line above
  // the last one started wins, else the lowest of all, and the mask of the lines above is a register.
  assign writeback_pool = (|victim_eligible) ? victim_eligible : writeback_eligible;
  assign writeback_pool_after = writeback_pool & writeback_after;
  assign writeback_candidates = (|writeback_pool_after) ? writeback_pool_after : writeback_pool;

  assign writeback_onehot[0] = writeback_candidates[0];

  for (genvar l = 1; l < CODE_LINES; l++) begin : g_lowest
    assign writeback_onehot[l] = writeback_candidates[l] && !(|writeback_candidates[l-1:0]);
  end

  always_comb begin
    writeback_index = '0;
    for (int l = 0; l < CODE_LINES; l++) begin
      if (writeback_onehot[l]) begin
        writeback_index = writeback_index | LINE_BITS'(l);
      end
    end
  end

  // The choice and its code-half address are each registered, so a write-back starts from registers two
  // cycles after its line was chosen. Only the engine cleans a half, so the choice cannot go stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_free_line <= 1'b0;
      choice_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      no_free_line <= !line_free_available;
      choice_valid <= |writeback_pool;
      next_valid <= choice_valid && choice_ready && !line_writeback_busy[choice_line];
    end
  end

  assign choice_ready = half0_ready[choice_line] || half1_ready[choice_line];

  always_ff @(posedge clk) begin
    choice_line <= writeback_index;
    next_line <= choice_line;
    next_half <= !half0_ready[choice_line];
    next_addr <= code_half_address(code_base, line_tag[choice_line], !half0_ready[choice_line]);
  end

  // A fill requested since the choice was made holds the start, so no write-back passes its read.
  assign next_fill_wait = fill_wait[next_line];
  assign writeback_start = !writeback_reading && !writeback_closing && !code_write_valid && next_valid
                        && !next_fill_wait[next_half];

  // Write-back engine. It reads its first word in the cycle it starts.
  assign writeback_active = writeback_reading || writeback_start;
  assign writeback_current_line = writeback_reading ? writeback_line : next_line;
  assign writeback_current_half = writeback_reading ? writeback_half : next_half;
  assign writeback_current_word = writeback_reading ? writeback_word : 2'd0;
  assign writeback_line_pairs = slot_dirty[writeback_current_line];
  assign writeback_word_dirty = writeback_line_pairs[{writeback_current_half, writeback_current_word}];
  assign writeback_read = writeback_active && (writeback_word_dirty != 2'b00) && !correction_read;
  assign writeback_advance = writeback_active && ((writeback_word_dirty == 2'b00) || !correction_read);
  assign writeback_last = writeback_advance && (writeback_current_word == 2'd3);

  always_comb begin
    code_write_strb_next = writeback_start ? '0 : code_write_strb;
    for (int word = 0; word < 4; word++) begin
      if (writeback_read && (writeback_current_word == 2'(word))) begin
        code_write_strb_next[8*word +: 8] = {{4{writeback_word_dirty[1]}}, {4{writeback_word_dirty[0]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_reading <= 1'b0;
      writeback_closing <= 1'b0;
      capture_valid <= 1'b0;
      code_write_valid <= 1'b0;
      writeback_after <= '1;
    end else begin
      capture_valid <= writeback_read;
      writeback_closing <= writeback_last;
      writeback_reading <= writeback_active && !writeback_last;
      if (writeback_start) begin
        for (int l = 0; l < CODE_LINES; l++) begin
          writeback_after[l] <= LINE_BITS'(l) > next_line;
        end
      end
      if (writeback_closing) begin
        code_write_valid <= 1'b1;
      end else if (code_write_take) begin
        code_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_line <= writeback_current_line;
    writeback_half <= writeback_current_half;
    writeback_word <= writeback_current_word + 2'(writeback_advance);
    capture_word <= writeback_current_word;
    code_write_strb <= code_write_strb_next;
  end

  clock_gate u_code_write_addr_gate (
    .clk         (clk),
    .enable      (writeback_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_write_addr_clk)
  );

  always_ff @(posedge code_write_addr_clk) begin
    code_write_addr <= next_addr;
  end

  for (genvar w = 0; w < 4; w++) begin : g_code_write_word
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((capture_valid && (capture_word == 2'(w))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_write_word_clk[w])
    );

    logic [63:0] word;

    always_ff @(posedge code_write_word_clk[w]) begin
      word <= code_rd_data;
    end

    assign code_write_data[64*w +: 64] = word;
  end

  assign writeback_pending = writeback_reading || writeback_closing || code_write_valid;

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_prescale <= '0;
    end else begin
      fold_prescale <= fold_prescale + 4'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < CODE_LINES; l++) begin
      claim_here[l] = line_index == LINE_BITS'(l);
      update_here[l] = update_valid && (update_line == LINE_BITS'(l));
      update_bits[l] = update_here[l] ? (SLOTS_PER_LINE'(1) << update_slot) : '0;
      fill_bits[l] = '0;
      if (fill_write && (fill_current_line == LINE_BITS'(l))) begin
        fill_bits[l] = SLOTS_PER_LINE'(fill_slot_invalid) << fill_slot_base;
      end
      clean_bits[l] = '0;
      if (writeback_read && (writeback_current_line == LINE_BITS'(l))) begin
        clean_bits[l] = SLOTS_PER_LINE'(2'b11) << {writeback_current_half, writeback_current_word, 1'b0};
      end
      request_bits[l] = (line_fill_request && claim_here[l]) ? (2'b01 << lookup_slot[3]) : 2'b00;
      done_bits[l] = (fill_done && (fill_current_line == LINE_BITS'(l))) ? (2'b01 << fill_current_half) : 2'b00;
      if (update_here[l]) begin
        age_next[l] = '0;
      end else if (fold_tick && (line_age[l] != '1)) begin
        age_next[l] = line_age[l] + FOLD_AGE_BITS'(1);
      end else begin
        age_next[l] = line_age[l];
      end
    end
  end

  // The P1 claim decides late, so both reference counts are formed ahead and the claim only selects one.
  always_comb begin
    for (int l = 0; l < CODE_LINES; l++) begin
      refs_kept[l] = update_here[l] ? line_refs[l] - LINE_REF_BITS'(1) : line_refs[l];
      refs_taken[l] = update_here[l] ? line_refs[l] : line_refs[l] + LINE_REF_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_present <= '0;
      for (int l = 0; l < CODE_LINES; l++) begin
        slot_valid[l] <= '0;
        slot_dirty[l] <= '0;
        line_refs[l] <= '0;
        fill_wait[l] <= '0;
        line_age[l] <= '0;
        line_expired[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < CODE_LINES; l++) begin
        if (line_allocate && claim_here[l]) begin
          line_present[l] <= 1'b1;
          slot_valid[l] <= '0;
          slot_dirty[l] <= '0;
          line_refs[l] <= LINE_REF_BITS'(1);
          fill_wait[l] <= request_bits[l];
          line_age[l] <= '0;
          line_expired[l] <= fold_window == 8'd0;
        end else begin
          slot_valid[l] <= slot_valid[l] | update_bits[l] | fill_bits[l];
          slot_dirty[l] <= (slot_dirty[l] & ~clean_bits[l]) | update_bits[l];
          line_refs[l] <= (line_take && claim_here[l]) ? refs_taken[l] : refs_kept[l];
          fill_wait[l] <= (fill_wait[l] & ~done_bits[l]) | request_bits[l];
          line_age[l] <= age_next[l];
          line_expired[l] <= (fold_window == 8'd0) || (age_next[l] > FOLD_AGE_BITS'(fold_window));
        end
      end
    end
  end

  // Tags load on the late P1 claim, so they use a flop enable rather than a clock gate
  always_ff @(posedge clk) begin
    for (int l = 0; l < CODE_LINES; l++) begin
      if (line_allocate && claim_here[l]) begin
        line_tag[l] <= lookup_tag;
      end
    end
  end

  // Status
  always_comb begin
    any_dirty = 1'b0;
    for (int l = 0; l < CODE_LINES; l++) begin
      any_dirty = any_dirty || line_dirty[l];
    end
  end

  always_comb begin
    quiet = !writeback_pending && (fill_buffer_valid == '0);
    for (int l = 0; l < CODE_LINES; l++) begin
      quiet = quiet && (fill_wait[l] == 2'b00);
    end
  end

  // Checks
  // At the top the partition's reset comes from registers that start in any state, so the checks wait until
  // the partition has been in reset once. The flag is set in an initial block, which synthesis leaves out.
  bit reset_seen;
  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  correction_finds_code : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    correction_valid |-> (correction_slot_valid || correction_same_write || (correction_fill_match != '0)));
  update_on_referenced_line : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    update_valid |-> (line_present[update_line] && (line_refs[update_line] != '0)));
  fill_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fill_valid |-> (fill_ready && fill_wait[fill_line][fill_half]));

endmodule

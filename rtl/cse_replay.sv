// Replay of the particle banks onto the broadcast
//
// Closed banks are replayed in the order they closed, one word a cycle, through the read address
// register, the SRAM, the read data register and the broadcast driver register. A bank holds up to
// SEGMENTS_PER_BANK segments, each the part of one set that landed in it, and the pass walks them in
// order: a configuration word when the settings differ from the last ones broadcast, then the
// particles, with last on the final particle of a closed set or on a flag word alone. A bank is
// admitted once the result banks have a slot for each of its set ends, and from then on only the
// flag spacing delays it, so the feeder can tell exactly when the pass ends.
module cse_replay
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_bank,
  input  logic        segment_write,
  input  logic [SEGMENT_BITS-1:0] segment_index,
  input  logic        segment_flag,
  input  logic        segment_differs,
  input  logic        close,
  input  logic [8:0]  close_count,
  input  logic [SEGMENT_BITS-1:0] close_last_segment,
  input  logic [SEGMENT_BITS:0]   close_flags,
  input  logic [15:0] last_scale,
  input  logic [15:0] last_cutoff_squared,
  output logic [1:0]  bank_writable,
  output logic        ending,
  output logic        may_end,

  input  logic        slot_release,

  output logic [1:0]  read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data [2],

  output logic [63:0] bcast_data,
  output logic        bcast_valid,
  output logic        bcast_config,
  output logic        bcast_last
);

  localparam int RESULT_SLOTS = 2 * SLOTS_PER_BANK;
  localparam int SLOT_BITS = $clog2(RESULT_SLOTS + 1);
  localparam int SPACING_BITS = $clog2(FLAG_SPACING + 1);

  // A word popped from the input queue is written FEEDER_DEPTH cycles later, so the last read of
  // its bank must be sent within READ_WINDOW cycles of the pop.
  localparam int READ_WINDOW = FEEDER_DEPTH - 1;

  // Segment tables, written by the feeder while the bank fills
  logic [8:0]  segment_ends [2][SEGMENTS_PER_BANK];
  logic [SEGMENTS_PER_BANK-1:0] segment_flags [2];
  logic [SEGMENTS_PER_BANK-1:0] segment_changes [2];
  logic [15:0] segment_scales [2][SEGMENTS_PER_BANK];
  logic [15:0] segment_cutoffs [2][SEGMENTS_PER_BANK];

  always_ff @(posedge clk) begin
    if (segment_write) begin
      segment_ends[fill_bank][segment_index] <= close_count;
      segment_flags[fill_bank][segment_index] <= segment_flag;
      segment_changes[fill_bank][segment_index] <= segment_differs;
      segment_scales[fill_bank][segment_index] <= last_scale;
      segment_cutoffs[fill_bank][segment_index] <= last_cutoff_squared;
    end
  end

  // Bank records
  logic [1:0]              bank_closed;
  logic [1:0]              bank_replay;
  logic [8:0]              record_count [2];
  logic [SEGMENT_BITS-1:0] record_last [2];
  logic [SEGMENT_BITS:0]   record_flags [2];

  always_ff @(posedge clk) begin
    if (close) begin
      record_count[fill_bank] <= close_count;
      record_last[fill_bank] <= close_last_segment;
      record_flags[fill_bank] <= close_flags;
    end
  end

  // Pass state
  logic                    run;
  logic                    pass_bank;
  logic [SEGMENT_BITS-1:0] segment;
  logic [8:0]              address;
  logic [8:0]              pass_end;
  logic                    pass_flag;
  logic                    pass_changes;
  logic                    configured;
  logic                    next_bank;
  logic [SPACING_BITS-1:0] since_flag;
  logic [SLOT_BITS-1:0]    reserved;
  logic [15:0]             sent_scale;
  logic [15:0]             sent_cutoff_squared;

  // Item in the read address register
  logic item_config;
  logic item_flag_word;
  logic item_last;

  // Next item
  logic                    admit;
  logic                    active;
  logic                    current_bank;
  logic [SEGMENT_BITS-1:0] current_segment;
  logic [8:0]              current_address;
  logic                    current_configured;
  logic [8:0]              current_end;
  logic                    current_flag;
  logic                    current_changes;
  logic [15:0]             current_scale;
  logic [15:0]             current_cutoff_squared;
  logic                    needs_config;
  logic                    has_read;
  logic                    final_read;
  logic                    flagged;
  logic                    spacing_met;
  logic                    advance;
  logic                    send_config;
  logic                    send_read;
  logic                    send_flag_word;
  logic                    send_last;
  logic                    segment_done;
  logic                    pass_done;

  always_comb begin
    admit = !run & bank_closed[next_bank]
          & ({1'b0, reserved} + (SLOT_BITS + 1)'(record_flags[next_bank]) <= (SLOT_BITS + 1)'(RESULT_SLOTS));
    active = run | admit;
    current_bank = admit ? next_bank : pass_bank;
    current_segment = admit ? '0 : segment;
    current_address = admit ? 9'd0 : address;
    current_configured = !admit & configured;
    current_end = admit ? segment_ends[next_bank][0] : pass_end;
    current_flag = admit ? segment_flags[next_bank][0] : pass_flag;
    current_changes = admit ? segment_changes[next_bank][0] : pass_changes;
    current_scale = segment_scales[current_bank][current_segment];
    current_cutoff_squared = segment_cutoffs[current_bank][current_segment];

    needs_config = current_changes & !current_configured;
    has_read = current_address != current_end;
    final_read = (current_address + 9'd1) == current_end;
    flagged = current_flag & (final_read | !has_read);
    spacing_met = since_flag == SPACING_BITS'(FLAG_SPACING);

    advance = active & !needs_config & (!flagged | spacing_met);
    send_config = active & needs_config;
    send_read = advance & has_read;
    send_flag_word = advance & !has_read & current_flag;
    send_last = advance & flagged;
    segment_done = advance & (final_read | !has_read);
    pass_done = segment_done & (current_segment == record_last[current_bank]);
  end

  // The fill bank may close in the cycle that the running pass sends its last item, or while the
  // replay idles with no closed bank, because its reads then start right after without a gap.
  always_comb begin
    ending = pass_done | (!run & !bank_closed[next_bank]);
  end

  // Banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_closed <= 2'b00;
      bank_replay <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (close & (fill_bank == 1'(bank))) begin
          bank_closed[bank] <= 1'b1;
        end else if (admit & (next_bank == 1'(bank))) begin
          bank_closed[bank] <= 1'b0;
        end
        if (pass_done & (current_bank == 1'(bank))) begin
          bank_replay[bank] <= 1'b0;
        end else if (admit & (next_bank == 1'(bank))) begin
          bank_replay[bank] <= 1'b1;
        end
      end
    end
  end

  // Pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      next_bank <= 1'b0;
      since_flag <= SPACING_BITS'(FLAG_SPACING);
      reserved <= '0;
      sent_scale <= RESET_SCALE;
      sent_cutoff_squared <= RESET_CUTOFF_SQUARED;
    end else begin
      if (active) begin
        run <= !pass_done;
      end
      if (admit) begin
        next_bank <= !next_bank;
      end
      if (send_last) begin
        since_flag <= SPACING_BITS'(1);
      end else if (!spacing_met) begin
        since_flag <= since_flag + SPACING_BITS'(1);
      end
      reserved <= reserved + (admit ? SLOT_BITS'(record_flags[next_bank]) : '0) - SLOT_BITS'(slot_release);
      if (send_config) begin
        sent_scale <= current_scale;
        sent_cutoff_squared <= current_cutoff_squared;
      end
    end
  end

  // The running segment's fields are kept in registers, which keeps the table out of the paths to
  // the feeder. The table of a bank never changes while its pass runs.
  logic [SEGMENT_BITS-1:0] next_segment;

  always_comb begin
    next_segment = current_segment + SEGMENT_BITS'(segment_done);
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      pass_bank <= next_bank;
    end
    if (active) begin
      segment <= next_segment;
      pass_end <= segment_ends[current_bank][next_segment];
      pass_flag <= segment_flags[current_bank][next_segment];
      pass_changes <= segment_changes[current_bank][next_segment];
      address <= current_address + 9'(send_read);
      configured <= !segment_done & (send_config | current_configured);
    end
  end

  // A bank is free for writes once its pass has sent every item, because the feeder also rewrites
  // the segment table that the pass reads. The running pass ends within READ_WINDOW cycles when it
  // is in its last segment and the items left, its configuration word and the flag spacing fit.
  logic [8:0] items_left;
  logic       finishing;

  always_comb begin
    items_left = (address != pass_end) ? pass_end - address : 9'd1;
    finishing = (segment == record_last[pass_bank])
              & ((items_left + 9'(pass_changes & !configured)) <= 9'(READ_WINDOW))
              & (!pass_flag | (since_flag >= SPACING_BITS'(FLAG_SPACING - READ_WINDOW + 1)));
    may_end = !run | ((record_count[pass_bank] - address) <= 9'(READ_WINDOW));
    for (int bank = 0; bank < 2; bank++) begin
      bank_writable[bank] = !bank_closed[bank] & (!bank_replay[bank] | finishing);
    end
  end

  // Read address register, cycle 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      item_config <= 1'b0;
      item_flag_word <= 1'b0;
      item_last <= 1'b0;
    end else begin
      read_enable[0] <= send_read & !current_bank;
      read_enable[1] <= send_read & current_bank;
      item_config <= send_config;
      item_flag_word <= send_flag_word;
      item_last <= send_last;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= current_address[7:0];
  end

  // SRAM read, cycle 1
  logic [1:0]  tag_read;
  logic        tag_config;
  logic        tag_flag_word;
  logic        tag_last;
  logic [31:0] tag_settings;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= 2'b00;
      tag_config <= 1'b0;
      tag_flag_word <= 1'b0;
      tag_last <= 1'b0;
    end else begin
      tag_read <= read_enable;
      tag_config <= item_config;
      tag_flag_word <= item_flag_word;
      tag_last <= item_last;
    end
  end

  always_ff @(posedge clk) begin
    if (item_config) begin
      tag_settings <= {sent_cutoff_squared, sent_scale};
    end
  end

  // Read data register, cycle 2
  logic [63:0] word_data;
  logic        word_valid;
  logic        word_config;
  logic        word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_config <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= (|tag_read) | tag_config | tag_flag_word;
      word_config <= tag_config;
      word_last <= tag_last;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= ({64{tag_read[0]}} & read_data[0])
               | ({64{tag_read[1]}} & read_data[1])
               | ({64{tag_config}} & {32'd0, tag_settings});
  end

  // Broadcast driver register, cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_config <= 1'b0;
      bcast_last <= 1'b0;
    end else begin
      bcast_valid <= word_valid;
      bcast_config <= word_config;
      bcast_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    bcast_data <= word_data;
  end

endmodule

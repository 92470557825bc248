// Replay of the particle banks onto the broadcast
//
// Closed banks are replayed in the order they closed, one word a cycle, through the read address
// register, the SRAM, the read data register and the broadcast driver register. A pass starts with
// a configuration word when its settings differ from the last ones broadcast, and that word may go
// out while the bank still fills, once its settings are fixed. A flagged pass needs a free result
// slot, reserved at admission, and its flagged word waits until FLAG_SPACING cycles after the
// previous one. Nothing else stalls a pass, so the feeder can count the remaining reads of a bank
// exactly and write it once they end in time.
module cse_replay
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close,
  input  logic        close_bank,
  input  logic [8:0]  close_count,
  input  logic        close_flag,
  input  logic [15:0] last_scale,
  input  logic [15:0] last_cutoff_squared,
  input  logic        fill_bank,
  input  logic        set_open,
  output logic [1:0]  bank_writable,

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

  // A word popped from the input queue is written six cycles later, so the last read of its bank
  // must be sent within five.
  localparam int READ_WINDOW = 5;

  // Bank records
  logic [1:0]  bank_closed;
  logic [1:0]  bank_replay;
  logic [8:0]  record_count [2];
  logic [1:0]  record_flag;
  logic [15:0] record_scale [2];
  logic [15:0] record_cutoff_squared [2];

  // Pass state
  logic        run;
  logic        pass_bank;
  logic        pass_flag;
  logic [8:0]  remaining;
  logic [7:0]  address;
  logic        next_bank;
  logic [5:0]  since_flag;
  logic [4:0]  reserved;
  logic [15:0] sent_scale;
  logic [15:0] sent_cutoff_squared;

  // Item in the read address register
  logic        item_config;
  logic        item_flag_word;
  logic        item_last;

  // Settings of the next pass
  logic        settled;
  logic        differs;
  logic [15:0] source_scale;
  logic [15:0] source_cutoff_squared;

  always_comb begin
    settled = bank_closed[next_bank] | ((fill_bank == next_bank) & set_open);
    source_scale = bank_closed[next_bank] ? record_scale[next_bank] : last_scale;
    source_cutoff_squared = bank_closed[next_bank] ? record_cutoff_squared[next_bank] : last_cutoff_squared;
    differs = (source_scale != sent_scale) | (source_cutoff_squared != sent_cutoff_squared);
  end

  // Next item
  logic       admit;
  logic       active;
  logic       current_flag;
  logic       current_bank;
  logic [8:0] current_remaining;
  logic [7:0] current_address;
  logic       spacing_met;
  logic       send_config;
  logic       send_read;
  logic       send_flag_word;
  logic       send_last;
  logic       pass_done;

  always_comb begin
    admit = !run & bank_closed[next_bank] & (!record_flag[next_bank] | (reserved < 5'(RESULT_SLOTS)));
    active = run | admit;
    current_flag = admit ? record_flag[next_bank] : pass_flag;
    current_bank = admit ? next_bank : pass_bank;
    current_remaining = admit ? record_count[next_bank] : remaining;
    current_address = admit ? 8'd0 : address;
    spacing_met = since_flag == 6'(FLAG_SPACING);

    send_config = !run & settled & differs;
    send_read = 1'b0;
    send_flag_word = 1'b0;
    send_last = 1'b0;
    pass_done = 1'b0;
    if (active & !send_config) begin
      if (current_flag & (current_remaining <= 9'd1)) begin
        if (spacing_met) begin
          send_read = current_remaining == 9'd1;
          send_flag_word = current_remaining == 9'd0;
          send_last = 1'b1;
          pass_done = 1'b1;
        end
      end else begin
        send_read = 1'b1;
        pass_done = current_remaining == 9'd1;
      end
    end
  end

  // Banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_closed <= 2'b00;
      bank_replay <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (close & (close_bank == 1'(bank))) begin
          bank_closed[bank] <= 1'b1;
        end else if (admit & (next_bank == 1'(bank))) begin
          bank_closed[bank] <= 1'b0;
        end
        if (send_read & pass_done & (current_bank == 1'(bank))) begin
          bank_replay[bank] <= 1'b0;
        end else if (admit & (next_bank == 1'(bank))) begin
          bank_replay[bank] <= record_count[bank] != 9'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      record_count[close_bank] <= close_count;
      record_flag[close_bank] <= close_flag;
      record_scale[close_bank] <= last_scale;
      record_cutoff_squared[close_bank] <= last_cutoff_squared;
    end
  end

  // Pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      next_bank <= 1'b0;
      since_flag <= 6'(FLAG_SPACING);
      reserved <= 5'd0;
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
        since_flag <= 6'd1;
      end else if (!spacing_met) begin
        since_flag <= since_flag + 6'd1;
      end
      reserved <= reserved + 5'(admit & record_flag[next_bank]) - 5'(slot_release);
      if (send_config) begin
        sent_scale <= source_scale;
        sent_cutoff_squared <= source_cutoff_squared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      pass_bank <= next_bank;
      pass_flag <= record_flag[next_bank];
    end
    if (active) begin
      remaining <= current_remaining - 9'(send_read);
      address <= current_address + 8'(send_read);
    end
  end

  // Writes may start once the running pass has sent its last read of the bank
  logic finishing;

  always_comb begin
    finishing = (remaining <= 9'(READ_WINDOW)) & (!pass_flag | (since_flag >= 6'(FLAG_SPACING - READ_WINDOW + 1)));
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
    read_address <= current_address;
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

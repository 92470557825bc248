// Streamer from the result banks to m_axis
//
// Complete sets are read in order, one 256-bit word at a time, into a holding register and then a
// word register that is sent as four 64-bit beats. At most two words are held or in flight, which
// covers the two-cycle read and keeps one beat a cycle. The beats pass a skid buffer, so m_axis
// comes straight from registers, and a slot is released after the last beat of its set is taken.
module cse_streamer
  import cse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         synced_n,

  input  logic         set_complete,
  input  logic         write_request,
  input  logic         write_request_bank,
  output logic [1:0]   read_enable,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data [2],

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         slot_release
);

  localparam int LAST_SLOT_BASE = (SLOTS_PER_BANK - 1) * WORDS_PER_SET;
  localparam int WORD_BITS = $clog2(WORDS_PER_SET);

  // Every slot of both banks can hold a complete set
  localparam int COMPLETE_BITS = $clog2(2 * SLOTS_PER_BANK + 1);

  // Read position
  logic [COMPLETE_BITS-1:0] complete_sets;
  logic                     read_bank;
  logic [5:0]               read_slot_base;
  logic [WORD_BITS-1:0]     read_word;
  logic                     last_word;
  logic                     read_last;

  // Words held
  logic [1:0]   data_read;
  logic         data_last;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_last;
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic [1:0]   beat;

  // Skid register
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  logic        beat_move;
  logic        word_leaving;
  logic        hold_move;
  logic [2:0]  words_held;
  logic        read_now;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        output_load;

  always_comb begin
    beat_move = word_valid & !skid_valid;
    word_leaving = beat_move & (beat == 2'd3);
    hold_move = hold_valid & (!word_valid | word_leaving);
    words_held = 3'(|read_enable) + 3'(|data_read) + 3'(hold_valid) + 3'(word_valid);
    last_word = read_word == WORD_BITS'(WORDS_PER_SET - 1);

    // The collector's write wins the bank, so the read waits a cycle
    read_now = (complete_sets != '0)
             & (words_held < 3'd2 + 3'(word_leaving))
             & !(write_request & (write_request_bank == read_bank));

    beat_data = word_data[64*beat +: 64];
    beat_last = word_last & (beat == 2'd3);
    output_load = !m_axis_tvalid | m_axis_tready;
  end

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_sets <= '0;
      read_bank <= 1'b0;
      read_slot_base <= 6'd0;
      read_word <= '0;
      read_enable <= 2'b00;
    end else begin
      complete_sets <= complete_sets + COMPLETE_BITS'(set_complete) - COMPLETE_BITS'(read_now & last_word);
      if (read_now) begin
        if (last_word) begin
          read_word <= '0;
          read_bank <= !read_bank;
          if (read_bank) begin
            read_slot_base <= (read_slot_base == 6'(LAST_SLOT_BASE)) ? 6'd0 : read_slot_base + 6'(WORDS_PER_SET);
          end
        end else begin
          read_word <= read_word + 1'b1;
        end
      end
      read_enable[0] <= read_now & !read_bank;
      read_enable[1] <= read_now & read_bank;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_slot_base + 6'(read_word);
    read_last <= last_word;
  end

  // Read data, holding and word registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read <= 2'b00;
      hold_valid <= 1'b0;
      word_valid <= 1'b0;
      beat <= 2'd0;
    end else begin
      data_read <= read_enable;
      hold_valid <= (|data_read) | (hold_valid & !hold_move);
      if (hold_move) begin
        word_valid <= 1'b1;
        beat <= 2'd0;
      end else begin
        if (word_leaving) begin
          word_valid <= 1'b0;
        end
        if (beat_move) begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    data_last <= read_last;
    if (|data_read) begin
      hold_data <= data_read[1] ? read_data[1] : read_data[0];
      hold_last <= data_last;
    end
    if (hold_move) begin
      word_data <= hold_data;
      word_last <= hold_last;
    end
  end

  // Output skid buffer. Valid follows the synchroniser, so it is low in every cycle of internal reset.
  always_ff @(posedge clk) begin
    if (!rst_n | !synced_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= skid_valid | beat_move;
        m_axis_tlast <= skid_valid ? skid_last : (beat_move & beat_last);
        skid_valid <= 1'b0;
      end else if (beat_move) begin
        skid_valid <= 1'b1;
      end
      slot_release <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= skid_valid ? skid_data : beat_data;
    end
    if (!output_load & beat_move) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule

// Collector of both rows' drain words into the result banks
//
// Both rows drain in step, so the lower and upper row words of one cycle form a pair. Four pairs
// fill one result bank word, pair j at bits 64j up and the lower row in the low half of each pair.
// A set of BEATS_PER_SET pairs takes one slot, sets alternate between the two result banks, and
// the streamer is told when the last word of a set is written.
module cse_collector
  import cse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  lower_data,
  input  logic         lower_valid,
  input  logic [31:0]  upper_data,

  output logic         write_request,
  output logic         write_request_bank,
  output logic [1:0]   write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  output logic         set_complete
);

  localparam int LAST_SLOT_BASE = (SLOTS_PER_BANK - 1) * WORDS_PER_SET;
  localparam int WORD_BITS = $clog2(WORDS_PER_SET);

  // Drain capture
  logic        capture_valid;
  logic [63:0] capture_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lower_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_pair <= {upper_data, lower_data};
  end

  // Packing
  logic [1:0] pair_index;
  logic [WORD_BITS-1:0] word_index;
  logic       set_bank;
  logic [5:0] slot_base;
  logic       set_done;

  always_comb begin
    write_request = capture_valid & (pair_index == 2'd3);
    write_request_bank = set_bank;
    set_done = write_request & (word_index == WORD_BITS'(WORDS_PER_SET - 1));
  end

  // Each pair lane is written through its own constant slice. Yosys turns a variable-index
  // slice write into a negative-offset part-select, which Verilator 5.046 reads as all zeros.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PAIRS_PER_WORD; lane++) begin
      if (capture_valid & (pair_index == 2'(lane))) begin
        write_data[64*lane +: 64] <= capture_pair;
      end
    end
  end

  // Word position in the result banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= 2'd0;
      word_index <= '0;
      set_bank <= 1'b0;
      slot_base <= 6'd0;
    end else begin
      if (capture_valid) begin
        pair_index <= pair_index + 2'd1;
      end
      if (set_done) begin
        word_index <= '0;
        set_bank <= !set_bank;
        if (set_bank) begin
          slot_base <= (slot_base == 6'(LAST_SLOT_BASE)) ? 6'd0 : slot_base + 6'(WORDS_PER_SET);
        end
      end else if (write_request) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  // Result bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      set_complete <= 1'b0;
    end else begin
      write_enable[0] <= write_request & !set_bank;
      write_enable[1] <= write_request & set_bank;
      set_complete <= set_done;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= slot_base + 6'(word_index);
  end

endmodule

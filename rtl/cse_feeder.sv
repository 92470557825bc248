// Feeder from the input queue to the particle banks
//
// A word popped from the input queue passes subtract, three multiply stages and the reach test,
// and survivors are written into the fill bank at the last stage, in stream order. Configuration
// words ride the same pipeline so that every stage meets the settings in stream position. A bank
// may hold the end of one set and the start of the next, and it is handed to the replay when it is
// full, when its table of set ends is full, or as soon as the replay would otherwise run dry. The
// head is popped only when the bank that its write or set end lands in will be free of replay reads
// by then.
module cse_feeder
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_config,
  input  logic        head_last,
  output logic        head_pop,

  input  logic [47:0] origin,
  input  logic [15:0] multiply_scale,
  input  logic [16:0] reach_low,
  input  logic [19:0] reach_high_xy,
  input  logic [19:0] reach_high_z,
  output logic        origin_load,
  output logic        stage_scale [1:5],
  output logic        stage_cutoff [1:5],
  output logic [15:0] stage_value [1:5],

  input  logic [1:0]  bank_writable,
  input  logic        replay_ending,
  input  logic        replay_may_end,
  output logic        fill_bank,
  output logic        close,
  output logic [8:0]  close_count,
  output logic [SEGMENT_BITS-1:0] close_last_segment,
  output logic [SEGMENT_BITS:0]   close_flags,
  input  logic [15:0] last_scale,
  input  logic [15:0] last_cutoff_squared,
  output logic        segment_write,
  output logic [SEGMENT_BITS-1:0] segment_index,
  output logic        segment_flag,
  output logic        segment_differs,

  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  // Round to nearest even on 8 fraction bits, then clamp to signed 16 bits
  function automatic logic [15:0] narrow(input logic [32:0] product);
    logic        round_up;
    logic [24:0] rounded;
    round_up = product[7] & (product[8] | (product[6:0] != 7'd0));
    rounded = product[32:8] + {24'd0, round_up};
    if (!rounded[24] & (rounded[23:15] != 9'd0)) begin
      narrow = 16'h7fff;
    end else if (rounded[24] & (rounded[23:15] != 9'h1ff)) begin
      narrow = 16'h8000;
    end else begin
      narrow = rounded[15:0];
    end
  endfunction

  // Inclusive reach test on the full product
  function automatic logic in_reach(input logic [32:0] product, input logic [16:0] low, input logic [19:0] high);
    in_reach = ($signed(product) >= $signed({{8{low[16]}}, low, 8'd0})) & ($signed(product) <= $signed({5'd0, high, 8'd0}));
  endfunction

  // Pipeline tags of stages 1 to 5, ahead of the write stage
  logic [4:1] stage_particle;
  logic [5:1] stage_closes;
  logic [5:1] scale_tag;
  logic [5:1] cutoff_tag;
  logic       config_end_behind;
  logic       pull_end;

  always_comb begin
    for (int stage = 1; stage <= 5; stage++) begin
      stage_scale[stage] = scale_tag[stage];
      stage_cutoff[stage] = cutoff_tag[stage];
    end
  end

  // Set tracking in stream order at the queue head
  logic       stream_open;
  logic       head_closes;
  logic [3:0] head_select;

  always_comb begin
    head_select = head_data[63:60];
    head_closes = head_config ? stream_open : head_last;
    origin_load = head_pop & head_config & (head_select == SELECT_ORIGIN);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
      stage_particle <= '0;
      stage_closes <= '0;
      scale_tag <= '0;
      cutoff_tag <= '0;
    end else begin
      if (head_pop) begin
        stream_open <= !head_config & !head_last;
      end
      stage_particle <= {stage_particle[3:1], head_pop & !head_config};
      stage_closes <= {stage_closes[4] & !pull_end, stage_closes[3:1], head_pop & head_closes};
      scale_tag <= {scale_tag[4:1], head_pop & head_config & (head_select == SELECT_SCALE)};
      cutoff_tag <= {cutoff_tag[4:1], head_pop & head_config & (head_select == SELECT_CUTOFF)};
    end
  end

  // Charge, or the setting of a configuration word
  always_ff @(posedge clk) begin
    stage_value[1] <= head_config ? head_data[15:0] : head_data[63:48];
    for (int stage = 2; stage <= 5; stage++) begin
      stage_value[stage] <= stage_value[stage - 1];
    end
  end

  // Stage 1, offsets from the origin in signed Q9.8
  logic [16:0] offset [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offset[axis] <= {1'b0, head_data[16*axis +: 16]} - {1'b0, origin[16*axis +: 16]};
    end
  end

  // Stage 2, partial products over the four nibbles of the scale
  logic [20:0] partial [3][4];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[axis][nibble] <= 21'($signed(offset[axis]) * $signed({1'b0, multiply_scale[4*nibble +: 4]}));
      end
    end
  end

  // Stage 3, products over the two bytes of the scale
  logic [24:0] byte_product [3][2];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int half = 0; half < 2; half++) begin
        byte_product[axis][half] <= {{4{partial[axis][2*half][20]}}, partial[axis][2*half]}
                                  + {partial[axis][2*half + 1], 4'd0};
      end
    end
  end

  // Stage 4, scaled offsets in signed Q13.20
  logic [32:0] scaled [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      scaled[axis] <= {{8{byte_product[axis][0][24]}}, byte_product[axis][0]} + {byte_product[axis][1], 8'd0};
    end
  end

  // Stage 5, reach test and narrowing
  logic        survive;
  logic [47:0] offsets_narrow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survive <= 1'b0;
    end else begin
      survive <= stage_particle[4]
               & in_reach(scaled[0], reach_low, reach_high_xy)
               & in_reach(scaled[1], reach_low, reach_high_xy)
               & in_reach(scaled[2], reach_low, reach_high_z);
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offsets_narrow[16*axis +: 16] <= narrow(scaled[axis]);
    end
  end

  // Bank close at the write stage. A set end takes the next entry of the bank's table, and the part
  // of an open set written so far is kept in the entry after it, rewritten with every survivor, in
  // case the bank closes before the set ends. Besides a full bank or a full table, a bank that holds
  // anything closes as soon as the replay has nothing else to read.
  logic [7:0]              fill_count;
  logic [SEGMENT_BITS-1:0] set_ends;
  logic                    open_part;
  logic                    full;
  logic                    table_full;
  logic                    holds;
  logic                    tail;
  logic                    set_end;

  // A configuration word right behind the write stage that closes the open set writes its set end a
  // cycle early, so a bank that closes in this cycle takes the set end along and the flag rides on
  // the last particle. Left to the next bank it would become a flag word alone, a broadcast cycle
  // that a closing scale or cutoff word never gives back. Without a close the word rewrites the same
  // entry a cycle later, and its bank is already free of replay reads.
  always_comb begin
    config_end_behind = stage_closes[4] & !stage_particle[4];
    set_end = stage_closes[5] | config_end_behind;
    close_count = {1'b0, fill_count} + {8'd0, survive};
    full = survive & (fill_count == 8'(PARTICLE_DEPTH - 1));
    table_full = stage_closes[5] & (set_ends == SEGMENT_BITS'(SEGMENTS_PER_BANK - 1));
    holds = (fill_count != 8'd0) | (set_ends != '0) | survive | stage_closes[5];
    close = full | table_full | (replay_ending & holds);
    pull_end = close & config_end_behind;
    tail = !stage_closes[5] & (open_part | survive);
    segment_write = survive | set_end;
    segment_index = set_ends;
    segment_flag = set_end;
    close_last_segment = (set_end | tail) ? set_ends : set_ends - 1'b1;
    close_flags = {1'b0, set_ends} + {{SEGMENT_BITS{1'b0}}, set_end};
  end

  // Settings of the segment before in replay order. Every segment leaves its settings on the
  // broadcast, so a segment needs a configuration word exactly when its own differ from these.
  logic [15:0] previous_scale;
  logic [15:0] previous_cutoff_squared;

  always_comb begin
    segment_differs = (last_scale != previous_scale) | (last_cutoff_squared != previous_cutoff_squared);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_scale <= RESET_SCALE;
      previous_cutoff_squared <= RESET_CUTOFF_SQUARED;
    end else if (stage_closes[5] | (close & (tail | config_end_behind))) begin
      previous_scale <= last_scale;
      previous_cutoff_squared <= last_cutoff_squared;
    end
  end

  // Stage 6, particle bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      fill_bank <= 1'b0;
      fill_count <= 8'd0;
      set_ends <= '0;
      open_part <= 1'b0;
    end else begin
      write_enable[0] <= survive & !fill_bank;
      write_enable[1] <= survive & fill_bank;
      if (close) begin
        fill_bank <= !fill_bank;
        fill_count <= 8'd0;
        set_ends <= '0;
        open_part <= 1'b0;
      end else begin
        if (survive) begin
          fill_count <= fill_count + 8'd1;
        end
        if (stage_closes[5]) begin
          set_ends <= set_ends + 1'b1;
        end
        open_part <= tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= fill_count;
    write_data <= {stage_value[5], offsets_narrow};
  end

  // Acceptance. The head is written FEEDER_DEPTH cycles after its pop, into the fill bank, or into
  // the other one when a word ahead takes the fill bank's last slot or table entry. A close because
  // the replay runs dry needs no check, as it only comes once the other bank is free for every word
  // behind it. Such a close starts a fresh table, so a full table of set ends behind a possible one
  // could close the other bank again, and the head waits.
  logic [5:1] particle_ahead;
  logic [2:0] closes_ahead;
  logic [2:0] closes_behind;
  logic [3:0] particles_ahead;
  logic [3:0] set_ends_ahead;
  logic       may_fill;
  logic       accept;

  always_comb begin
    particle_ahead = {survive, stage_particle[4:1]};
    closes_ahead = 3'd0;
    closes_behind = 3'd0;
    particles_ahead = 4'd0;
    for (int stage = 1; stage <= 5; stage++) begin
      closes_ahead = closes_ahead + {2'd0, stage_closes[stage]};
      particles_ahead = particles_ahead + {3'd0, particle_ahead[stage]};
    end
    for (int stage = 1; stage <= 4; stage++) begin
      closes_behind = closes_behind + {2'd0, stage_closes[stage]};
    end
    set_ends_ahead = 4'(set_ends) + {1'b0, closes_ahead};
    may_fill = ({1'b0, fill_count} + {5'd0, particles_ahead}) >= 9'(PARTICLE_DEPTH);
    if (may_fill) begin
      accept = (closes_ahead == 3'd0) & bank_writable[fill_bank] & bank_writable[!fill_bank];
    end else if (set_ends_ahead < 4'(SEGMENTS_PER_BANK)) begin
      accept = bank_writable[fill_bank];
    end else if (set_ends_ahead < 4'(2 * SEGMENTS_PER_BANK)) begin
      accept = bank_writable[!fill_bank] & !(replay_may_end & ({1'b0, closes_behind} >= 4'(SEGMENTS_PER_BANK)));
    end else begin
      accept = 1'b0;
    end
    head_pop = head_valid & accept;
  end

endmodule

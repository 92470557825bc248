// Feeder from the input queue to the particle banks
//
// A word popped from the input queue passes subtract, three multiply stages and the reach test,
// and survivors are written into the fill bank at the last stage, in stream order. Configuration
// words ride the same pipeline so that every stage meets the settings in stream position, and a
// closing word or a full bank hands the bank over to the replay. The head is popped only when,
// should it be a surviving particle, its bank will be free of replay reads by the cycle it is written.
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
  output logic        fill_bank,
  output logic        set_open,
  output logic        close,
  output logic        close_bank,
  output logic [8:0]  close_count,
  output logic        close_flag,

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
  logic [5:1] stage_valid;
  logic [5:1] stage_particle;
  logic [5:1] stage_last;
  logic [5:1] stage_closes;
  logic [5:1] scale_tag;
  logic [5:1] cutoff_tag;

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
      stage_valid <= '0;
      stage_particle <= '0;
      stage_last <= '0;
      stage_closes <= '0;
      scale_tag <= '0;
      cutoff_tag <= '0;
    end else begin
      if (head_pop) begin
        stream_open <= !head_config & !head_last;
      end
      stage_valid <= {stage_valid[4:1], head_pop};
      stage_particle <= {stage_particle[4:1], head_pop & !head_config};
      stage_last <= {stage_last[4:1], head_pop & !head_config & head_last};
      stage_closes <= {stage_closes[4:1], head_pop & head_closes};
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

  // Bank close at the write stage
  logic [7:0] fill_count;
  logic       full;

  always_comb begin
    full = survive & (fill_count == 8'(PARTICLE_DEPTH - 1));
    close = stage_closes[5] | full;
    close_bank = fill_bank;
    close_count = {1'b0, fill_count} + {8'd0, survive};
    close_flag = stage_closes[5];
  end

  // Stage 6, particle bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      fill_bank <= 1'b0;
      fill_count <= 8'd0;
      set_open <= 1'b0;
    end else begin
      write_enable[0] <= survive & !fill_bank;
      write_enable[1] <= survive & fill_bank;
      if (close) begin
        fill_bank <= !fill_bank;
        fill_count <= 8'd0;
      end else if (survive) begin
        fill_count <= fill_count + 8'd1;
      end
      if (stage_valid[5]) begin
        set_open <= stage_particle[5] & !stage_last[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= fill_count;
    write_data <= {stage_value[5], offsets_narrow};
  end

  // Acceptance. Words in stages 1 to 5 may close the fill bank before the head is written, a
  // closing word always and a particle when it fills the bank. The head goes to the fill bank, or
  // to the other one after one close, and two closes ahead of it stall the queue.
  logic [5:1] particle_ahead;
  logic [5:1] close_behind;
  logic [2:0] closes_ahead;
  logic [2:0] particles_ahead;
  logic [2:0] particles_before_close;
  logic       may_fill;
  logic       fills_before_close;
  logic       accept;

  always_comb begin
    particle_ahead = {survive, stage_particle[4:1]};
    close_behind[1] = 1'b0;
    close_behind[2] = stage_closes[1];
    close_behind[3] = |stage_closes[2:1];
    close_behind[4] = |stage_closes[3:1];
    close_behind[5] = |stage_closes[4:1];
    closes_ahead = 3'd0;
    particles_ahead = 3'd0;
    particles_before_close = 3'd0;
    for (int stage = 1; stage <= 5; stage++) begin
      closes_ahead = closes_ahead + {2'd0, stage_closes[stage]};
      particles_ahead = particles_ahead + {2'd0, particle_ahead[stage]};
      particles_before_close = particles_before_close + {2'd0, particle_ahead[stage] & close_behind[stage]};
    end
    may_fill = ({1'b0, fill_count} + {6'd0, particles_ahead}) >= 9'(PARTICLE_DEPTH);
    fills_before_close = ({1'b0, fill_count} + {6'd0, particles_before_close}) >= 9'(PARTICLE_DEPTH);
    if (closes_ahead == 3'd0) begin
      accept = bank_writable[fill_bank] & (!may_fill | bank_writable[!fill_bank]);
    end else if (closes_ahead == 3'd1) begin
      accept = !fills_before_close & bank_writable[!fill_bank];
    end else begin
      accept = 1'b0;
    end
    head_pop = head_valid & accept;
  end

endmodule

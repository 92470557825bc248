// Settings of the feeder, one copy per stage that uses them
//
// Configuration words travel down the feeder pipeline in stream position, and each copy below is
// updated on the edge at which the word leaves the stage that reads it. The origin serves the
// subtract, one scale the multiply, the reach bounds the reach test, and the last scale and cutoff
// squared are those of the write stage, which a closing bank records. The cutoff squared is worked
// out in four stages that follow the cutoff word down the pipeline.
module cse_config
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        origin_load,
  input  logic [47:0] origin_value,
  input  logic        stage_scale [1:5],
  input  logic        stage_cutoff [1:5],
  input  logic [15:0] stage_value [1:5],

  output logic [47:0] origin,
  output logic [15:0] multiply_scale,
  output logic [16:0] reach_low,
  output logic [19:0] reach_high_xy,
  output logic [19:0] reach_high_z,
  output logic [15:0] last_scale,
  output logic [15:0] last_cutoff_squared
);

  localparam int Z_SPAN = 2 * POINT_DEPTH - 1;
  localparam logic [19:0] RESET_HIGH_XY = 20'(3 * RESET_SCALE + RESET_CUTOFF);
  localparam logic [19:0] RESET_HIGH_Z = 20'(Z_SPAN * RESET_SCALE + RESET_CUTOFF);
  localparam logic [16:0] RESET_LOW = 17'(-RESET_CUTOFF);

  // Subtract and multiply copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin <= 48'd0;
      multiply_scale <= RESET_SCALE;
    end else begin
      if (origin_load) begin
        origin <= origin_value;
      end
      if (stage_scale[1]) begin
        multiply_scale <= stage_value[1];
      end
    end
  end

  // Reach bounds, for the test between stages 4 and 5. The scale multiples are taken one stage
  // earlier, so that the bounds register sees a single add.
  logic [19:0] reach_triple;
  logic [19:0] reach_span;
  logic [15:0] reach_cutoff;
  logic [15:0] reach_cutoff_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_triple <= 20'(3 * RESET_SCALE);
      reach_span <= 20'(Z_SPAN * RESET_SCALE);
    end else if (stage_scale[3]) begin
      reach_triple <= 20'(3 * stage_value[3]);
      reach_span <= 20'(Z_SPAN * stage_value[3]);
    end
  end

  always_comb begin
    reach_cutoff_next = stage_cutoff[4] ? stage_value[4] : reach_cutoff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_cutoff <= RESET_CUTOFF;
      reach_low <= RESET_LOW;
      reach_high_xy <= RESET_HIGH_XY;
      reach_high_z <= RESET_HIGH_Z;
    end else if (stage_scale[4] | stage_cutoff[4]) begin
      reach_cutoff <= reach_cutoff_next;
      reach_low <= -{1'b0, reach_cutoff_next};
      reach_high_xy <= reach_triple + {4'd0, reach_cutoff_next};
      reach_high_z <= reach_span + {4'd0, reach_cutoff_next};
    end
  end

  // Cutoff squared over four stages
  logic [19:0] square_partial [4];
  logic [23:0] square_half [2];
  logic [31:0] square;
  logic        square_round_up;
  logic [19:0] square_rounded;
  logic [15:0] cutoff_squared;

  always_ff @(posedge clk) begin
    if (stage_cutoff[1]) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        square_partial[nibble] <= stage_value[1] * {16'd0, stage_value[1][4*nibble +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_cutoff[2]) begin
      for (int half = 0; half < 2; half++) begin
        square_half[half] <= {4'd0, square_partial[2*half]} + {square_partial[2*half + 1], 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_cutoff[3]) begin
      square <= {8'd0, square_half[0]} + {square_half[1], 8'd0};
    end
  end

  // A 16-bit radius squares to at most 2^32 - 2^17 + 1, so the rounded value fits 20 bits
  always_comb begin
    square_round_up = square[11] & (square[12] | (square[10:0] != 11'd0));
    square_rounded = square[31:12] + {19'd0, square_round_up};
  end

  always_ff @(posedge clk) begin
    if (stage_cutoff[4]) begin
      cutoff_squared <= (square_rounded > 20'h08000) ? 16'h8000 : square_rounded[15:0];
    end
  end

  // Write stage copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_scale <= RESET_SCALE;
      last_cutoff_squared <= RESET_CUTOFF_SQUARED;
    end else begin
      if (stage_scale[5]) begin
        last_scale <= stage_value[5];
      end
      if (stage_cutoff[5]) begin
        last_cutoff_squared <= cutoff_squared;
      end
    end
  end

endmodule

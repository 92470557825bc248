// The point adds the three squared axis distances that the tile shares among its points, and the
// next stage compares the sum with the cutoff squared while it looks up exp(-r2) in the value and
// slope table. Both multipliers take two multiplier bits at a time and select 0, 1, 2 or 3 times
// the multiplicand, so no partial product sums more than three rows. The end-of-pass flag swaps
// the accumulator plus the flagged word's own product into the shadow.
module cse_point (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sum stage
  input  logic [15:0] square_x,
  input  logic [15:0] square_y,
  input  logic [15:0] square_z,

  // Table stage
  input  logic        table_valid,
  input  logic [15:0] cutoff_squared,

  // Product stage
  input  logic [15:0] charge,
  input  logic [17:0] charge_triple,

  // Accumulate stage
  input  logic        swap,

  // Drain chain
  input  logic        shift,
  input  logic [31:0] east_result,
  input  logic        east_valid,
  output logic [31:0] result,
  output logic        result_valid
);

  import cse_exp_table_pkg::exp_entry;
  import cse_exp_table_pkg::exp_slope_triple;

  // Sum
  logic [17:0] r2_sum;
  logic        sum_large;
  logic        sum_top;
  logic [4:0]  sum_index_inverted;
  logic [9:0]  sum_fraction;

  always_comb begin
    r2_sum = {2'b00, square_x} + {2'b00, square_y} + {2'b00, square_z};
  end

  // The index is stored inverted to keep the table in its own stage. Synthesis would otherwise
  // merge a plain address register into the table as a read port and put the table in this stage.
  always_ff @(posedge clk) begin
    sum_large <= r2_sum[17:16] != 2'b00;
    sum_top <= r2_sum[15];
    sum_index_inverted <= ~r2_sum[14:10];
    sum_fraction <= r2_sum[9:0];
  end

  // Compare and table
  // A saturated r2 is at least 65535 and never below the cutoff, so the unsaturated sum compares
  // the same, and only a match ever uses the index and fraction.
  logic [15:0] r2;
  logic        match;
  logic [31:0] entry;
  logic [17:0] triple;
  logic        table_match;
  logic [15:0] table_slope;
  logic [17:0] table_triple;
  logic [15:0] table_value;
  logic [9:0]  table_fraction;

  always_comb begin
    r2 = {sum_top, ~sum_index_inverted, sum_fraction};
    match = table_valid & ~sum_large & (r2 < cutoff_squared);
    entry = exp_entry(~sum_index_inverted);
    triple = exp_slope_triple(~sum_index_inverted);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_match <= 1'b0;
    end else begin
      table_match <= match;
    end
  end

  // A miss forces the fraction and then the value to zero, so its weight and product come out
  // zero and the swap can add the product without a further select. The compare then drives ten
  // gates here rather than every table bit.
  always_ff @(posedge clk) begin
    table_slope <= entry[31:16];
    table_triple <= triple;
    table_value <= entry[15:0];
    table_fraction <= sum_fraction & {10{match}};
  end

  // Interpolation, partial products
  logic [17:0] slope_multiple [5];
  logic        interpolate_match;
  logic [19:0] interpolate_high;
  logic [19:0] interpolate_middle;
  logic [17:0] interpolate_low;
  logic [15:0] interpolate_value;

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      case (table_fraction[2 * digit +: 2])
        2'd0: slope_multiple[digit] = 18'd0;
        2'd1: slope_multiple[digit] = {2'b00, table_slope};
        2'd2: slope_multiple[digit] = {1'b0, table_slope, 1'b0};
        default: slope_multiple[digit] = table_triple;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolate_match <= 1'b0;
    end else begin
      interpolate_match <= table_match;
    end
  end

  always_ff @(posedge clk) begin
    interpolate_high <= {slope_multiple[4], 2'd0} + {2'd0, slope_multiple[3]};
    interpolate_middle <= {slope_multiple[2], 2'd0} + {2'd0, slope_multiple[1]};
    interpolate_low <= slope_multiple[0];
    interpolate_value <= table_value & {16{table_match}};
  end

  // Interpolation, round and subtract
  // The weight is value - rne(slope * fraction, 10). One carry chain gives the half-up result
  // (value * 1024 + 511 - slope * fraction) >> 10. An exact tie that rounded to an odd step is
  // corrected in the next stage, which multiplies by the weight plus one.
  logic [25:0] weight_sum;
  logic        weight_tie;
  logic        weight_match;
  logic [15:0] weight;
  logic        weight_increment;

  always_comb begin
    weight_sum = {interpolate_value, 10'd0}
               + ~{interpolate_high, 6'd0}
               + ~{4'd0, interpolate_middle, 2'd0}
               + ~{8'd0, interpolate_low}
               + 26'd514;
    weight_tie = weight_sum[9:0] == 10'h3ff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_match <= 1'b0;
    end else begin
      weight_match <= interpolate_match;
    end
  end

  always_ff @(posedge clk) begin
    weight <= weight_sum[25:10];
    weight_increment <= weight_tie & (interpolate_value[0] ^ weight_sum[10]);
  end

  // Product, partial products
  // The lowest digit also takes the tie increment, so it selects up to 4 times the charge.
  logic signed [15:0] charge_signed;
  logic signed [17:0] charge_triple_signed;
  logic        [2:0]  low_digit;
  logic signed [18:0] charge_multiple [8];
  logic               product_match;
  logic signed [21:0] product_high;
  logic signed [21:0] product_middle;
  logic signed [21:0] product_low;

  always_comb begin
    charge_signed = charge;
    charge_triple_signed = charge_triple;
    low_digit = {1'b0, weight[1:0]} + {2'b00, weight_increment};
    case (low_digit)
      3'd0: charge_multiple[0] = 19'sd0;
      3'd1: charge_multiple[0] = 19'(charge_signed);
      3'd2: charge_multiple[0] = 19'(charge_signed) <<< 1;
      3'd3: charge_multiple[0] = 19'(charge_triple_signed);
      default: charge_multiple[0] = 19'(charge_signed) <<< 2;
    endcase
    for (int digit = 1; digit < 8; digit++) begin
      case (weight[2 * digit +: 2])
        2'd0: charge_multiple[digit] = 19'sd0;
        2'd1: charge_multiple[digit] = 19'(charge_signed);
        2'd2: charge_multiple[digit] = 19'(charge_signed) <<< 1;
        default: charge_multiple[digit] = 19'(charge_triple_signed);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_match <= 1'b0;
    end else begin
      product_match <= weight_match;
    end
  end

  always_ff @(posedge clk) begin
    product_high <= (22'(charge_multiple[7]) <<< 4)
                  + (22'(charge_multiple[6]) <<< 2)
                  + 22'(charge_multiple[5]);
    product_middle <= (22'(charge_multiple[4]) <<< 4)
                    + (22'(charge_multiple[3]) <<< 2)
                    + 22'(charge_multiple[2]);
    product_low <= (22'(charge_multiple[1]) <<< 2)
                 + 22'(charge_multiple[0]);
  end

  // Product, round to 24 bits
  logic signed [31:0] product_full;
  logic signed [23:0] product_half_up;
  logic               product_tie;
  logic               gated_match;
  logic signed [23:0] gated_product;

  always_comb begin
    product_full = (32'(product_high) <<< 10)
                 + (32'(product_middle) <<< 4)
                 + 32'(product_low)
                 + 32'sd128;
    product_half_up = product_full[31:8];
    product_tie = product_full[7:0] == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gated_match <= 1'b0;
    end else begin
      gated_match <= product_match;
    end
  end

  always_ff @(posedge clk) begin
    gated_product <= {product_half_up[23:1], product_half_up[0] & ~product_tie};
  end

  // Accumulate and swap
  logic        accumulate_clk;
  logic        shadow_clk;
  logic [31:0] accumulator;
  logic [31:0] accumulator_sum;

  // Both gates open during reset, because the reset is synchronous and must see a clock edge.
  cse_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (gated_match | swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  cse_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shift | swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_comb begin
    accumulator_sum = accumulator + 32'(gated_product);
  end

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n || swap) begin
      accumulator <= 32'd0;
    end else begin
      accumulator <= accumulator_sum;
    end
  end

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      result <= 32'd0;
      result_valid <= 1'b0;
    end else if (swap) begin
      result <= accumulator_sum;
      result_valid <= 1'b1;
    end else begin
      result <= east_result;
      result_valid <= east_valid;
    end
  end

endmodule

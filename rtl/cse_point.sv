// The point adds the three squared axis distances that the tile shares among its points and
// compares the sum with the cutoff squared. A match looks up exp(-r2) in the value and slope
// table, interpolates on the fraction and multiplies by the charge, each multiplier split into
// two partial products across a stage boundary. The end-of-pass flag swaps the accumulator plus
// the flagged word's own product into the shadow, which is one stage of the tile's drain chain.
module cse_point (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sum and compare stage
  input  logic [15:0] square_x,
  input  logic [15:0] square_y,
  input  logic [15:0] square_z,
  input  logic        compare_valid,
  input  logic [15:0] cutoff_squared,

  // Product stage
  input  logic [15:0] charge,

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

  // Sum and compare
  logic [17:0] r2_sum;
  logic        below_cutoff;
  logic        sum_match;
  logic [4:0]  sum_index_inverted;
  logic [9:0]  sum_fraction;

  always_comb begin
    r2_sum = {2'b00, square_x} + {2'b00, square_y} + {2'b00, square_z};
    below_cutoff = r2_sum < {2'b00, cutoff_squared};
  end

  // A saturated r2 is at least 65535 and never below the cutoff, so the unsaturated sum compares
  // the same, and only a match ever uses the index and fraction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_match <= 1'b0;
    end else begin
      sum_match <= compare_valid & below_cutoff;
    end
  end

  // The index is stored inverted to keep the table in its own stage. Synthesis would otherwise
  // merge a plain address register into the table as a read port and put the table in this stage.
  always_ff @(posedge clk) begin
    sum_index_inverted <= ~r2_sum[14:10];
    sum_fraction <= r2_sum[9:0];
  end

  // Table
  logic [31:0] entry;
  logic        table_match;
  logic [15:0] table_slope;
  logic [15:0] table_value;
  logic [9:0]  table_fraction;

  always_comb begin
    entry = exp_entry(~sum_index_inverted);
  end

  // A miss forces slope and value to zero, so its weight and product come out zero and the swap
  // can add the product without a further select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_match <= 1'b0;
    end else begin
      table_match <= sum_match;
    end
  end

  always_ff @(posedge clk) begin
    table_slope <= entry[31:16] & {16{sum_match}};
    table_value <= entry[15:0] & {16{sum_match}};
    table_fraction <= sum_fraction;
  end

  // Interpolation, partial products
  logic        interpolate_match;
  logic [20:0] interpolate_high;
  logic [20:0] interpolate_low;
  logic [15:0] interpolate_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolate_match <= 1'b0;
    end else begin
      interpolate_match <= table_match;
    end
  end

  always_ff @(posedge clk) begin
    interpolate_high <= table_slope * table_fraction[9:5];
    interpolate_low <= table_slope * table_fraction[4:0];
    interpolate_value <= table_value;
  end

  // Interpolation, round and subtract
  // The weight is value - rne(slope * fraction, 10). One carry chain gives the half-up result
  // (value * 1024 + 511 - slope * fraction) >> 10. An exact tie that rounded to an odd step is
  // corrected in the next stage, which adds the charge once more to the low partial product.
  logic [25:0] weight_sum;
  logic        weight_tie;
  logic        weight_match;
  logic [15:0] weight;
  logic        weight_increment;

  always_comb begin
    weight_sum = {interpolate_value, 10'd0}
               + ~{interpolate_high, 5'd0}
               + ~{5'd0, interpolate_low}
               + 26'd513;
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
  logic signed [15:0] charge_signed;
  logic signed [8:0]  weight_high;
  logic signed [8:0]  weight_low;
  logic               product_match;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;
  logic signed [23:0] tie_correction;

  always_comb begin
    charge_signed = charge;
    weight_high = {1'b0, weight[15:8]};
    weight_low = {1'b0, weight[7:0]};
    tie_correction = weight_increment ? 24'(charge_signed) : 24'sd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_match <= 1'b0;
    end else begin
      product_match <= weight_match;
    end
  end

  always_ff @(posedge clk) begin
    product_high <= charge_signed * weight_high;
    product_low <= charge_signed * weight_low + tie_correction;
  end

  // Product, round to 24 bits
  logic signed [31:0] product_full;
  logic signed [23:0] product_half_up;
  logic               product_tie;
  logic               gated_match;
  logic signed [23:0] gated_product;

  always_comb begin
    product_full = {product_high, 8'd0} + 32'(product_low) + 32'sd128;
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

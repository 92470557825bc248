// Reset synchroniser and the distribution register behind it
module cse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic synced_n,
  output logic reset_n
);

  logic sampled_n;

  // Two-flop synchroniser
  always_ff @(posedge clk) begin
    sampled_n <= rst_n;
    synced_n <= sampled_n;
  end

  // Distribution stage, the reset of every unit and tile
  always_ff @(posedge clk) begin
    reset_n <= synced_n;
  end

endmodule

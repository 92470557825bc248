// Input queue of the particle stream
//
// Every word from s_axis lands in a register straight from the port, and a second register keeps
// the older word while the feeder holds it back. The feeder pops the head when its acceptance rule
// allows. s_axis_tready is registered and stays high only while a word landing in this cycle would
// still leave one register free, so the port never depends on s_axis_tvalid combinationally.
module cse_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        synced_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_config,
  output logic        head_last,
  input  logic        head_pop
);

  logic        land_valid;
  logic [63:0] land_data;
  logic        land_config;
  logic        land_last;

  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_config;
  logic        hold_last;

  logic       pop_hold;
  logic       land_kept;
  logic       hold_load;
  logic       hold_valid_next;
  logic       land_valid_next;
  logic [1:0] words_next;
  logic       ready_next;

  // Queue head, older word first
  always_comb begin
    head_valid = hold_valid | land_valid;
    head_data = hold_valid ? hold_data : land_data;
    head_config = hold_valid ? hold_config : land_config;
    head_last = hold_valid ? hold_last : land_last;
  end

  // Occupancy, counting a word that may land in this cycle
  always_comb begin
    pop_hold = head_pop & hold_valid;
    land_kept = land_valid & !(head_pop & !hold_valid);
    hold_load = land_kept & (!hold_valid | pop_hold);
    hold_valid_next = hold_load | (hold_valid & !pop_hold);
    land_valid_next = s_axis_tready ? s_axis_tvalid : (land_kept & !hold_load);
    words_next = {1'b0, hold_valid_next} + {1'b0, s_axis_tready | land_valid_next};
    ready_next = !rst_n | (words_next <= 2'd1);
  end

  // Ready follows the synchroniser, so it is low in every cycle of internal reset
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      land_valid <= land_valid_next;
      hold_valid <= hold_valid_next;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      land_data <= s_axis_tdata;
      land_config <= s_axis_tuser;
      land_last <= s_axis_tlast;
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= land_data;
      hold_config <= land_config;
      hold_last <= land_last;
    end
  end

endmodule

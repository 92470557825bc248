// Charge-spreading engine with its south strip and two rows of four tiles
//
// The strip takes particles and settings from s_axis, filters and scales them into two particle
// banks, and replays each bank on one broadcast that reaches both row heads, the upper one through
// the lower west tile. Results drain west along each row and back through the same tile, and the
// strip packs them into two result banks and sends them on m_axis.
module cse
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Strip scan chains are stitched in the netlist
  logic [3:0] unused_strip_scan_in;

  assign unused_strip_scan_in = scan_in[35:32];
  assign scan_out[35:32] = 4'd0;

  // Reset
  logic synced_n;
  logic reset_n;

  cse_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .synced_n (synced_n),
    .reset_n  (reset_n)
  );

  // Input queue
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_config;
  logic        head_last;
  logic        head_pop;

  cse_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .synced_n      (synced_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_config   (head_config),
    .head_last     (head_last),
    .head_pop      (head_pop)
  );

  // Settings
  logic        origin_load;
  logic        stage_scale [1:5];
  logic        stage_cutoff [1:5];
  logic [15:0] stage_value [1:5];
  logic [47:0] origin;
  logic [15:0] multiply_scale;
  logic [16:0] reach_low;
  logic [19:0] reach_high_xy;
  logic [19:0] reach_high_z;
  logic [15:0] last_scale;
  logic [15:0] last_cutoff_squared;

  cse_config u_config (
    .clk                 (clk),
    .rst_n               (reset_n),
    .origin_load         (origin_load),
    .origin_value        (head_data[47:0]),
    .stage_scale         (stage_scale),
    .stage_cutoff        (stage_cutoff),
    .stage_value         (stage_value),
    .origin              (origin),
    .multiply_scale      (multiply_scale),
    .reach_low           (reach_low),
    .reach_high_xy       (reach_high_xy),
    .reach_high_z        (reach_high_z),
    .last_scale          (last_scale),
    .last_cutoff_squared (last_cutoff_squared)
  );

  // Feeder
  logic [1:0]              bank_writable;
  logic                    replay_ending;
  logic                    replay_may_end;
  logic                    fill_bank;
  logic                    close;
  logic [8:0]              close_count;
  logic [SEGMENT_BITS-1:0] close_last_segment;
  logic [SEGMENT_BITS:0]   close_flags;
  logic                    segment_write;
  logic [SEGMENT_BITS-1:0] segment_index;
  logic                    segment_flag;
  logic                    segment_differs;
  logic [1:0]              particle_write_enable;
  logic [7:0]              particle_write_address;
  logic [63:0]             particle_write_data;

  cse_feeder u_feeder (
    .clk                 (clk),
    .rst_n               (reset_n),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_config         (head_config),
    .head_last           (head_last),
    .head_pop            (head_pop),
    .origin              (origin),
    .multiply_scale      (multiply_scale),
    .reach_low           (reach_low),
    .reach_high_xy       (reach_high_xy),
    .reach_high_z        (reach_high_z),
    .origin_load         (origin_load),
    .stage_scale         (stage_scale),
    .stage_cutoff        (stage_cutoff),
    .stage_value         (stage_value),
    .bank_writable       (bank_writable),
    .replay_ending       (replay_ending),
    .replay_may_end      (replay_may_end),
    .fill_bank           (fill_bank),
    .close               (close),
    .close_count         (close_count),
    .close_last_segment  (close_last_segment),
    .close_flags         (close_flags),
    .last_scale          (last_scale),
    .last_cutoff_squared (last_cutoff_squared),
    .segment_write       (segment_write),
    .segment_index       (segment_index),
    .segment_flag        (segment_flag),
    .segment_differs     (segment_differs),
    .write_enable        (particle_write_enable),
    .write_address       (particle_write_address),
    .write_data          (particle_write_data)
  );

  // Particle banks
  logic [1:0]  particle_read_enable;
  logic [7:0]  particle_read_address;
  logic [63:0] particle_read_data [2];

  cse_particle_ram u_particle_ram_a (
    .clk           (clk),
    .write_enable  (particle_write_enable[0]),
    .write_address (particle_write_address),
    .write_data    (particle_write_data),
    .read_enable   (particle_read_enable[0]),
    .read_address  (particle_read_address),
    .read_data     (particle_read_data[0])
  );

  cse_particle_ram u_particle_ram_b (
    .clk           (clk),
    .write_enable  (particle_write_enable[1]),
    .write_address (particle_write_address),
    .write_data    (particle_write_data),
    .read_enable   (particle_read_enable[1]),
    .read_address  (particle_read_address),
    .read_data     (particle_read_data[1])
  );

  // Replay and broadcast driver
  logic        slot_release;
  logic [63:0] bcast_data;
  logic        bcast_valid;
  logic        bcast_config;
  logic        bcast_last;

  cse_replay u_replay (
    .clk                 (clk),
    .rst_n               (reset_n),
    .fill_bank           (fill_bank),
    .segment_write       (segment_write),
    .segment_index       (segment_index),
    .segment_flag        (segment_flag),
    .segment_differs     (segment_differs),
    .close               (close),
    .close_count         (close_count),
    .close_last_segment  (close_last_segment),
    .close_flags         (close_flags),
    .last_scale          (last_scale),
    .last_cutoff_squared (last_cutoff_squared),
    .bank_writable       (bank_writable),
    .ending              (replay_ending),
    .may_end             (replay_may_end),
    .slot_release        (slot_release),
    .read_enable         (particle_read_enable),
    .read_address        (particle_read_address),
    .read_data           (particle_read_data),
    .bcast_data          (bcast_data),
    .bcast_valid         (bcast_valid),
    .bcast_config        (bcast_config),
    .bcast_last          (bcast_last)
  );

  // Drain tails of both rows
  logic [31:0] lower_drain_data;
  logic        lower_drain_valid;
  logic [31:0] upper_drain_tail_data;
  logic        upper_drain_tail_valid;
  logic [31:0] upper_drain_data;
  logic        unused_upper_drain_valid;

  // Upper row broadcast, through the lower west tile
  logic [63:0] bcast_upper_data;
  logic        bcast_upper_valid;
  logic        bcast_upper_config;
  logic        bcast_upper_last;

  // Collector
  logic         write_request;
  logic         write_request_bank;
  logic [1:0]   result_write_enable;
  logic [5:0]   result_write_address;
  logic [255:0] result_write_data;
  logic         set_complete;

  cse_collector u_collector (
    .clk                (clk),
    .rst_n              (reset_n),
    .lower_data         (lower_drain_data),
    .lower_valid        (lower_drain_valid),
    .upper_data         (upper_drain_data),
    .write_request      (write_request),
    .write_request_bank (write_request_bank),
    .write_enable       (result_write_enable),
    .write_address      (result_write_address),
    .write_data         (result_write_data),
    .set_complete       (set_complete)
  );

  // Result banks
  logic [1:0]   result_read_enable;
  logic [5:0]   result_read_address;
  logic [255:0] result_read_data [2];

  cse_result_ram u_result_ram_a (
    .clk           (clk),
    .write_enable  (result_write_enable[0]),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_enable   (result_read_enable[0]),
    .read_address  (result_read_address),
    .read_data     (result_read_data[0])
  );

  cse_result_ram u_result_ram_b (
    .clk           (clk),
    .write_enable  (result_write_enable[1]),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_enable   (result_read_enable[1]),
    .read_address  (result_read_address),
    .read_data     (result_read_data[1])
  );

  // Streamer
  cse_streamer u_streamer (
    .clk                (clk),
    .rst_n              (reset_n),
    .synced_n           (synced_n),
    .set_complete       (set_complete),
    .write_request      (write_request),
    .write_request_bank (write_request_bank),
    .read_enable        (result_read_enable),
    .read_address       (result_read_address),
    .read_data          (result_read_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .slot_release       (slot_release)
  );

  // Broadcast and drain chains between neighbours
  logic [63:0] bcast_r0c0_data;
  logic        bcast_r0c0_valid;
  logic        bcast_r0c0_config;
  logic        bcast_r0c0_last;
  logic [63:0] bcast_r0c1_data;
  logic        bcast_r0c1_valid;
  logic        bcast_r0c1_config;
  logic        bcast_r0c1_last;
  logic [31:0] drain_r0c1_data;
  logic        drain_r0c1_valid;
  logic [63:0] bcast_r0c2_data;
  logic        bcast_r0c2_valid;
  logic        bcast_r0c2_config;
  logic        bcast_r0c2_last;
  logic [31:0] drain_r0c2_data;
  logic        drain_r0c2_valid;
  logic [31:0] drain_r0c3_data;
  logic        drain_r0c3_valid;
  logic [63:0] bcast_r1c0_data;
  logic        bcast_r1c0_valid;
  logic        bcast_r1c0_config;
  logic        bcast_r1c0_last;
  logic [63:0] bcast_r1c1_data;
  logic        bcast_r1c1_valid;
  logic        bcast_r1c1_config;
  logic        bcast_r1c1_last;
  logic [31:0] drain_r1c1_data;
  logic        drain_r1c1_valid;
  logic [63:0] bcast_r1c2_data;
  logic        bcast_r1c2_valid;
  logic        bcast_r1c2_config;
  logic        bcast_r1c2_last;
  logic [31:0] drain_r1c2_data;
  logic        drain_r1c2_valid;
  logic [31:0] drain_r1c3_data;
  logic        drain_r1c3_valid;

  // Tile outputs that no neighbour takes
  logic [31:0] unused_r0c0_drain_west_data;
  logic        unused_r0c0_drain_west_valid;
  logic [31:0] unused_r0c1_drain_south_data;
  logic        unused_r0c1_drain_south_valid;
  logic [63:0] unused_r0c1_ft_bcast_data;
  logic        unused_r0c1_ft_bcast_valid;
  logic        unused_r0c1_ft_bcast_config;
  logic        unused_r0c1_ft_bcast_last;
  logic [31:0] unused_r0c1_ft_drain_data;
  logic        unused_r0c1_ft_drain_valid;
  logic [31:0] unused_r0c2_drain_south_data;
  logic        unused_r0c2_drain_south_valid;
  logic [63:0] unused_r0c2_ft_bcast_data;
  logic        unused_r0c2_ft_bcast_valid;
  logic        unused_r0c2_ft_bcast_config;
  logic        unused_r0c2_ft_bcast_last;
  logic [31:0] unused_r0c2_ft_drain_data;
  logic        unused_r0c2_ft_drain_valid;
  logic [63:0] unused_r0c3_bcast_data;
  logic        unused_r0c3_bcast_valid;
  logic        unused_r0c3_bcast_config;
  logic        unused_r0c3_bcast_last;
  logic [31:0] unused_r0c3_drain_south_data;
  logic        unused_r0c3_drain_south_valid;
  logic [63:0] unused_r0c3_ft_bcast_data;
  logic        unused_r0c3_ft_bcast_valid;
  logic        unused_r0c3_ft_bcast_config;
  logic        unused_r0c3_ft_bcast_last;
  logic [31:0] unused_r0c3_ft_drain_data;
  logic        unused_r0c3_ft_drain_valid;
  logic [31:0] unused_r1c0_drain_west_data;
  logic        unused_r1c0_drain_west_valid;
  logic [63:0] unused_r1c0_ft_bcast_data;
  logic        unused_r1c0_ft_bcast_valid;
  logic        unused_r1c0_ft_bcast_config;
  logic        unused_r1c0_ft_bcast_last;
  logic [31:0] unused_r1c0_ft_drain_data;
  logic        unused_r1c0_ft_drain_valid;
  logic [31:0] unused_r1c1_drain_south_data;
  logic        unused_r1c1_drain_south_valid;
  logic [63:0] unused_r1c1_ft_bcast_data;
  logic        unused_r1c1_ft_bcast_valid;
  logic        unused_r1c1_ft_bcast_config;
  logic        unused_r1c1_ft_bcast_last;
  logic [31:0] unused_r1c1_ft_drain_data;
  logic        unused_r1c1_ft_drain_valid;
  logic [31:0] unused_r1c2_drain_south_data;
  logic        unused_r1c2_drain_south_valid;
  logic [63:0] unused_r1c2_ft_bcast_data;
  logic        unused_r1c2_ft_bcast_valid;
  logic        unused_r1c2_ft_bcast_config;
  logic        unused_r1c2_ft_bcast_last;
  logic [31:0] unused_r1c2_ft_drain_data;
  logic        unused_r1c2_ft_drain_valid;
  logic [63:0] unused_r1c3_bcast_data;
  logic        unused_r1c3_bcast_valid;
  logic        unused_r1c3_bcast_config;
  logic        unused_r1c3_bcast_last;
  logic [31:0] unused_r1c3_drain_south_data;
  logic        unused_r1c3_drain_south_valid;
  logic [63:0] unused_r1c3_ft_bcast_data;
  logic        unused_r1c3_ft_bcast_valid;
  logic        unused_r1c3_ft_bcast_config;
  logic        unused_r1c3_ft_bcast_last;
  logic [31:0] unused_r1c3_ft_drain_data;
  logic        unused_r1c3_ft_drain_valid;

  cse_tile u_tile_r0c0 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0]),
    .tile_id               (3'd0),
    .bcast_west_data       (64'd0),
    .bcast_west_valid      (1'b0),
    .bcast_west_config     (1'b0),
    .bcast_west_last       (1'b0),
    .bcast_south_data      (bcast_data),
    .bcast_south_valid     (bcast_valid),
    .bcast_south_config    (bcast_config),
    .bcast_south_last      (bcast_last),
    .bcast_east_data       (bcast_r0c0_data),
    .bcast_east_valid      (bcast_r0c0_valid),
    .bcast_east_config     (bcast_r0c0_config),
    .bcast_east_last       (bcast_r0c0_last),
    .drain_east_data       (drain_r0c1_data),
    .drain_east_valid      (drain_r0c1_valid),
    .drain_west_data       (unused_r0c0_drain_west_data),
    .drain_west_valid      (unused_r0c0_drain_west_valid),
    .drain_south_data      (lower_drain_data),
    .drain_south_valid     (lower_drain_valid),
    .ft_bcast_south_data   (bcast_data),
    .ft_bcast_south_valid  (bcast_valid),
    .ft_bcast_south_config (bcast_config),
    .ft_bcast_south_last   (bcast_last),
    .ft_bcast_north_data   (bcast_upper_data),
    .ft_bcast_north_valid  (bcast_upper_valid),
    .ft_bcast_north_config (bcast_upper_config),
    .ft_bcast_north_last   (bcast_upper_last),
    .ft_drain_north_data   (upper_drain_tail_data),
    .ft_drain_north_valid  (upper_drain_tail_valid),
    .ft_drain_south_data   (upper_drain_data),
    .ft_drain_south_valid  (unused_upper_drain_valid)
  );

  cse_tile u_tile_r0c1 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4]),
    .tile_id               (3'd1),
    .bcast_west_data       (bcast_r0c0_data),
    .bcast_west_valid      (bcast_r0c0_valid),
    .bcast_west_config     (bcast_r0c0_config),
    .bcast_west_last       (bcast_r0c0_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (bcast_r0c1_data),
    .bcast_east_valid      (bcast_r0c1_valid),
    .bcast_east_config     (bcast_r0c1_config),
    .bcast_east_last       (bcast_r0c1_last),
    .drain_east_data       (drain_r0c2_data),
    .drain_east_valid      (drain_r0c2_valid),
    .drain_west_data       (drain_r0c1_data),
    .drain_west_valid      (drain_r0c1_valid),
    .drain_south_data      (unused_r0c1_drain_south_data),
    .drain_south_valid     (unused_r0c1_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r0c1_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r0c1_ft_bcast_valid),
    .ft_bcast_north_config (unused_r0c1_ft_bcast_config),
    .ft_bcast_north_last   (unused_r0c1_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r0c1_ft_drain_data),
    .ft_drain_south_valid  (unused_r0c1_ft_drain_valid)
  );

  cse_tile u_tile_r0c2 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .tile_id               (3'd2),
    .bcast_west_data       (bcast_r0c1_data),
    .bcast_west_valid      (bcast_r0c1_valid),
    .bcast_west_config     (bcast_r0c1_config),
    .bcast_west_last       (bcast_r0c1_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (bcast_r0c2_data),
    .bcast_east_valid      (bcast_r0c2_valid),
    .bcast_east_config     (bcast_r0c2_config),
    .bcast_east_last       (bcast_r0c2_last),
    .drain_east_data       (drain_r0c3_data),
    .drain_east_valid      (drain_r0c3_valid),
    .drain_west_data       (drain_r0c2_data),
    .drain_west_valid      (drain_r0c2_valid),
    .drain_south_data      (unused_r0c2_drain_south_data),
    .drain_south_valid     (unused_r0c2_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r0c2_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r0c2_ft_bcast_valid),
    .ft_bcast_north_config (unused_r0c2_ft_bcast_config),
    .ft_bcast_north_last   (unused_r0c2_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r0c2_ft_drain_data),
    .ft_drain_south_valid  (unused_r0c2_ft_drain_valid)
  );

  cse_tile u_tile_r0c3 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .tile_id               (3'd3),
    .bcast_west_data       (bcast_r0c2_data),
    .bcast_west_valid      (bcast_r0c2_valid),
    .bcast_west_config     (bcast_r0c2_config),
    .bcast_west_last       (bcast_r0c2_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (unused_r0c3_bcast_data),
    .bcast_east_valid      (unused_r0c3_bcast_valid),
    .bcast_east_config     (unused_r0c3_bcast_config),
    .bcast_east_last       (unused_r0c3_bcast_last),
    .drain_east_data       (32'd0),
    .drain_east_valid      (1'b0),
    .drain_west_data       (drain_r0c3_data),
    .drain_west_valid      (drain_r0c3_valid),
    .drain_south_data      (unused_r0c3_drain_south_data),
    .drain_south_valid     (unused_r0c3_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r0c3_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r0c3_ft_bcast_valid),
    .ft_bcast_north_config (unused_r0c3_ft_bcast_config),
    .ft_bcast_north_last   (unused_r0c3_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r0c3_ft_drain_data),
    .ft_drain_south_valid  (unused_r0c3_ft_drain_valid)
  );

  cse_tile u_tile_r1c0 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16]),
    .tile_id               (3'd4),
    .bcast_west_data       (64'd0),
    .bcast_west_valid      (1'b0),
    .bcast_west_config     (1'b0),
    .bcast_west_last       (1'b0),
    .bcast_south_data      (bcast_upper_data),
    .bcast_south_valid     (bcast_upper_valid),
    .bcast_south_config    (bcast_upper_config),
    .bcast_south_last      (bcast_upper_last),
    .bcast_east_data       (bcast_r1c0_data),
    .bcast_east_valid      (bcast_r1c0_valid),
    .bcast_east_config     (bcast_r1c0_config),
    .bcast_east_last       (bcast_r1c0_last),
    .drain_east_data       (drain_r1c1_data),
    .drain_east_valid      (drain_r1c1_valid),
    .drain_west_data       (unused_r1c0_drain_west_data),
    .drain_west_valid      (unused_r1c0_drain_west_valid),
    .drain_south_data      (upper_drain_tail_data),
    .drain_south_valid     (upper_drain_tail_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r1c0_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r1c0_ft_bcast_valid),
    .ft_bcast_north_config (unused_r1c0_ft_bcast_config),
    .ft_bcast_north_last   (unused_r1c0_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r1c0_ft_drain_data),
    .ft_drain_south_valid  (unused_r1c0_ft_drain_valid)
  );

  cse_tile u_tile_r1c1 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[23:20]),
    .scan_out              (scan_out[23:20]),
    .tile_id               (3'd5),
    .bcast_west_data       (bcast_r1c0_data),
    .bcast_west_valid      (bcast_r1c0_valid),
    .bcast_west_config     (bcast_r1c0_config),
    .bcast_west_last       (bcast_r1c0_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (bcast_r1c1_data),
    .bcast_east_valid      (bcast_r1c1_valid),
    .bcast_east_config     (bcast_r1c1_config),
    .bcast_east_last       (bcast_r1c1_last),
    .drain_east_data       (drain_r1c2_data),
    .drain_east_valid      (drain_r1c2_valid),
    .drain_west_data       (drain_r1c1_data),
    .drain_west_valid      (drain_r1c1_valid),
    .drain_south_data      (unused_r1c1_drain_south_data),
    .drain_south_valid     (unused_r1c1_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r1c1_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r1c1_ft_bcast_valid),
    .ft_bcast_north_config (unused_r1c1_ft_bcast_config),
    .ft_bcast_north_last   (unused_r1c1_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r1c1_ft_drain_data),
    .ft_drain_south_valid  (unused_r1c1_ft_drain_valid)
  );

  cse_tile u_tile_r1c2 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[27:24]),
    .scan_out              (scan_out[27:24]),
    .tile_id               (3'd6),
    .bcast_west_data       (bcast_r1c1_data),
    .bcast_west_valid      (bcast_r1c1_valid),
    .bcast_west_config     (bcast_r1c1_config),
    .bcast_west_last       (bcast_r1c1_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (bcast_r1c2_data),
    .bcast_east_valid      (bcast_r1c2_valid),
    .bcast_east_config     (bcast_r1c2_config),
    .bcast_east_last       (bcast_r1c2_last),
    .drain_east_data       (drain_r1c3_data),
    .drain_east_valid      (drain_r1c3_valid),
    .drain_west_data       (drain_r1c2_data),
    .drain_west_valid      (drain_r1c2_valid),
    .drain_south_data      (unused_r1c2_drain_south_data),
    .drain_south_valid     (unused_r1c2_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r1c2_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r1c2_ft_bcast_valid),
    .ft_bcast_north_config (unused_r1c2_ft_bcast_config),
    .ft_bcast_north_last   (unused_r1c2_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r1c2_ft_drain_data),
    .ft_drain_south_valid  (unused_r1c2_ft_drain_valid)
  );

  cse_tile u_tile_r1c3 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:28]),
    .scan_out              (scan_out[31:28]),
    .tile_id               (3'd7),
    .bcast_west_data       (bcast_r1c2_data),
    .bcast_west_valid      (bcast_r1c2_valid),
    .bcast_west_config     (bcast_r1c2_config),
    .bcast_west_last       (bcast_r1c2_last),
    .bcast_south_data      (64'd0),
    .bcast_south_valid     (1'b0),
    .bcast_south_config    (1'b0),
    .bcast_south_last      (1'b0),
    .bcast_east_data       (unused_r1c3_bcast_data),
    .bcast_east_valid      (unused_r1c3_bcast_valid),
    .bcast_east_config     (unused_r1c3_bcast_config),
    .bcast_east_last       (unused_r1c3_bcast_last),
    .drain_east_data       (32'd0),
    .drain_east_valid      (1'b0),
    .drain_west_data       (drain_r1c3_data),
    .drain_west_valid      (drain_r1c3_valid),
    .drain_south_data      (unused_r1c3_drain_south_data),
    .drain_south_valid     (unused_r1c3_drain_south_valid),
    .ft_bcast_south_data   (64'd0),
    .ft_bcast_south_valid  (1'b0),
    .ft_bcast_south_config (1'b0),
    .ft_bcast_south_last   (1'b0),
    .ft_bcast_north_data   (unused_r1c3_ft_bcast_data),
    .ft_bcast_north_valid  (unused_r1c3_ft_bcast_valid),
    .ft_bcast_north_config (unused_r1c3_ft_bcast_config),
    .ft_bcast_north_last   (unused_r1c3_ft_bcast_last),
    .ft_drain_north_data   (32'd0),
    .ft_drain_north_valid  (1'b0),
    .ft_drain_south_data   (unused_r1c3_ft_drain_data),
    .ft_drain_south_valid  (unused_r1c3_ft_drain_valid)
  );

endmodule

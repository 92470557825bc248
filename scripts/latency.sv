// Particle latency driver: one particle from s_axis to the east end of both rows
`timescale 1ns / 1ps

module latency_tb;

  import cse_pkg::SCAN_CHAINS;

  localparam int RESET_CYCLES = 6;
  localparam int TIMEOUT_CYCLES = 400;

  // In reach at the reset settings (origin 0, scale 1.0, cutoff 2.0)
  localparam logic [63:0] PARTICLE = {16'sd1000, 16'h0100, 16'h0180, 16'h0140};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [SCAN_CHAINS-1:0] scan_out;

  cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  int edge_count = 0;
  logic sent = 1'b0;
  logic written = 1'b0;
  logic [63:0] word;

  // Every line names the edge at which the value was seen held, before the edge's updates
  task automatic report(input string place);
    $display("SEEN %0d %s", edge_count, place);
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    if (s_axis_tvalid && s_axis_tready) begin
      sent <= 1'b1;
      report("s_axis");
    end

    // The bank word of the particle, as the feeder writes it
    if (dut.u_particle_ram_a.u_ram.ce_in && dut.u_particle_ram_a.u_ram.we_in && !written) begin
      word = dut.u_particle_ram_a.u_ram.wd_in;
      written <= 1'b1;
      $display("WRITE %0d a %0d %h", edge_count, dut.u_particle_ram_a.u_ram.addr_in, word);
    end
    if (dut.u_particle_ram_b.u_ram.ce_in && dut.u_particle_ram_b.u_ram.we_in && !written) begin
      word = dut.u_particle_ram_b.u_ram.wd_in;
      written <= 1'b1;
      $display("WRITE %0d b %0d %h", edge_count, dut.u_particle_ram_b.u_ram.addr_in, word);
    end

    if (written) begin
      if (dut.u_particle_ram_a.u_ram.ce_in && !dut.u_particle_ram_a.u_ram.we_in)
        $display("READ %0d a %0d", edge_count, dut.u_particle_ram_a.u_ram.addr_in);
      if (dut.u_particle_ram_b.u_ram.ce_in && !dut.u_particle_ram_b.u_ram.we_in)
        $display("READ %0d b %0d", edge_count, dut.u_particle_ram_b.u_ram.addr_in);
      if (dut.u_particle_ram_a.u_ram.rd_out === word) report("ram_a.rd_out");
      if (dut.u_particle_ram_b.u_ram.rd_out === word) report("ram_b.rd_out");
      if (dut.u_replay.word_valid && !dut.u_replay.word_config && dut.u_replay.word_data === word) report("replay");
      if (dut.bcast_valid && !dut.bcast_config && dut.bcast_data === word) report("driver");
      if (dut.u_tile_r0c0.bcast_east_valid && !dut.u_tile_r0c0.bcast_east_config && dut.u_tile_r0c0.bcast_east_data === word) report("u_tile_r0c0");
      if (dut.u_tile_r0c1.bcast_east_valid && !dut.u_tile_r0c1.bcast_east_config && dut.u_tile_r0c1.bcast_east_data === word) report("u_tile_r0c1");
      if (dut.u_tile_r0c2.bcast_east_valid && !dut.u_tile_r0c2.bcast_east_config && dut.u_tile_r0c2.bcast_east_data === word) report("u_tile_r0c2");
      if (dut.u_tile_r0c3.bcast_east_valid && !dut.u_tile_r0c3.bcast_east_config && dut.u_tile_r0c3.bcast_east_data === word) report("u_tile_r0c3");
      if (dut.u_tile_r1c0.bcast_east_valid && !dut.u_tile_r1c0.bcast_east_config && dut.u_tile_r1c0.bcast_east_data === word) report("u_tile_r1c0");
      if (dut.u_tile_r1c1.bcast_east_valid && !dut.u_tile_r1c1.bcast_east_config && dut.u_tile_r1c1.bcast_east_data === word) report("u_tile_r1c1");
      if (dut.u_tile_r1c2.bcast_east_valid && !dut.u_tile_r1c2.bcast_east_config && dut.u_tile_r1c2.bcast_east_data === word) report("u_tile_r1c2");
      if (dut.u_tile_r1c3.bcast_east_valid && !dut.u_tile_r1c3.bcast_east_config && dut.u_tile_r1c3.bcast_east_data === word) report("u_tile_r1c3");
    end

    if (edge_count == TIMEOUT_CYCLES) begin
      $display("END %0d", edge_count);
      $finish;
    end
  end

  // One particle that closes its own set, driven away from the edge
  always @(negedge clk) begin
    if (edge_count == RESET_CYCLES) rst_n = 1'b1;
    s_axis_tvalid = rst_n && !sent && edge_count > RESET_CYCLES + 4;
    s_axis_tdata = PARTICLE;
    s_axis_tlast = 1'b1;
  end

endmodule

// Particle bank: one 256 x 64 SRAM macro
module cse_particle_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // The acceptance rule keeps reads and writes of one bank in different cycles
  always_comb begin
    enable = write_enable | read_enable;
    address = write_enable ? write_address : read_address;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

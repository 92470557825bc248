// Result bank: one 64 x 256 SRAM macro
module cse_result_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  logic       enable;
  logic [5:0] address;

  // A write wins over a read in the same cycle
  always_comb begin
    enable = write_enable | read_enable;
    address = write_enable ? write_address : read_address;
  end

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

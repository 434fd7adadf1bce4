// ============================================================================
// sram_prior_group.sv  Prior memory, four 256 x 128 columns
// ============================================================================

module sram_prior_group (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data,
  input  logic [3:0]   write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data
);

  logic [7:0] address;

  assign address = read ? read_address : write_address;

  for (genvar q = 0; q < 4; q++) begin : column
    sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .read        (read),
      .write       (write[q]),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[128*q +: 128])
    );
  end

endmodule

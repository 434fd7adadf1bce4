// ============================================================================
// sram_sample_group.sv  Sample memory, three 256 x 64 columns
// ============================================================================

module sram_sample_group (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [191:0] read_data,
  input  logic [2:0]   write,
  input  logic [23:0]  write_address,
  input  logic [191:0] write_data
);

  for (genvar m = 0; m < 3; m++) begin : column
    logic [7:0] address;

    // A SAMPLES beat can write two REs, so each column has its own write address
    assign address = read ? read_address : write_address[8*m +: 8];

    sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .read        (read),
      .write       (write[m]),
      .address     (address),
      .write_data  (write_data[64*m +: 64]),
      .read_data   (read_data[64*m +: 64])
    );
  end

endmodule

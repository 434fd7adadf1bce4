// ============================================================================
// sram_256x128.sv  256 x 128 SRAM with registered read data
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         read_pending;
  logic         data_clk;
  logic [127:0] macro_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write & ~read),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule

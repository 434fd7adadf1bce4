// ============================================================================
// symbol_store.sv  Soft symbols and average variance of two blocks
// ============================================================================

module symbol_store
  import stilbite_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // New block in the ring entry register
  input  logic                                 block_start,
  input  logic                                 block_parity_next,

  // Mapper results
  input  logic                                 symbol_write,
  input  logic                                 symbol_parity,
  input  logic [3:0]                           symbol_re,
  input  logic [23:0]                          symbol_value,
  input  logic                                 vbar_write,
  input  logic                                 vbar_parity,
  input  logic [VBAR_BITS-1:0]                 vbar_value,

  output logic [1:0][BLOCK_RES-1:0]            symbol_ready,
  output logic [1:0][BLOCK_RES-1:0][23:0]      symbol_data,
  output logic [1:0]                           vbar_ready,
  output logic [1:0][VBAR_BITS-1:0]            vbar_data
);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar re = 0; re < BLOCK_RES; re++) begin : g_re
      logic        entry_write;
      logic        entry_clock;
      logic [23:0] entry_data;

      assign entry_write = symbol_write && symbol_parity == 1'(parity) && symbol_re == 4'(re);

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_data <= symbol_value;
      end

      assign symbol_data[parity][re] = entry_data;
    end

    logic                 vbar_entry_write;
    logic                 vbar_clock;
    logic [VBAR_BITS-1:0] vbar_entry;

    assign vbar_entry_write = vbar_write && vbar_parity == 1'(parity);

    clock_gate u_vbar_gate (
      .clk         (clk),
      .enable      (vbar_entry_write),
      .test_enable (scan_en),
      .gated_clk   (vbar_clock)
    );

    always_ff @(posedge vbar_clock) begin
      vbar_entry <= vbar_value;
    end

    assign vbar_data[parity] = vbar_entry;
  end

  // --------------------------------------------------------------------------
  // Ready flags
  // --------------------------------------------------------------------------
  // A block clears the flags of its parity, which the block two earlier used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_ready <= '0;
      vbar_ready <= 2'b00;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int re = 0; re < BLOCK_RES; re++) begin
          if (block_start && block_parity_next == 1'(parity)) begin
            symbol_ready[parity][re] <= 1'b0;
          end else if (symbol_write && symbol_parity == 1'(parity) && symbol_re == 4'(re)) begin
            symbol_ready[parity][re] <= 1'b1;
          end
        end
        if (block_start && block_parity_next == 1'(parity)) begin
          vbar_ready[parity] <= 1'b0;
        end else if (vbar_write && vbar_parity == 1'(parity)) begin
          vbar_ready[parity] <= 1'b1;
        end
      end
    end
  end

endmodule

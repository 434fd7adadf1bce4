// ============================================================================
// node_reset.sv  Reset synchronizers, tile reset tree and link level
// ============================================================================

module node_reset (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  output logic        core_reset_n,
  output logic        fabric_reset_n,
  output logic [15:0] tile_reset_n,
  output logic        core_up
);

  logic       tile_root_n;
  logic [3:0] tile_row_n;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_fabric_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_reset_n)
  );

  // --------------------------------------------------------------------------
  // Tile reset tree
  // --------------------------------------------------------------------------
  // One root register and one register per array row, each row register
  // driving the four tiles of its row.
  always_ff @(posedge core_clk) begin
    tile_root_n <= core_reset_n;
    tile_row_n  <= {4{tile_root_n}};
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tile_reset_n[t] = tile_row_n[t / 4];
    end
  end

  // --------------------------------------------------------------------------
  // Core up
  // --------------------------------------------------------------------------
  // Rises one cycle after every tile has left reset, so the chain links do
  // not open before the tiles can take words.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= &tile_row_n;
    end
  end

endmodule

// ============================================================================
// node_reset.sv  Reset synchronizers, tile reset tree and link level
// ============================================================================

module node_reset (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        upstream_up,
  input  logic        downstream_up,
  output logic        core_reset_n,
  output logic        fabric_reset_n,
  output logic        frame_reset_n,
  output logic [15:0] tile_reset_n,
  output logic        sender_level,
  output logic        receiver_level
);

  localparam int ABORT_CYCLES = 4;

  logic       tile_root_n;
  logic [3:0] tile_row_n;
  logic       core_up;

  logic       upstream_was_up;
  logic       downstream_was_up;
  logic       upstream_left;
  logic       downstream_left;
  logic [2:0] forward_count;
  logic [2:0] backward_count;
  logic       abort;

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
  // Link abort
  // --------------------------------------------------------------------------
  // A fall from upstream is passed on downstream only, and a fall from
  // downstream upstream only, so that no fall comes back to its sender.
  assign upstream_left   = upstream_was_up & ~upstream_up;
  assign downstream_left = downstream_was_up & ~downstream_up;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      upstream_was_up   <= 1'b0;
      downstream_was_up <= 1'b0;
      forward_count     <= 3'd0;
      backward_count    <= 3'd0;
    end else begin
      upstream_was_up   <= upstream_up;
      downstream_was_up <= downstream_up;
      if (upstream_left) begin
        forward_count <= 3'(ABORT_CYCLES);
      end else if (forward_count != 3'd0) begin
        forward_count <= forward_count - 3'd1;
      end
      if (downstream_left) begin
        backward_count <= 3'(ABORT_CYCLES);
      end else if (backward_count != 3'd0) begin
        backward_count <= backward_count - 3'd1;
      end
    end
  end

  assign abort = (forward_count != 3'd0) | (backward_count != 3'd0);

  // --------------------------------------------------------------------------
  // Tile reset tree
  // --------------------------------------------------------------------------
  // One root register and one register per array row, each row register
  // driving the four tiles of its row. The root also clears the top's frame
  // logic, one cycle ahead of the tiles.
  always_ff @(posedge core_clk) begin
    tile_root_n <= core_reset_n & ~abort;
    tile_row_n  <= {4{tile_root_n}};
  end

  assign frame_reset_n = tile_root_n;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tile_reset_n[t] = tile_row_n[t / 4];
    end
  end

  // --------------------------------------------------------------------------
  // Core up
  // --------------------------------------------------------------------------
  // Rises one cycle after every tile has left reset, so the chain links do
  // not open before the tiles can take words. An abort resets the tiles
  // again but leaves core_up high, so only the level that passes the fall on
  // is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_up | (&tile_row_n);
    end
  end

  assign sender_level   = core_up & (forward_count == 3'd0);
  assign receiver_level = core_up & (backward_count == 3'd0);

endmodule

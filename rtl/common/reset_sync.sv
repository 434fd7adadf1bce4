// ============================================================================
// reset_sync.sv  Reset synchronizer with synchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] clear_stage;
  logic [1:0] plain_stage;

  // The raw reset meets only test_mode in a gate of its own. The net is
  // kept, so that synthesis merges no raw reset into the logic behind the
  // synchronizer, and the gate's output is constant outside test mode.
  (* keep *) logic test_rst_n;

  // Only these two flops are cleared asynchronously
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // Plain stages make the assertion synchronous for every user of the reset
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], clear_stage[1]};
  end

  // Test-mode bypass
  assign test_rst_n = test_mode & async_rst_n;
  assign sync_rst_n = test_rst_n | (!test_mode & plain_stage[1]);

endmodule

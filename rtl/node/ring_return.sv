// ============================================================================
// ring_return.sv  Ring return registers from tile 15
// ============================================================================

module ring_return
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ring_valid,
  input  logic [WORD_BITS-1:0] ring_data,

  output logic                 resid_valid,
  output logic [WORD_BITS-1:0] resid_data,
  output logic                 end_returned
);

  // Only RESID1 and END words are kept, every other kind ends its lap here.
  logic                 keep;
  logic                 near_valid;
  logic [WORD_BITS-1:0] near_data;
  logic                 near_clk;
  logic                 far_valid;
  logic [WORD_BITS-1:0] far_data;
  logic                 far_clk;
  logic [2:0]           ring_kind;
  logic [2:0]           far_kind;

  assign ring_kind = ring_data[15:13];
  assign keep      = ring_valid & ((ring_kind == KIND_RESID1) | (ring_kind == KIND_END));

  // --------------------------------------------------------------------------
  // First register, next to tile 15
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= keep;
    end
  end

  clock_gate u_near_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_data <= ring_data;
  end

  // --------------------------------------------------------------------------
  // Second register, next to the injector
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= near_valid;
    end
  end

  clock_gate u_far_gate (
    .clk         (clk),
    .enable      (near_valid),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_data <= near_data;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign far_kind     = far_data[15:13];
  assign resid_valid  = far_valid & (far_kind == KIND_RESID1);
  assign resid_data   = far_data;
  assign end_returned = far_valid & (far_kind == KIND_END);

endmodule

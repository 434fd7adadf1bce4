// ============================================================================
// node_status.sv  Sticky status error port register
// ============================================================================

module node_status (
  input  logic clk,
  input  logic rst_n,
  input  logic load_error,
  input  logic prior_error,
  input  logic tag_error,
  input  logic overflow_error,
  input  logic credit_error,
  output logic status_error
);

  logic any_error;

  assign any_error = load_error | prior_error | tag_error | overflow_error | credit_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else if (any_error) begin
      status_error <= 1'b1;
    end
  end

endmodule

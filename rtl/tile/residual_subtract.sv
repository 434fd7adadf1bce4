// ============================================================================
// residual_subtract.sv  Share subtracted from a residual with saturation
// ============================================================================

module residual_subtract (
  input  logic [14:0] residual,
  input  logic [14:0] share,
  output logic [14:0] difference
);

  logic [15:0] total;

  assign total = {residual[14], residual} - {share[14], share};

  always_comb begin
    if (total[15] == total[14]) begin
      difference = total[14:0];
    end else if (total[15]) begin
      difference = 15'h4000;
    end else begin
      difference = 15'h3fff;
    end
  end

endmodule

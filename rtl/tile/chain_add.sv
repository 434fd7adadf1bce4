// ============================================================================
// chain_add.sv  Saturating 20-bit addition of a chain value
// ============================================================================

module chain_add (
  input  logic [19:0] arriving,
  input  logic [19:0] local_value,
  output logic [19:0] sum
);

  logic [20:0] total;

  assign total = {arriving[19], arriving} + {local_value[19], local_value};

  always_comb begin
    if (total[20] == total[19]) begin
      sum = total[19:0];
    end else if (total[20]) begin
      sum = 20'h80000;
    end else begin
      sum = 20'h7ffff;
    end
  end

endmodule

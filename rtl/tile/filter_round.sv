// ============================================================================
// filter_round.sv  Matched filter sum rounded and saturated to 20 bits
// ============================================================================

module filter_round (
  input  logic signed [32:0] value,
  output logic        [19:0] rounded
);

  logic [32:0] biased;
  logic [22:0] shifted;

  // rnd(x, 10) is floor((x + 512 - sign) / 1024)
  assign biased = value + (value[32] ? 33'd511 : 33'd512);
  assign shifted = biased[32:10];

  always_comb begin
    if (&shifted[22:19] || ~|shifted[22:19]) begin
      rounded = shifted[19:0];
    end else if (shifted[22]) begin
      rounded = 20'h80000;
    end else begin
      rounded = 20'h7ffff;
    end
  end

endmodule

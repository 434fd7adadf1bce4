// ============================================================================
// gram_round.sv  Gram accumulator split for the weighting multiply
// ============================================================================

module gram_round (
  input  logic signed [30:0] value,
  output logic        [19:0] quotient,
  output logic               borrow
);

  // The accumulator holds G + 128, so rnd(G, 8) is the quotient by 256,
  // rounded down, less the borrow where G < 0 and value is a multiple of
  // 256. The borrow is taken off the product later as borrow * vbar.
  // |G| <= 2^26 for 12-bit channel values, so the quotient fits 20 bits and
  // the 20-bit saturation of rnd(G, 8) is never reached.
  assign quotient = value[27:8];
  assign borrow = ~|value[7:0] && (value[30] || ~|value[30:8]);

endmodule

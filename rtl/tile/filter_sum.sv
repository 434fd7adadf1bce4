// ============================================================================
// filter_sum.sv  Matched filter partial sums to a rounded value
// ============================================================================

module filter_sum
  import stilbite_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Last filter accumulation of an RE, in stage 4 of the units
  input  logic                       last_valid,
  input  logic [3:0]                 last_re,
  input  logic                       last_parity,
  input  logic [MAC_UNITS-1:0][61:0] partial,

  output logic                       filter_valid,
  output logic [3:0]                 filter_re,
  output logic                       filter_parity,
  output logic [39:0]                filter_value
);

  localparam int SUM_BITS = 33;

  // --------------------------------------------------------------------------
  // Accumulators settle one cycle after the last accumulation
  // --------------------------------------------------------------------------
  logic       settle_valid;
  logic [3:0] settle_re;
  logic       settle_parity;
  logic       settle_clock;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (settle_clock)
  );

  always_ff @(posedge settle_clock) begin
    settle_re <= last_re;
    settle_parity <= last_parity;
  end

  // --------------------------------------------------------------------------
  // Sum of the units
  // --------------------------------------------------------------------------
  logic signed [SUM_BITS-1:0] sum_real_next;
  logic signed [SUM_BITS-1:0] sum_imag_next;

  always_comb begin
    sum_real_next = '0;
    sum_imag_next = '0;
    for (int unit = 0; unit < MAC_UNITS; unit++) begin
      sum_real_next = sum_real_next + SUM_BITS'(signed'(partial[unit][30:0]));
      sum_imag_next = sum_imag_next + SUM_BITS'(signed'(partial[unit][61:31]));
    end
  end

  logic                       sum_valid;
  logic [3:0]                 sum_re;
  logic                       sum_parity;
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;
  logic                       sum_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (settle_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_re <= settle_re;
    sum_parity <= settle_parity;
    sum_real <= sum_real_next;
    sum_imag <= sum_imag_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      settle_valid <= last_valid;
      sum_valid <= settle_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------
  logic [19:0] value_real;
  logic [19:0] value_imag;

  filter_round u_round_real (
    .value   (sum_real),
    .rounded (value_real)
  );

  filter_round u_round_imag (
    .value   (sum_imag),
    .rounded (value_imag)
  );

  assign filter_valid = sum_valid;
  assign filter_re = sum_re;
  assign filter_parity = sum_parity;
  assign filter_value = {value_imag, value_real};

endmodule

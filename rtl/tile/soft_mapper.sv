// ============================================================================
// soft_mapper.sv  Own-user LLRs to soft symbols and average variance
// ============================================================================

module soft_mapper
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Own PRIOR field in the ring entry register
  input  logic                 prior_valid,
  input  logic [29:0]          prior_llr,
  input  logic [3:0]           prior_re,
  input  logic [1:0]           prior_code,
  input  logic                 prior_parity,

  // Results
  output logic                 symbol_write,
  output logic                 symbol_parity,
  output logic [3:0]           symbol_re,
  output logic [23:0]          symbol_value,
  output logic                 vbar_write,
  output logic                 vbar_parity,
  output logic [VBAR_BITS-1:0] vbar_value
);

  // Stage k holds the tag of the word that entered k + 1 cycles earlier
  localparam int STAGES = 9;
  localparam int TAG_BITS = 7;

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------
  logic [STAGES-1:0]   stage_valid;
  logic [TAG_BITS-1:0] stage_tag [STAGES];
  logic [TAG_BITS-1:0] entry_tag;

  assign entry_tag = {prior_code, prior_parity, prior_re};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], prior_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_tag
    logic                tag_clock;
    logic                tag_load;
    logic [TAG_BITS-1:0] tag_next;
    logic [TAG_BITS-1:0] tag;

    if (stage == 0) begin : g_first
      assign tag_load = prior_valid;
      assign tag_next = entry_tag;
    end else begin : g_later
      assign tag_load = stage_valid[stage-1];
      assign tag_next = stage_tag[stage-1];
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= tag_next;
    end

    assign stage_tag[stage] = tag;
  end

  function automatic logic [1:0] tag_code(input logic [TAG_BITS-1:0] tag);
    return tag[6:5];
  endfunction

  // --------------------------------------------------------------------------
  // Dimension pipeline, stages 0 to 4
  // --------------------------------------------------------------------------
  // The in-phase LLRs enter in the PRIOR cycle and the quadrature LLRs one
  // cycle later. Own PRIOR words are at least two cycles apart, because the
  // halves alternate, so a stage tag still names the word in the second
  // cycle.
  logic [14:0] quadrature_llr;
  logic        quadrature_clock;
  logic [14:0] dimension_llr;
  logic [2:0]  dimension_valid;
  logic [22:0] variance;
  logic [11:0] soft_value;

  clock_gate u_quadrature_gate (
    .clk         (clk),
    .enable      (prior_valid),
    .test_enable (scan_en),
    .gated_clk   (quadrature_clock)
  );

  always_ff @(posedge quadrature_clock) begin
    quadrature_llr <= {prior_llr[29:25], prior_llr[19:15], prior_llr[9:5]};
  end

  assign dimension_llr = stage_valid[0] ? quadrature_llr : {prior_llr[24:20], prior_llr[14:10], prior_llr[4:0]};
  assign dimension_valid = stage_valid[2:0] | stage_valid[3:1];

  soft_dimension u_dimension (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (prior_valid || stage_valid[0]),
    .stage_valid (dimension_valid),
    .level_code  (tag_code(stage_tag[0])),
    .select_code (tag_code(stage_tag[1])),
    .scale_code  (tag_code(stage_tag[2])),
    .llr         (dimension_llr),
    .variance    (variance),
    .soft_value  (soft_value)
  );

  // --------------------------------------------------------------------------
  // Stage 4: soft symbol
  // --------------------------------------------------------------------------
  logic [11:0] soft_real;
  logic        soft_clock;

  clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (soft_clock)
  );

  always_ff @(posedge soft_clock) begin
    soft_real <= soft_value;
  end

  assign symbol_write = stage_valid[4];
  assign symbol_parity = stage_tag[4][4];
  assign symbol_re = stage_tag[4][3:0];
  assign symbol_value = {soft_value, soft_real};

  // --------------------------------------------------------------------------
  // Stages 4 and 5: variance of each dimension
  // --------------------------------------------------------------------------
  logic [22:0] dimension_variance;
  logic        variance_hold_clock;

  clock_gate u_variance_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (variance_hold_clock)
  );

  always_ff @(posedge variance_hold_clock) begin
    dimension_variance <= variance;
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: partial products of each variance and D
  // --------------------------------------------------------------------------
  logic [7:0]  scale_low;
  logic [7:0]  scale_high;
  logic [30:0] scaled_low;
  logic [30:0] scaled_high;
  logic        scale_clock;
  logic        factor_clock;

  // D is registered from the code a stage ahead, so that the multiply starts
  // from registers
  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    case (tag_code(stage_tag[3]))
      2'd1: begin
        scale_low <= 8'h9a;
        scale_high <= 8'h19;
      end
      2'd2: begin
        scale_low <= 8'h18;
        scale_high <= 8'h06;
      end
      default: begin
        scale_low <= 8'h00;
        scale_high <= 8'h80;
      end
    endcase
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage_valid[4] || stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scaled_low <= dimension_variance * scale_low;
    scaled_high <= dimension_variance * scale_high;
  end

  // --------------------------------------------------------------------------
  // Stage 6: in-phase variance times D
  // --------------------------------------------------------------------------
  logic [38:0] scaled_real;
  logic        scaled_real_clock;

  clock_gate u_scaled_real_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (scaled_real_clock)
  );

  always_ff @(posedge scaled_real_clock) begin
    scaled_real <= (39'(scaled_high) << 8) + 39'(scaled_low);
  end

  // --------------------------------------------------------------------------
  // Stage 7: variance of the RE
  // --------------------------------------------------------------------------
  logic [39:0] scaled_sum;
  logic [15:0] re_variance;
  logic        variance_clock;

  assign scaled_sum = 40'(scaled_real) + (40'(scaled_high) << 8) + 40'(scaled_low) + 40'd32768;

  clock_gate u_variance_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (variance_clock)
  );

  always_ff @(posedge variance_clock) begin
    if (|scaled_sum[39:32]) begin
      re_variance <= 16'hffff;
    end else begin
      re_variance <= scaled_sum[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: variance times 2731, split as 42 * 64 + 43
  // --------------------------------------------------------------------------
  logic [21:0] weighted_high;
  logic [21:0] weighted_low;
  logic        weighted_clock;

  clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_high <= re_variance * 6'd42;
    weighted_low <= re_variance * 6'd43;
  end

  // --------------------------------------------------------------------------
  // Stage 9: block sum and average
  // --------------------------------------------------------------------------
  // The sum starts at 2^19, the rounding half of rnd(S * 2731, 20)
  logic        first_re;
  logic        last_re;
  logic [31:0] block_sum;
  logic [31:0] block_sum_next;
  logic        block_clock;

  assign first_re = stage_tag[8][3:0] == 4'd0;
  assign last_re = stage_tag[8][3:0] == 4'(BLOCK_RES - 1);

  assign block_sum_next = (first_re ? 32'd524288 : block_sum) + (32'(weighted_high) << 6) + 32'(weighted_low);

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_sum <= block_sum_next;
  end

  assign vbar_write = stage_valid[8] && last_re;
  assign vbar_parity = stage_tag[8][4];
  assign vbar_value = block_sum_next[31] ? 11'd2047 : block_sum_next[30:20];

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(prior_valid && stage_valid[0]))
        else $error("soft_mapper: own PRIOR words of RE %0d and the RE before in consecutive cycles", prior_re);
    end
  end

endmodule

// ============================================================================
// soft_dimension.sv  Mean level, variance and soft value of one dimension
// ============================================================================

module soft_dimension (
  input  logic               clk,
  input  logic               scan_en,

  // Stage enables and the modulation code held with each stage
  input  logic               load,
  input  logic [2:0]         stage_valid,
  input  logic [1:0]         level_code,
  input  logic [1:0]         select_code,
  input  logic [1:0]         scale_code,

  // LLRs L0, L1, L2 of the dimension
  input  logic [14:0]        llr,

  output logic [22:0]        variance,
  output logic [11:0]        soft_value
);

  // --------------------------------------------------------------------------
  // LLR table
  // --------------------------------------------------------------------------
  function automatic logic signed [8:0] tanh_value(input logic [4:0] value);
    logic [7:0] magnitude;
    logic [4:0] absolute;
    absolute = value[4] ? 5'(-value) : value;
    case (absolute)
      5'd0:    magnitude = 8'd0;
      5'd1:    magnitude = 8'd63;
      5'd2:    magnitude = 8'd118;
      5'd3:    magnitude = 8'd163;
      5'd4:    magnitude = 8'd195;
      5'd5:    magnitude = 8'd217;
      5'd6:    magnitude = 8'd232;
      5'd7:    magnitude = 8'd241;
      5'd8:    magnitude = 8'd247;
      5'd9:    magnitude = 8'd250;
      5'd10:   magnitude = 8'd253;
      5'd11:   magnitude = 8'd254;
      default: magnitude = 8'd255;
    endcase
    return value[4] ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});
  endfunction

  // 512 - TANH[L], read directly so that no subtraction follows the table
  function automatic logic [9:0] complement_value(input logic [4:0] value);
    logic [9:0] complement;
    case (value)
      5'd0 : complement = 10'd512;
      5'd1 : complement = 10'd449;
      5'd2 : complement = 10'd394;
      5'd3 : complement = 10'd349;
      5'd4 : complement = 10'd317;
      5'd5 : complement = 10'd295;
      5'd6 : complement = 10'd280;
      5'd7 : complement = 10'd271;
      5'd8 : complement = 10'd265;
      5'd9 : complement = 10'd262;
      5'd10: complement = 10'd259;
      5'd11: complement = 10'd258;
      5'd12: complement = 10'd257;
      5'd13: complement = 10'd257;
      5'd14: complement = 10'd257;
      5'd15: complement = 10'd257;
      5'd16: complement = 10'd767;
      5'd17: complement = 10'd767;
      5'd18: complement = 10'd767;
      5'd19: complement = 10'd767;
      5'd20: complement = 10'd767;
      5'd21: complement = 10'd766;
      5'd22: complement = 10'd765;
      5'd23: complement = 10'd762;
      5'd24: complement = 10'd759;
      5'd25: complement = 10'd753;
      5'd26: complement = 10'd744;
      5'd27: complement = 10'd729;
      5'd28: complement = 10'd707;
      5'd29: complement = 10'd675;
      5'd30: complement = 10'd630;
      5'd31: complement = 10'd575;
    endcase
    return complement;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 0: table values
  // --------------------------------------------------------------------------
  logic signed [8:0] t0_next;
  logic signed [8:0] t1_next;
  logic signed [8:0] t2_next;

  assign t0_next = tanh_value(llr[4:0]);
  assign t1_next = tanh_value(llr[9:5]);
  assign t2_next = tanh_value(llr[14:10]);

  logic signed [8:0] t0;
  logic signed [8:0] t1;
  logic signed [8:0] t2;
  logic        [9:0] u1;
  logic        [9:0] u2;
  logic              table_clock;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    t0 <= t0_next;
    t1 <= t1_next;
    t2 <= t2_next;
    u1 <= complement_value(llr[9:5]);
    u2 <= complement_value(llr[14:10]);
  end

  // --------------------------------------------------------------------------
  // Stage 1: 64-QAM factor d = 1024 - m
  // --------------------------------------------------------------------------
  // Rounding uses floor((x + 2^(s-1) - sign) / 2^s), and the sign of each
  // product is the sign of its table value, so every step is one sum.
  logic signed [19:0] d_sum;
  logic        [10:0] factor_next;

  assign d_sum = 20'sd262271 + (t1[8] ? 20'sd1 : 20'sd0) - t1 * signed'({1'b0, u2});

  // 16-QAM multiplies t0 by 512 - t1 and 64-QAM by d
  assign factor_next = level_code == 2'd2 ? d_sum[18:8] : {1'b0, u1};

  logic        [10:0] factor;
  logic signed [22:0] e16;
  logic signed [8:0]  t0_level;
  logic signed [8:0]  t2_level;
  logic               level_clock;

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (level_clock)
  );

  always_ff @(posedge level_clock) begin
    factor <= factor_next;
    e16 <= 23'sd327680 - 23'(t1) * 23'sd1024;
    t0_level <= t0;
    t2_level <= t2;
  end

  // --------------------------------------------------------------------------
  // Stage 2: mean level and mean square by code
  // --------------------------------------------------------------------------
  logic signed [19:0] level_sum;
  logic signed [22:0] e64;
  logic signed [11:0] a_next;
  logic signed [22:0] e_next;

  assign level_sum = t0_level * signed'({1'b0, factor}) + (t0_level[8] ? 20'sd127 : 20'sd128);
  assign e64 = 23'(signed'({1'b0, factor}) * 23'sd2048) - 23'(t2_level) * 23'sd1024 - 23'sd720896;

  always_comb begin
    case (select_code)
      2'd1: begin
        a_next = 12'(level_sum >>> 8);
        e_next = e16;
      end
      2'd2: begin
        a_next = 12'(level_sum >>> 8);
        e_next = e64;
      end
      default: begin
        a_next = 12'(t0_level);
        e_next = 23'sd65536;
      end
    endcase
  end

  logic signed [11:0] a;
  logic signed [22:0] e;
  logic               select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    a <= a_next;
    e <= e_next;
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products of a * a and a * N
  // --------------------------------------------------------------------------
  logic [6:0] norm_low;
  logic [6:0] norm_high;

  always_comb begin
    case (scale_code)
      2'd1: begin
        norm_low = 7'd61;
        norm_high = 7'd40;
      end
      2'd2: begin
        norm_low = 7'd96;
        norm_high = 7'd19;
      end
      default: begin
        norm_low = 7'd65;
        norm_high = 7'd90;
      end
    endcase
  end

  logic signed [19:0] square_low;
  logic signed [19:0] square_high;
  logic signed [19:0] soft_low;
  logic signed [19:0] soft_high;
  logic signed [22:0] e_square;
  logic               a_negative;
  logic               product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    square_low <= a * signed'({1'b0, a[5:0]});
    square_high <= a * signed'(a[11:6]);
    soft_low <= a * signed'({1'b0, norm_low});
    soft_high <= a * signed'({1'b0, norm_high});
    e_square <= e;
    a_negative <= a[11];
  end

  // --------------------------------------------------------------------------
  // Stage 4: variance and soft value
  // --------------------------------------------------------------------------
  logic signed [24:0] variance_sum;
  logic signed [25:0] soft_sum;

  assign variance_sum = 25'(e_square) - (25'(square_high) <<< 6) - 25'(square_low);
  assign variance = variance_sum[24] ? 23'd0 : variance_sum[22:0];

  assign soft_sum = (26'(soft_high) <<< 7) + 26'(soft_low) + (a_negative ? 26'sd2047 : 26'sd2048);
  assign soft_value = soft_sum[23:12];

endmodule

// ============================================================================
// tile_ring_stage_r20.sv  Release 2.0 ring stage kept as proof reference
// ============================================================================
// Written by formal/tile/gating/reference.sh from
// git show 882ad7e:rtl/tile/tile_ring_stage.sv, with the module renamed.

module tile_ring_stage_r20
  import stilbite_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   tile_user,

  input  logic                         ring_in_valid,
  input  logic [255:0]                 ring_in_data,
  output logic                         ring_out_valid,
  output logic [255:0]                 ring_out_data,

  // Shares of the next RESID1 word
  input  logic [ANTENNAS-1:0][29:0]    share,

  // Captures from the entry register
  output logic [7:0]                   user_select,
  output logic                         config_valid,
  output logic [1:0]                   config_slot,
  output logic [4:0]                   config_block,
  output logic                         block_parity,
  output logic                         block_parity_next,
  output logic                         chan_valid,
  output logic [3:0]                   chan_antenna,
  output logic                         chan_half,
  output logic [191:0]                 chan_payload,
  output logic                         prior_valid,
  output logic [29:0]                  prior_llr,
  output logic [3:0]                   prior_re,
  output logic [1:0]                   prior_code,
  output logic                         resid1_valid,
  output logic [3:0]                   resid1_re,
  output logic                         resid2_valid,
  output logic [3:0]                   resid2_re,
  output logic [239:0]                 resid2_payload,
  output logic                         end_valid
);

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------
  logic         entry_valid;
  logic [255:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------
  logic [2:0]   kind;
  logic [4:0]   block;
  logic [3:0]   index;
  logic         half;
  logic [239:0] payload;

  assign kind = entry_data[15:13];
  assign block = entry_data[12:8];
  assign index = entry_data[7:4];
  assign half = entry_data[3];
  assign payload = entry_data[255:16];

  // --------------------------------------------------------------------------
  // Residual update
  // --------------------------------------------------------------------------
  logic [239:0] updated;

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
    residual_subtract u_subtract_real (
      .residual   (payload[30 * antenna +: 15]),
      .share      (share[antenna][14:0]),
      .difference (updated[30 * antenna +: 15])
    );

    residual_subtract u_subtract_imag (
      .residual   (payload[30 * antenna + 15 +: 15]),
      .share      (share[antenna][29:15]),
      .difference (updated[30 * antenna + 15 +: 15])
    );
  end

  // --------------------------------------------------------------------------
  // Exit register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (resid1_valid) begin
      ring_out_data <= {updated, entry_data[15:0]};
    end else begin
      ring_out_data <= entry_data;
    end
  end

  // --------------------------------------------------------------------------
  // Captures
  // --------------------------------------------------------------------------
  logic [1:0] own_code;
  logic [1:0] block_code;

  always_comb begin
    own_code = payload[1:0];
    for (int user = 1; user < USERS; user++) begin
      if (tile_user == 4'(user)) begin
        own_code = payload[2 * user +: 2];
      end
    end
  end

  assign config_valid = entry_valid && kind == KIND_CONFIG;
  assign config_slot = entry_data[1:0];
  assign config_block = block;
  assign block_parity_next = !block_parity;

  // The first CONFIG after reset starts block parity 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_parity <= 1'b1;
      block_code <= MOD_QPSK;
    end else if (config_valid) begin
      block_parity <= !block_parity;
      block_code <= own_code;
    end
  end

  assign chan_valid = entry_valid && kind == KIND_CHAN;
  assign chan_antenna = index;
  assign chan_half = half;
  assign chan_payload = payload[191:0];

  // tile_user is tied, so its decode is registered and the field select
  // becomes an AND-OR in front of the mapper tables
  always_ff @(posedge clk) begin
    user_select <= 8'(1) << tile_user[2:0];
  end

  always_comb begin
    prior_llr = '0;
    for (int j = 0; j < 8; j++) begin
      prior_llr = prior_llr | (payload[30 * j +: 30] & {30{user_select[j]}});
    end
  end

  assign prior_valid = entry_valid && kind == KIND_PRIOR && half == tile_user[3];
  assign prior_re = index;
  assign prior_code = block_code;

  assign resid1_valid = entry_valid && kind == KIND_RESID1;
  assign resid1_re = index;

  assign resid2_valid = entry_valid && kind == KIND_RESID2;
  assign resid2_re = index;
  assign resid2_payload = payload;

  assign end_valid = entry_valid && kind == KIND_END;

endmodule

// ============================================================================
// ring_gating.sv  Gated ring stage against the release 2.0 stage
// ============================================================================

module ring_gating;

  localparam [2:0] KIND_RESID1 = 3'd4;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every input changes only after a rising edge, as the tile's registers
  // drive it. Both stages see the same inputs.
  (* anyseq *) reg         rst_n_next;
  (* anyseq *) reg         scan_en_next;
  (* anyseq *) reg [3:0]   tile_user_next;
  (* anyseq *) reg         in_valid_next;
  (* anyseq *) reg [255:0] in_data_next;
  (* anyseq *) reg [239:0] share_next;

  reg         rst_n = 1'b0;
  reg         scan_en;
  reg [3:0]   tile_user;
  reg         in_valid;
  reg [255:0] in_data;
  reg [239:0] share;

  always @(posedge clk) begin
    rst_n     <= rst_n_next;
    scan_en   <= scan_en_next;
    tile_user <= tile_user_next;
    in_valid  <= in_valid_next;
    in_data   <= in_data_next;
    share     <= share_next;
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  wire         out_valid_gated,      out_valid_reference;
  wire [255:0] out_data_gated,       out_data_reference;
  wire [7:0]   user_select_gated,    user_select_reference;
  wire         config_valid_gated,   config_valid_reference;
  wire [1:0]   config_slot_gated,    config_slot_reference;
  wire [4:0]   config_block_gated,   config_block_reference;
  wire         parity_gated,         parity_reference;
  wire         parity_next_gated,    parity_next_reference;
  wire         chan_valid_gated,     chan_valid_reference;
  wire [3:0]   chan_antenna_gated,   chan_antenna_reference;
  wire         chan_half_gated,      chan_half_reference;
  wire [191:0] chan_payload_gated,   chan_payload_reference;
  wire         prior_valid_gated,    prior_valid_reference;
  wire [29:0]  prior_llr_gated,      prior_llr_reference;
  wire [3:0]   prior_re_gated,       prior_re_reference;
  wire [1:0]   prior_code_gated,     prior_code_reference;
  wire         resid1_valid_gated,   resid1_valid_reference;
  wire [3:0]   resid1_re_gated,      resid1_re_reference;
  wire         resid2_valid_gated,   resid2_valid_reference;
  wire [3:0]   resid2_re_gated,      resid2_re_reference;
  wire [239:0] resid2_payload_gated, resid2_payload_reference;
  wire         end_valid_gated,      end_valid_reference;

  tile_ring_stage u_gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_user         (tile_user),
    .ring_in_valid     (in_valid),
    .ring_in_data      (in_data),
    .ring_out_valid    (out_valid_gated),
    .ring_out_data     (out_data_gated),
    .share             (share),
    .user_select       (user_select_gated),
    .config_valid      (config_valid_gated),
    .config_slot       (config_slot_gated),
    .config_block      (config_block_gated),
    .block_parity      (parity_gated),
    .block_parity_next (parity_next_gated),
    .chan_valid        (chan_valid_gated),
    .chan_antenna      (chan_antenna_gated),
    .chan_half         (chan_half_gated),
    .chan_payload      (chan_payload_gated),
    .prior_valid       (prior_valid_gated),
    .prior_llr         (prior_llr_gated),
    .prior_re          (prior_re_gated),
    .prior_code        (prior_code_gated),
    .resid1_valid      (resid1_valid_gated),
    .resid1_re         (resid1_re_gated),
    .resid2_valid      (resid2_valid_gated),
    .resid2_re         (resid2_re_gated),
    .resid2_payload    (resid2_payload_gated),
    .end_valid         (end_valid_gated)
  );

  // The release 2.0 stage has no clock gate and no scan_en port
  tile_ring_stage_r20 u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_user         (tile_user),
    .ring_in_valid     (in_valid),
    .ring_in_data      (in_data),
    .ring_out_valid    (out_valid_reference),
    .ring_out_data     (out_data_reference),
    .share             (share),
    .user_select       (user_select_reference),
    .config_valid      (config_valid_reference),
    .config_slot       (config_slot_reference),
    .config_block      (config_block_reference),
    .block_parity      (parity_reference),
    .block_parity_next (parity_next_reference),
    .chan_valid        (chan_valid_reference),
    .chan_antenna      (chan_antenna_reference),
    .chan_half         (chan_half_reference),
    .chan_payload      (chan_payload_reference),
    .prior_valid       (prior_valid_reference),
    .prior_llr         (prior_llr_reference),
    .prior_re          (prior_re_reference),
    .prior_code        (prior_code_reference),
    .resid1_valid      (resid1_valid_reference),
    .resid1_re         (resid1_re_reference),
    .resid2_valid      (resid2_valid_reference),
    .resid2_re         (resid2_re_reference),
    .resid2_payload    (resid2_payload_reference),
    .end_valid         (end_valid_reference)
  );

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------
  // scan_en is held low, as in operation, so the proof says nothing of shift
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(*) begin
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Equivalence at the ports
  // --------------------------------------------------------------------------
  // From the first clock edge in reset on, every valid bit and register
  // output is compared, and each data output while its valid bit is high
  always @(*) begin
    if (reset_seen) begin
      assert (out_valid_gated == out_valid_reference);
      assert (user_select_gated == user_select_reference);
      assert (config_valid_gated == config_valid_reference);
      assert (parity_gated == parity_reference);
      assert (parity_next_gated == parity_next_reference);
      assert (chan_valid_gated == chan_valid_reference);
      assert (prior_valid_gated == prior_valid_reference);
      assert (prior_code_gated == prior_code_reference);
      assert (resid1_valid_gated == resid1_valid_reference);
      assert (resid2_valid_gated == resid2_valid_reference);
      assert (end_valid_gated == end_valid_reference);

      if (out_valid_reference) begin
        assert (out_data_gated == out_data_reference);
      end
      if (config_valid_reference) begin
        assert (config_slot_gated == config_slot_reference);
        assert (config_block_gated == config_block_reference);
      end
      if (chan_valid_reference) begin
        assert (chan_antenna_gated == chan_antenna_reference);
        assert (chan_half_gated == chan_half_reference);
        assert (chan_payload_gated == chan_payload_reference);
      end
      if (prior_valid_reference) begin
        assert (prior_llr_gated == prior_llr_reference);
        assert (prior_re_gated == prior_re_reference);
      end
      if (resid1_valid_reference) begin
        assert (resid1_re_gated == resid1_re_reference);
      end
      if (resid2_valid_reference) begin
        assert (resid2_re_gated == resid2_re_reference);
        assert (resid2_payload_gated == resid2_payload_reference);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  // A RESID1 word leaves both stages after an idle cycle in which the gated
  // exit register kept the word before and the release 2.0 one did not
  reg out_valid_last = 1'b0;
  reg idle_differed = 1'b0;

  always @(posedge clk) begin
    out_valid_last <= reset_seen && out_valid_reference;
    if (reset_seen && out_valid_last && !out_valid_reference && out_data_gated != out_data_reference) begin
      idle_differed <= 1'b1;
    end
  end

  always @(*) begin
    cover (idle_differed && rst_n && out_valid_gated && out_valid_reference
           && out_data_gated[15:13] == KIND_RESID1);
  end

endmodule

// ============================================================================
// chain_gating.sv  Gated chain stage against the release 2.0 stage
// ============================================================================

module chain_gating #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [3:0]       tile_user,
  input logic             in_valid,
  input logic [255:0]     in_data,
  input logic             out_stop,
  input logic [5:0][39:0] read_values,
  input logic [4:0]       read_block,
  input logic             read_ready
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  logic         in_stop_gated,       in_stop_reference;
  logic         out_valid_gated,     out_valid_reference;
  logic [255:0] out_data_gated,      out_data_reference;
  logic [1:0]   read_slot_gated,     read_slot_reference;
  logic [2:0]   read_segment_gated,  read_segment_reference;
  logic         release_valid_gated, release_valid_reference;
  logic [1:0]   release_slot_gated,  release_slot_reference;

  tile_chain_stage u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_user       (tile_user),
    .chain_in_valid  (in_valid),
    .chain_in_data   (in_data),
    .chain_in_stop   (in_stop_gated),
    .chain_out_valid (out_valid_gated),
    .chain_out_data  (out_data_gated),
    .chain_out_stop  (out_stop),
    .read_slot       (read_slot_gated),
    .read_segment    (read_segment_gated),
    .read_values     (read_values),
    .read_block      (read_block),
    .read_ready      (read_ready),
    .release_valid   (release_valid_gated),
    .release_slot    (release_slot_gated)
  );

  tile_chain_stage_r20 u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_user       (tile_user),
    .chain_in_valid  (in_valid),
    .chain_in_data   (in_data),
    .chain_in_stop   (in_stop_reference),
    .chain_out_valid (out_valid_reference),
    .chain_out_data  (out_data_reference),
    .chain_out_stop  (out_stop),
    .read_slot       (read_slot_reference),
    .read_segment    (read_segment_reference),
    .read_values     (read_values),
    .read_block      (read_block),
    .read_ready      (read_ready),
    .release_valid   (release_valid_reference),
    .release_slot    (release_slot_reference)
  );

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------
  // scan_en is held low, as in operation. Raised between words, it opens
  // every gate, and both releases overwrite a word held by a stop, each with
  // other data.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Equivalence at the ports
  // --------------------------------------------------------------------------
  // From the first clock edge in reset on, stop, valid and the result store
  // controls are compared, and the data while chain_out_valid is high
  always_comb begin
    if (reset_seen) begin
      assert (in_stop_gated == in_stop_reference);
      assert (out_valid_gated == out_valid_reference);
      assert (read_slot_gated == read_slot_reference);
      assert (read_segment_gated == read_segment_reference);
      assert (release_valid_gated == release_valid_reference);
      assert (release_slot_gated == release_slot_reference);

      if (out_valid_reference) assert (out_data_gated == out_data_reference);
    end
  end

  // --------------------------------------------------------------------------
  // Registers held alike
  // --------------------------------------------------------------------------
  // Strengthening for induction. A register with a valid bit is compared
  // while it holds a word. The fault task leaves these out, so that its
  // trace ends on a port.
  always_comb begin
    if (reset_seen && INVARIANTS) begin
      assert (u_gated.entry_valid == u_reference.entry_valid);
      assert (u_gated.accepted == u_reference.accepted);
      assert (u_gated.position == u_reference.position);
      assert (u_gated.segment == u_reference.segment);
      assert (u_gated.oldest == u_reference.oldest);

      if (u_reference.entry_valid) begin
        assert (u_gated.entry_data == u_reference.entry_data);
        assert (u_gated.addend == u_reference.addend);
        assert (u_gated.addend_block == u_reference.addend_block);
        assert (u_gated.addend_segment == u_reference.addend_segment);
        assert (u_gated.addend_ready == u_reference.addend_ready);
      end
      if (u_reference.skid_valid) assert (u_gated.skid_data == u_reference.skid_data);
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  // A word that a stop held in the skid register leaves both stages after an
  // idle cycle in which the gated exit register kept the word before and the
  // release 2.0 one did not
  logic in_stop_last = 1'b0;
  logic out_valid_last = 1'b0;
  logic idle_differed = 1'b0;

  always_ff @(posedge clk) begin
    in_stop_last <= reset_seen && in_stop_reference;
    out_valid_last <= reset_seen && out_valid_reference;
    if (reset_seen && out_valid_last && !out_valid_reference && out_data_gated != out_data_reference) begin
      idle_differed <= 1'b1;
    end
  end

  always_comb begin
    cover (idle_differed && rst_n && in_stop_last && !in_stop_reference && out_valid_gated && out_valid_reference);
  end

endmodule

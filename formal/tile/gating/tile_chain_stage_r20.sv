// ============================================================================
// tile_chain_stage_r20.sv  Release 2.0 chain stage kept as proof reference
// ============================================================================
// Written by formal/tile/gating/reference.sh from
// git show 882ad7e:rtl/tile/tile_chain_stage.sv, with the module renamed.

module tile_chain_stage_r20
  import stilbite_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       tile_user,

  input  logic             chain_in_valid,
  input  logic [255:0]     chain_in_data,
  output logic             chain_in_stop,
  output logic             chain_out_valid,
  output logic [255:0]     chain_out_data,
  input  logic             chain_out_stop,

  // Result store
  output logic [1:0]       read_slot,
  output logic [2:0]       read_segment,
  input  logic [5:0][39:0] read_values,
  input  logic [4:0]       read_block,
  input  logic             read_ready,
  output logic             release_valid,
  output logic [1:0]       release_slot
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // A word is added to while it leaves the entry register, towards the exit
  // register or, when the exit is held, into the skid register. The skid
  // register follows the processed entry word while it is empty, and a full
  // skid register drains to the exit before the entry word moves again, so
  // stop is high while it is full. chain_out_stop meets one gate before the
  // exit clock-gate enable and the two valid bits that depend on it, because
  // only about one gate fits between that port and a clock-gate enable.
  logic entry_valid;
  logic skid_valid;
  logic exit_valid;
  logic accept;
  logic held;
  logic exit_load;

  assign accept = chain_in_valid && !skid_valid;
  assign held = skid_valid || entry_valid;

  // The exit register loads whenever it is free, with or without a word
  assign exit_load = !(exit_valid && chain_out_stop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      skid_valid <= 1'b0;
      exit_valid <= 1'b0;
    end else begin
      entry_valid <= skid_valid ? entry_valid : chain_in_valid;
      skid_valid <= exit_valid && held && chain_out_stop;
      exit_valid <= held || (exit_valid && chain_out_stop);
    end
  end

  assign chain_in_stop = skid_valid;

  // --------------------------------------------------------------------------
  // Position and oldest slot
  // --------------------------------------------------------------------------
  // Positions count accepted words, and the slot values of a word are copied
  // when it is accepted. The counters follow one cycle late, and the position
  // of an arriving word is the count plus the word accepted at the last edge,
  // so that chain_in_valid reaches only two flops.
  logic       accepted;
  logic [6:0] position;
  logic [2:0] segment;
  logic [1:0] oldest;
  logic       wrap;
  logic [6:0] position_next;
  logic [2:0] segment_next;
  logic [1:0] oldest_next;

  assign wrap = accepted && position == 7'(CHAIN_WORDS - 1);

  always_comb begin
    position_next = position;
    segment_next = segment;
    oldest_next = oldest;
    if (accepted) begin
      position_next = wrap ? 7'd0 : position + 7'd1;
      segment_next = segment == 3'd4 ? 3'd0 : segment + 3'd1;
    end
    if (wrap) begin
      oldest_next = oldest == 2'(RESULT_SLOTS - 1) ? 2'd0 : oldest + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      position <= 7'd0;
      segment <= 3'd0;
      oldest <= 2'd0;
    end else begin
      accepted <= accept;
      position <= position_next;
      segment <= segment_next;
      oldest <= oldest_next;
    end
  end

  // Position 79 was accepted at the last edge and its values copied
  assign release_valid = wrap;
  assign release_slot = oldest;

  assign read_slot = oldest_next;
  assign read_segment = segment_next;

  // --------------------------------------------------------------------------
  // Entry register with the values of its position
  // --------------------------------------------------------------------------
  logic [255:0]     entry_data;
  logic [5:0][39:0] addend;
  logic [4:0]       addend_block;
  logic [2:0]       addend_segment;
  logic             addend_ready;
  logic             entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_data <= chain_in_data;
    addend <= read_values;
    addend_block <= read_block;
    addend_segment <= segment_next;
    addend_ready <= read_ready;
  end

  // --------------------------------------------------------------------------
  // Tag match and additions
  // --------------------------------------------------------------------------
  logic             match;
  logic [5:0][39:0] summed;
  logic [255:0]     processed;

  assign match = !entry_data[15] && entry_data[6:3] == tile_user && entry_data[11:7] == addend_block
                 && entry_data[2:0] == addend_segment && addend_ready;

  for (genvar j = 0; j < 6; j++) begin : g_value
    chain_add u_add_real (
      .arriving    (entry_data[16 + 40 * j +: 20]),
      .local_value (addend[j][19:0]),
      .sum         (summed[j][19:0])
    );

    chain_add u_add_imag (
      .arriving    (entry_data[36 + 40 * j +: 20]),
      .local_value (addend[j][39:20]),
      .sum         (summed[j][39:20])
    );
  end

  assign processed = match ? {summed, entry_data[15:0]} : entry_data;

  // --------------------------------------------------------------------------
  // Skid and exit registers
  // --------------------------------------------------------------------------
  logic [255:0] skid_data;
  logic [255:0] exit_data;
  logic         skid_clock;
  logic         exit_clock;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= processed;
  end

  clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (exit_load),
    .test_enable (scan_en),
    .gated_clk   (exit_clock)
  );

  always_ff @(posedge exit_clock) begin
    exit_data <= skid_valid ? skid_data : processed;
  end

  assign chain_out_valid = exit_valid;
  assign chain_out_data = exit_data;

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && chain_in_data[6:3] == tile_user && chain_in_data[11:7] == read_block
                && !chain_in_data[15] && !read_ready))
        else $error("tile_chain_stage: chain word of block %0d before its END word passed the tile",
                    chain_in_data[11:7]);
    end
  end

endmodule

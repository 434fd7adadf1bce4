// ============================================================================
// filter_sum_reset.sv  Filter sum mutant against the result store's reads
// ============================================================================

module filter_sum_reset
  import stilbite_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       last_valid,
  input logic [3:0]                 last_re,
  input logic                       last_parity,
  input logic [MAC_UNITS-1:0][61:0] partial,
  input logic                       config_valid,
  input logic [1:0]                 config_slot,
  input logic [4:0]                 config_block,
  input logic                       config_parity,
  input logic                       end_valid,
  input logic [MAC_UNITS-1:0]       weight_valid,
  input logic [2:0]                 weight_step,
  input logic                       weight_parity,
  input logic [MAC_UNITS-1:0][39:0] weight_value,
  input logic [1:0]                 read_slot,
  input logic [2:0]                 read_segment,
  input logic                       release_valid,
  input logic [1:0]                 release_slot
);

  // --------------------------------------------------------------------------
  // Filter sum and result store, and the same with the mutant
  // --------------------------------------------------------------------------
  wire              filter_valid;
  wire [3:0]        filter_re;
  wire              filter_parity;
  wire [39:0]       filter_value;
  wire [5:0][39:0]  read_values;
  wire [4:0]        read_block;
  wire              read_ready;
  wire              mutant_filter_valid;
  wire [3:0]        mutant_filter_re;
  wire              mutant_filter_parity;
  wire [39:0]       mutant_filter_value;
  wire [5:0][39:0]  mutant_read_values;
  wire [4:0]        mutant_read_block;
  wire              mutant_read_ready;

  filter_sum u_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .last_valid    (last_valid),
    .last_re       (last_re),
    .last_parity   (last_parity),
    .partial       (partial),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value)
  );

  filter_sum_mutant u_mutant_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .last_valid    (last_valid),
    .last_re       (last_re),
    .last_parity   (last_parity),
    .partial       (partial),
    .filter_valid  (mutant_filter_valid),
    .filter_re     (mutant_filter_re),
    .filter_parity (mutant_filter_parity),
    .filter_value  (mutant_filter_value)
  );

  tile_result_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .config_valid  (config_valid),
    .config_slot   (config_slot),
    .config_block  (config_block),
    .config_parity (config_parity),
    .end_valid     (end_valid),
    .weight_valid  (weight_valid),
    .weight_step   (weight_step),
    .weight_parity (weight_parity),
    .weight_value  (weight_value),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value),
    .read_slot     (read_slot),
    .read_segment  (read_segment),
    .read_values   (read_values),
    .read_block    (read_block),
    .read_ready    (read_ready),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  tile_result_store u_mutant_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .config_valid  (config_valid),
    .config_slot   (config_slot),
    .config_block  (config_block),
    .config_parity (config_parity),
    .end_valid     (end_valid),
    .weight_valid  (weight_valid),
    .weight_step   (weight_step),
    .weight_parity (weight_parity),
    .weight_value  (weight_value),
    .filter_valid  (mutant_filter_valid),
    .filter_re     (mutant_filter_re),
    .filter_parity (mutant_filter_parity),
    .filter_value  (mutant_filter_value),
    .read_slot     (read_slot),
    .read_segment  (read_segment),
    .read_values   (mutant_read_values),
    .read_block    (mutant_read_block),
    .read_ready    (mutant_read_ready),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // --------------------------------------------------------------------------
  // Block schedule
  // --------------------------------------------------------------------------
  // Every reset and abort holds the tiles in reset for 4 cycles or more, and
  // the END word of a block passes only after the filter results of its 12
  // REs have been written since its CONFIG. A CONFIG names a slot only once
  // the chain has released it, and the ring carries one word a cycle. This
  // proof takes 2 cycles of reset.
  logic                 started = 1'b0;
  logic                 rst_n_last = 1'b0;
  logic [1:0]           low_cycles = 2'd0;
  logic [BLOCK_RES-1:0] written [RESULT_SLOTS];

  always @(posedge clk) begin
    started    <= 1'b1;
    rst_n_last <= rst_n;
    low_cycles <= rst_n ? 2'd0 : (low_cycles == 2'd3 ? 2'd3 : low_cycles + 2'd1);
    for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
      if (!rst_n) begin
        written[slot] <= '0;
      end else if (config_valid && config_slot == 2'(slot)) begin
        written[slot] <= '0;
      end else begin
        for (int n = 0; n < BLOCK_RES; n++) begin
          if (filter_valid && filter_re == 4'(n) && u_store.filter_slot == 2'(slot)) written[slot][n] <= 1'b1;
        end
      end
    end
  end

  always @(*) begin
    if (!started) assume (!rst_n && !rst_n_last && low_cycles == 2'd0);
    if (rst_n && !rst_n_last) assume (low_cycles >= 2'd2);
    if (rst_n && end_valid) assume (&written[u_store.end_slot]);
    if (rst_n && config_valid) assume (!u_store.filling[config_slot] && !u_store.readable[config_slot]);
    if (rst_n && end_valid) assume (u_store.filling[u_store.end_slot] && !config_valid);
  end

  // --------------------------------------------------------------------------
  // Equivalence
  // --------------------------------------------------------------------------
  always @(*) begin
    if (started) begin
      assert (mutant_read_ready == read_ready);
      assert (mutant_read_block == read_block);
      if (read_ready) assert (mutant_read_values == read_values);

      // Strengthening for induction
      assert (mutant_filter_re == filter_re);
      assert (mutant_filter_parity == filter_parity);
      assert (mutant_filter_value == filter_value);
      assert (u_mutant_sum.settle_valid == u_sum.settle_valid);
      assert (rst_n_last == (low_cycles == 2'd0));
      if (low_cycles != 2'd0) assert (!u_sum.settle_valid && !u_sum.sum_valid);
      if (low_cycles >= 2'd2) assert (!u_mutant_sum.sum_valid);
      if (mutant_filter_valid != filter_valid) assert (!rst_n && low_cycles == 2'd1 && !filter_valid);
      assert (u_mutant_store.filling == u_store.filling);
      assert (u_mutant_store.readable == u_store.readable);
      assert (u_mutant_store.end_parity == u_store.end_parity);
      assert (u_mutant_store.parity_slot[0] == u_store.parity_slot[0]);
      assert (u_mutant_store.parity_slot[1] == u_store.parity_slot[1]);
      for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
        assert (u_mutant_store.slot_block[slot] == u_store.slot_block[slot]);
        if (u_store.readable[slot]) assert (&written[slot]);
        for (int k = 0; k < USERS; k++) assert (u_mutant_store.value[slot][k] == u_store.value[slot][k]);
        for (int n = 0; n < BLOCK_RES; n++) begin
          if (written[slot][n]) assert (u_mutant_store.value[slot][USERS + n] == u_store.value[slot][USERS + n]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------
  always @(*) begin
    if (started) begin
      cover (mutant_filter_valid && !filter_valid);
      cover (rst_n && low_cycles == 2'd0 && u_mutant_sum.sum_valid && u_store.filling[0] && written[0][0]);
    end
  end

endmodule

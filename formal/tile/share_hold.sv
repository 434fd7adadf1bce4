// ============================================================================
// share_hold.sv  Share store against a share register loaded every cycle
// ============================================================================

module share_hold
  import stilbite_pkg::*;
#(
  parameter int ENTRY   = 0,
  parameter int ANTENNA = 5
) (
  input logic clk,
  input logic rst_n,
  input logic config_valid
);

  localparam int UNIT = ANTENNA % MAC_UNITS;

  // Job cycles of the block template, counted from CONFIG
  localparam int GRAM_START   = 3;
  localparam int SHARE_START  = GRAM_START + 8 * GRAM_CYCLES;
  localparam int WEIGHT_START = SHARE_START + 12 * ANT_CYCLES;
  localparam int FILTER_START = WEIGHT_START + GRAM_CYCLES;
  localparam int BLOCK_END    = FILTER_START + 12 * ANT_CYCLES;

  localparam logic [1:0] PHASE_GRAM   = 2'd0;
  localparam logic [1:0] PHASE_SHARE  = 2'd1;
  localparam logic [1:0] PHASE_WEIGHT = 2'd2;
  localparam logic [1:0] PHASE_FILTER = 2'd3;

  // --------------------------------------------------------------------------
  // Ring words of the block template
  // --------------------------------------------------------------------------
  // The block cycle stops at P + 1, which stands for every later cycle
  logic       block_open;
  logic [7:0] block_cycle;
  logic       block_parity;
  logic       chan_valid;
  logic [3:0] chan_antenna;
  logic       chan_half;
  logic       resid1_valid;
  logic [3:0] resid1_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open   <= 1'b0;
      block_cycle  <= 8'(BLOCK_PERIOD + 1);
      block_parity <= 1'b1;
    end else if (config_valid) begin
      block_open   <= 1'b1;
      block_cycle  <= 8'd1;
      block_parity <= !block_parity;
    end else if (block_cycle <= 8'(BLOCK_PERIOD)) begin
      block_cycle <= block_cycle + 8'd1;
    end
  end

  always_comb begin
    chan_valid   = 1'b0;
    chan_antenna = 4'd0;
    chan_half    = 1'b0;
    resid1_valid = 1'b0;
    resid1_re    = 4'd0;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      for (int half = 0; half < 2; half++) begin
        if (block_cycle == 8'(1 + GRAM_CYCLES * antenna + half)) begin
          chan_valid   = 1'b1;
          chan_antenna = 4'(antenna);
          chan_half    = 1'(half);
        end
      end
    end
    for (int re = 0; re < BLOCK_RES; re++) begin
      if (block_cycle == 8'(RESID1_START + ANT_CYCLES * re)) begin
        resid1_valid = 1'b1;
        resid1_re    = 4'(re);
      end
    end
    if (!rst_n || !block_open || config_valid) begin
      chan_valid   = 1'b0;
      resid1_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Channel store, scheduler and MAC units
  // --------------------------------------------------------------------------
  // Soft symbols, vbar and the RESID2 words are always ready. The operands
  // are left undriven and take any value.
  logic [1:0]                      row_full;
  logic                            row_done;
  logic                            row_done_index;
  logic [1:0][USERS-1:0][23:0]     row_data;
  logic [1:0][ANTENNAS-1:0][23:0]  column_data;
  logic [1:0][BLOCK_RES-1:0][23:0] symbol_data;
  logic [1:0][VBAR_BITS-1:0]       vbar_data;
  logic [1:0][ANTENNAS-1:0][29:0]  residual_data;
  logic [MAC_UNITS-1:0]            issue_valid;
  logic [3:0]                      issue_job;
  logic [2:0]                      issue_step;
  logic                            issue_first;
  logic                            issue_last;
  logic [3:0]                      issue_item;
  logic                            issue_parity;
  logic                            issue_conj;
  logic [MAC_UNITS-1:0][23:0]      issue_a;
  logic [MAC_UNITS-1:0][39:0]      issue_b;

  channel_store u_channel_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tile_user      (4'd0),
    .user_select    (8'd0),
    .chan_valid     (chan_valid),
    .chan_antenna   (chan_antenna),
    .chan_half      (chan_half),
    .chan_payload   (192'd0),
    .block_parity   (1'b0),
    .row_done       (row_done),
    .row_done_index (row_done_index),
    .row_full       (row_full),
    .row_data       (),
    .column_data    ()
  );

  tile_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .row_full            (row_full),
    .row_data            (row_data),
    .column_data         (column_data),
    .symbol_ready        ('1),
    .symbol_data         (symbol_data),
    .vbar_ready          (2'b11),
    .vbar_data           (vbar_data),
    .residual_full       (2'b11),
    .residual_data       (residual_data),
    .row_done            (row_done),
    .row_done_index      (row_done_index),
    .residual_done       (),
    .residual_done_index (),
    .issue_valid         (issue_valid),
    .issue_job           (issue_job),
    .issue_step          (issue_step),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_item          (issue_item),
    .issue_parity        (issue_parity),
    .issue_conj          (issue_conj),
    .issue_a             (issue_a),
    .issue_b             (issue_b)
  );

  logic [MAC_UNITS-1:0]       result_valid;
  logic [MAC_UNITS-1:0][3:0]  result_job;
  logic [MAC_UNITS-1:0][2:0]  result_step;
  logic [MAC_UNITS-1:0]       result_last;
  logic [MAC_UNITS-1:0][3:0]  result_item;
  logic [MAC_UNITS-1:0][29:0] share_value;
  logic [MAC_UNITS-1:0]       share_valid;

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_mac
    complex_mac #(
      .UNIT (unit)
    ) u_mac (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .issue_valid    (issue_valid[unit]),
      .issue_job      (issue_job),
      .issue_step     (issue_step),
      .issue_first    (issue_first),
      .issue_last     (issue_last),
      .issue_item     (issue_item),
      .issue_parity   (issue_parity),
      .issue_conj     (issue_conj),
      .issue_a        (issue_a[unit]),
      .issue_b        (issue_b[unit]),
      .result_valid   (result_valid[unit]),
      .result_job     (result_job[unit]),
      .result_step    (result_step[unit]),
      .result_last    (result_last[unit]),
      .result_item    (result_item[unit]),
      .result_parity  (),
      .share_value    (share_value[unit]),
      .weight_value   (),
      .filter_partial ()
    );

    assign share_valid[unit] = result_valid[unit] && result_job[unit][1];
  end

  // --------------------------------------------------------------------------
  // Share store and mutant
  // --------------------------------------------------------------------------
  logic [ANTENNAS-1:0][29:0] share_reference;
  logic [ANTENNAS-1:0][29:0] share_mutant;

  share_store u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_valid  (share_valid),
    .write_step   (result_step[0]),
    .write_re     (result_item[0]),
    .write_last   (result_last[0]),
    .write_value  (share_value),
    .block_start  (config_valid),
    .resid1_valid (resid1_valid),
    .resid1_re    (resid1_re),
    .share        (share_reference)
  );

  share_store_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_valid  (share_valid),
    .write_step   (result_step[0]),
    .write_re     (result_item[0]),
    .write_last   (result_last[0]),
    .write_value  (share_value),
    .block_start  (config_valid),
    .resid1_valid (resid1_valid),
    .resid1_re    (resid1_re),
    .share        (share_mutant)
  );

  // --------------------------------------------------------------------------
  // Share jobs that the ring can use
  // --------------------------------------------------------------------------
  // Counts the share jobs of the block whose last step issued four or more
  // cycles ago
  logic [3:0]      shares_issued;
  logic [2:0][3:0] shares_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || config_valid) begin
      shares_issued <= 4'd0;
      shares_delay  <= '0;
    end else begin
      if (issue_valid[0] && issue_job[1] && issue_last) shares_issued <= shares_issued + 4'd1;
      shares_delay <= {shares_delay[1:0], shares_issued};
    end
  end

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);

    // A block starts a block period or more after the last one, and never
    // while the tile is in reset
    if (config_valid) assume (rst_n && (!block_open || block_cycle >= 8'(BLOCK_PERIOD)));
  end

  // --------------------------------------------------------------------------
  // Equivalence at the ring stage
  // --------------------------------------------------------------------------
  always_comb begin
    if (reset_seen && resid1_valid) begin
      // Every RESID1 word finds the shares of its RE
      assert (shares_delay[2] > resid1_re);

      if (resid1_re % 6 == ENTRY) assert (share_mutant[ANTENNA] == share_reference[ANTENNA]);
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  // The reference register of the entry and antenna is written in the block,
  // and a RESID1 word of the entry then reads it past the mutant
  logic share_written;

  always_ff @(posedge clk) begin
    if (!rst_n || config_valid) begin
      share_written <= 1'b0;
    end else if (u_reference.g_entry[ENTRY].g_antenna[ANTENNA].value_write) begin
      share_written <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_seen && share_written && resid1_valid && resid1_re % 6 == ENTRY);
  end

  // --------------------------------------------------------------------------
  // Schedule of the block
  // --------------------------------------------------------------------------
  // Strengthening for induction. Every state below follows from the block
  // cycle, counted for the block that the scheduler works on.
  logic [1:0] expected_phase;
  logic [3:0] expected_job;
  logic [2:0] expected_step;
  logic       expected_parity;
  logic [1:0] expected_full;
  logic [3:0] expected_reads;
  logic [3:0] expected_shares;
  logic [5:0] expected_select;
  int         position;

  always_comb begin
    position        = block_open ? int'(block_cycle) : BLOCK_PERIOD + 1;
    expected_phase  = PHASE_GRAM;
    expected_job    = 4'd0;
    expected_step   = 3'd0;
    expected_parity = block_parity;
    expected_full   = 2'b00;
    expected_reads  = 4'd0;
    expected_shares = 4'd0;
    if (position >= GRAM_START && position < SHARE_START) begin
      expected_job  = 4'((position - GRAM_START) / GRAM_CYCLES);
      expected_step = 3'((position - GRAM_START) % GRAM_CYCLES);
      expected_full[expected_job[0]] = 1'b1;
    end else if (position >= SHARE_START && position < WEIGHT_START) begin
      expected_phase = PHASE_SHARE;
      expected_job   = 4'((position - SHARE_START) / ANT_CYCLES);
      expected_step  = 3'((position - SHARE_START) % ANT_CYCLES);
    end else if (position >= WEIGHT_START && position < FILTER_START) begin
      expected_phase = PHASE_WEIGHT;
      expected_step  = 3'(position - WEIGHT_START);
    end else if (position >= FILTER_START && position < BLOCK_END) begin
      expected_phase = PHASE_FILTER;
      expected_job   = 4'((position - FILTER_START) / ANT_CYCLES);
      expected_step  = 3'((position - FILTER_START) % ANT_CYCLES);
    end else if (position >= BLOCK_END) begin
      expected_parity = !block_parity;
    end
    for (int re = 0; re < BLOCK_RES; re++) begin
      if (position > RESID1_START + ANT_CYCLES * re) expected_reads = expected_reads + 4'd1;
      if (position > SHARE_START + ANT_CYCLES * re + ANT_CYCLES - 1) expected_shares = expected_shares + 4'd1;
    end
    expected_select = 6'd1 << (expected_reads % 6);
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_scheduler.phase == expected_phase);
      assert (u_scheduler.job == expected_job);
      assert (u_scheduler.step == expected_step);
      assert (u_scheduler.parity == expected_parity);
      assert (row_full == expected_full);
      assert (u_reference.read_select == expected_select);
      assert (u_mutant.read_select == expected_select);
      if (!config_valid) assert (shares_issued == (block_open ? expected_shares : 4'd0));
    end
  end

endmodule

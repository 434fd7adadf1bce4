// ============================================================================
// residual_full.sv  Residual store mutant against the scheduler's reads
// ============================================================================

module residual_full
  import stilbite_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      residual_valid,
  input logic [3:0]                residual_re,
  input logic [1:0]                row_full,
  input logic [1:0][BLOCK_RES-1:0] symbol_ready,
  input logic [1:0]                vbar_ready
);

  // --------------------------------------------------------------------------
  // Store and mutant, each read by its own scheduler
  // --------------------------------------------------------------------------
  logic [1:0] full;
  logic [1:0] mutant_full;
  logic       done;
  logic       done_index;
  logic       mutant_done;
  logic       mutant_done_index;

  residual_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .residual_valid      (residual_valid),
    .residual_re         (residual_re),
    .residual_payload    ('0),
    .residual_done       (done),
    .residual_done_index (done_index),
    .residual_full       (full),
    .residual_data       ()
  );

  residual_store_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .residual_valid      (residual_valid),
    .residual_re         (residual_re),
    .residual_payload    ('0),
    .residual_done       (mutant_done),
    .residual_done_index (mutant_done_index),
    .residual_full       (mutant_full),
    .residual_data       ()
  );

  logic [MAC_UNITS-1:0] issue_valid;
  logic [3:0]           issue_job;
  logic [2:0]           issue_step;
  logic                 issue_first;
  logic                 issue_last;
  logic [3:0]           issue_item;
  logic                 issue_parity;
  logic                 row_done;
  logic                 row_done_index;
  logic [MAC_UNITS-1:0] mutant_issue_valid;
  logic [3:0]           mutant_issue_job;
  logic [2:0]           mutant_issue_step;
  logic                 mutant_issue_first;
  logic                 mutant_issue_last;
  logic [3:0]           mutant_issue_item;
  logic                 mutant_issue_parity;
  logic                 mutant_row_done;
  logic                 mutant_row_done_index;

  tile_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .row_full            (row_full),
    .row_data            ('0),
    .column_data         ('0),
    .symbol_ready        (symbol_ready),
    .symbol_data         ('0),
    .vbar_ready          (vbar_ready),
    .vbar_data           ('0),
    .residual_full       (full),
    .residual_data       ('0),
    .row_done            (row_done),
    .row_done_index      (row_done_index),
    .residual_done       (done),
    .residual_done_index (done_index),
    .issue_valid         (issue_valid),
    .issue_job           (issue_job),
    .issue_step          (issue_step),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_item          (issue_item),
    .issue_parity        (issue_parity),
    .issue_conj          (),
    .issue_a             (),
    .issue_b             ()
  );

  tile_scheduler u_mutant_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .row_full            (row_full),
    .row_data            ('0),
    .column_data         ('0),
    .symbol_ready        (symbol_ready),
    .symbol_data         ('0),
    .vbar_ready          (vbar_ready),
    .vbar_data           ('0),
    .residual_full       (mutant_full),
    .residual_data       ('0),
    .row_done            (mutant_row_done),
    .row_done_index      (mutant_row_done_index),
    .residual_done       (mutant_done),
    .residual_done_index (mutant_done_index),
    .issue_valid         (mutant_issue_valid),
    .issue_job           (mutant_issue_job),
    .issue_step          (mutant_issue_step),
    .issue_first         (mutant_issue_first),
    .issue_last          (mutant_issue_last),
    .issue_item          (mutant_issue_item),
    .issue_parity        (mutant_issue_parity),
    .issue_conj          (),
    .issue_a             (),
    .issue_b             ()
  );

  // --------------------------------------------------------------------------
  // RESID2 words of the ring template
  // --------------------------------------------------------------------------
  // RE n + 1 follows RE n exactly ANT_CYCLES later, and a new block starts at
  // RE 0. Blocks start a block period apart, so RE 0 of the next block comes
  // at least GAP cycles after RE 11 (140 in the template). A reset may cut a
  // block short.
  localparam int GAP = 2 * ANT_CYCLES + 8;

  logic       pending;
  logic [2:0] countdown;
  logic [3:0] next_re;
  logic [4:0] since_last;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      pending    <= 1'b0;
      since_last <= 5'd31;
    end else if (residual_valid) begin
      pending    <= residual_re != 4'(BLOCK_RES - 1);
      countdown  <= 3'(ANT_CYCLES - 1);
      next_re    <= residual_re + 4'd1;
      since_last <= 5'd1;
    end else begin
      if (pending) countdown <= countdown - 3'd1;
      if (since_last != 5'd31) since_last <= since_last + 5'd1;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (rst_n) begin
      if (residual_valid) assume (residual_re < 4'(BLOCK_RES));
      if (pending && countdown != 3'd0) assume (!residual_valid);
      if (pending && countdown == 3'd0) assume (residual_valid && residual_re == next_re);
      if (!pending && residual_valid) assume (residual_re == 4'd0 && since_last >= 5'(GAP));

      // The filter job of an RE issues its last step before the RESID2 two
      // REs later arrives (timing rules of the tile)
      if (residual_valid) assume (!(full[residual_re[0]] && !(done && done_index == residual_re[0])));
    end
  end

  // --------------------------------------------------------------------------
  // Equivalence
  // --------------------------------------------------------------------------
  // Entries that hold an RE whose filter job has not issued its last step
  logic       filtering;
  logic [3:0] arrived;
  logic [3:0] first;
  logic [1:0] expected_full;

  assign filtering = u_scheduler.phase == 2'd3;

  always_comb begin
    if (pending) arrived = next_re;
    else if (filtering && u_scheduler.job >= 4'd10) arrived = 4'(BLOCK_RES);
    else arrived = 4'd0;
    first = filtering ? u_scheduler.job : 4'd0;
    expected_full = 2'b00;
    if (arrived > first) expected_full[first[0]] = 1'b1;
    if (arrived > first + 4'd1) expected_full[!first[0]] = 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (mutant_issue_valid == issue_valid);
      assert (mutant_issue_job == issue_job);
      assert (mutant_issue_step == issue_step);
      assert (mutant_issue_first == issue_first);
      assert (mutant_issue_last == issue_last);
      assert (mutant_issue_item == issue_item);
      assert (mutant_issue_parity == issue_parity);
      assert (mutant_row_done == row_done);
      assert (mutant_row_done_index == row_done_index);
      assert (mutant_done == done);
      assert (mutant_done_index == done_index);

      // Strengthening for induction
      assert (u_mutant_scheduler.phase == u_scheduler.phase);
      assert (u_mutant_scheduler.job == u_scheduler.job);
      assert (u_mutant_scheduler.step == u_scheduler.step);
      assert (u_mutant_scheduler.parity == u_scheduler.parity);
      assert (mutant_full[0] == full[0]);
      assert (!full[1] || mutant_full[1]);
      assert (full == expected_full);
      if (pending) assert (next_re != 4'd0 && next_re < 4'(BLOCK_RES) && countdown < 3'(ANT_CYCLES));
      if (!filtering && pending) assert (next_re <= 4'd2);

      // The filter jobs keep within two REs of the RESID2 words, and the job
      // of the last RE to arrive started after it
      if (filtering && pending) begin
        assert (u_scheduler.job <= next_re && u_scheduler.job + 4'd2 >= next_re);
        if (u_scheduler.job == next_re) assert (u_scheduler.step == 3'd0);
        if (u_scheduler.job + 4'd1 == next_re) assert (4'(u_scheduler.step) + 4'(countdown) <= 4'(ANT_CYCLES - 1));
      end
      if (filtering && !pending)
        assert ((u_scheduler.job == 4'd0 && u_scheduler.step == 3'd0) ||
                (u_scheduler.job >= 4'd10 &&
                 5'(since_last) <= 5'(u_scheduler.job - 4'd10) * 5'(ANT_CYCLES) + 5'(u_scheduler.step) + 5'd1));

      // The extra full bit lasts from an even RE until the next one, while
      // the filter job of the even RE runs
      if (mutant_full[1] && !full[1]) begin
        assert (pending && next_re[0]);
        if (filtering) assert (u_scheduler.job + 4'd1 == next_re);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------
  always_comb begin
    if (started && rst_n) begin
      cover (mutant_full[1] && !full[1]);
      cover (pending && next_re == 4'd2 && mutant_full[1] && !filtering);
    end
  end

endmodule

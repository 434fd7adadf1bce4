// ============================================================================
// stilbite_tile.sv  Detector tile of one user
// ============================================================================

module stilbite_tile
  import stilbite_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   tile_user,
  input  logic         ring_in_valid,
  input  logic [255:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [255:0] ring_out_data,
  input  logic         chain_in_valid,
  input  logic [255:0] chain_in_data,
  output logic         chain_in_stop,
  output logic         chain_out_valid,
  output logic [255:0] chain_out_data,
  input  logic         chain_out_stop
);

  localparam int JOB_SHARE  = 1;
  localparam int JOB_WEIGHT = 2;
  localparam int JOB_FILTER = 3;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Ring stage
  // --------------------------------------------------------------------------
  logic [ANTENNAS-1:0][29:0] share;
  logic [7:0]                user_select;
  logic                      config_valid;
  logic [1:0]                config_slot;
  logic [4:0]                config_block;
  logic                      block_parity;
  logic                      block_parity_next;
  logic                      chan_valid;
  logic [3:0]                chan_antenna;
  logic                      chan_half;
  logic [191:0]              chan_payload;
  logic                      prior_valid;
  logic [29:0]               prior_llr;
  logic [3:0]                prior_re;
  logic [1:0]                prior_code;
  logic                      resid1_valid;
  logic [3:0]                resid1_re;
  logic                      resid2_valid;
  logic [3:0]                resid2_re;
  logic [239:0]              resid2_payload;
  logic                      end_valid;

  tile_ring_stage u_ring_stage (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_user         (tile_user),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .share             (share),
    .user_select       (user_select),
    .config_valid      (config_valid),
    .config_slot       (config_slot),
    .config_block      (config_block),
    .block_parity      (block_parity),
    .block_parity_next (block_parity_next),
    .chan_valid        (chan_valid),
    .chan_antenna      (chan_antenna),
    .chan_half         (chan_half),
    .chan_payload      (chan_payload),
    .prior_valid       (prior_valid),
    .prior_llr         (prior_llr),
    .prior_re          (prior_re),
    .prior_code        (prior_code),
    .resid1_valid      (resid1_valid),
    .resid1_re         (resid1_re),
    .resid2_valid      (resid2_valid),
    .resid2_re         (resid2_re),
    .resid2_payload    (resid2_payload),
    .end_valid         (end_valid)
  );

  // --------------------------------------------------------------------------
  // Captured data
  // --------------------------------------------------------------------------
  logic                                 row_done;
  logic                                 row_done_index;
  logic [1:0]                           row_full;
  logic [1:0][USERS-1:0][23:0]          row_data;
  logic [1:0][ANTENNAS-1:0][23:0]       column_data;
  logic                                 residual_done;
  logic                                 residual_done_index;
  logic [1:0]                           residual_full;
  logic [1:0][ANTENNAS-1:0][29:0]       residual_data;

  channel_store u_channel_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_user      (tile_user),
    .user_select    (user_select),
    .chan_valid     (chan_valid),
    .chan_antenna   (chan_antenna),
    .chan_half      (chan_half),
    .chan_payload   (chan_payload),
    .block_parity   (block_parity),
    .row_done       (row_done),
    .row_done_index (row_done_index),
    .row_full       (row_full),
    .row_data       (row_data),
    .column_data    (column_data)
  );

  residual_store u_residual_store (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .residual_valid      (resid2_valid),
    .residual_re         (resid2_re),
    .residual_payload    (resid2_payload),
    .residual_done       (residual_done),
    .residual_done_index (residual_done_index),
    .residual_full       (residual_full),
    .residual_data       (residual_data)
  );

  // --------------------------------------------------------------------------
  // Soft mapper
  // --------------------------------------------------------------------------
  logic                             symbol_write;
  logic                             symbol_parity;
  logic [3:0]                       symbol_re;
  logic [23:0]                      symbol_value;
  logic                             vbar_write;
  logic                             vbar_parity;
  logic [VBAR_BITS-1:0]             vbar_value;
  logic [1:0][BLOCK_RES-1:0]        symbol_ready;
  logic [1:0][BLOCK_RES-1:0][23:0]  symbol_data;
  logic [1:0]                       vbar_ready;
  logic [1:0][VBAR_BITS-1:0]        vbar_data;

  soft_mapper u_soft_mapper (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .prior_valid   (prior_valid),
    .prior_llr     (prior_llr),
    .prior_re      (prior_re),
    .prior_code    (prior_code),
    .prior_parity  (block_parity),
    .symbol_write  (symbol_write),
    .symbol_parity (symbol_parity),
    .symbol_re     (symbol_re),
    .symbol_value  (symbol_value),
    .vbar_write    (vbar_write),
    .vbar_parity   (vbar_parity),
    .vbar_value    (vbar_value)
  );

  symbol_store u_symbol_store (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .block_start       (config_valid),
    .block_parity_next (block_parity_next),
    .symbol_write      (symbol_write),
    .symbol_parity     (symbol_parity),
    .symbol_re         (symbol_re),
    .symbol_value      (symbol_value),
    .vbar_write        (vbar_write),
    .vbar_parity       (vbar_parity),
    .vbar_value        (vbar_value),
    .symbol_ready      (symbol_ready),
    .symbol_data       (symbol_data),
    .vbar_ready        (vbar_ready),
    .vbar_data         (vbar_data)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  logic [MAC_UNITS-1:0]       issue_valid;
  logic [3:0]                 issue_job;
  logic [2:0]                 issue_step;
  logic                       issue_first;
  logic                       issue_last;
  logic [3:0]                 issue_item;
  logic                       issue_parity;
  logic                       issue_conj;
  logic [MAC_UNITS-1:0][23:0] issue_a;
  logic [MAC_UNITS-1:0][39:0] issue_b;

  tile_scheduler u_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .row_full            (row_full),
    .row_data            (row_data),
    .column_data         (column_data),
    .symbol_ready        (symbol_ready),
    .symbol_data         (symbol_data),
    .vbar_ready          (vbar_ready),
    .vbar_data           (vbar_data),
    .residual_full       (residual_full),
    .residual_data       (residual_data),
    .row_done            (row_done),
    .row_done_index      (row_done_index),
    .residual_done       (residual_done),
    .residual_done_index (residual_done_index),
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

  // --------------------------------------------------------------------------
  // MAC units
  // --------------------------------------------------------------------------
  logic [MAC_UNITS-1:0]       result_valid;
  logic [MAC_UNITS-1:0][3:0]  result_job;
  logic [MAC_UNITS-1:0][2:0]  result_step;
  logic [MAC_UNITS-1:0]       result_last;
  logic [MAC_UNITS-1:0][3:0]  result_item;
  logic [MAC_UNITS-1:0]       result_parity;
  logic [MAC_UNITS-1:0][29:0] share_value;
  logic [MAC_UNITS-1:0][39:0] weight_value;
  logic [MAC_UNITS-1:0][61:0] filter_partial;

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_mac
    complex_mac #(
      .UNIT (unit)
    ) u_mac (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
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
      .result_parity  (result_parity[unit]),
      .share_value    (share_value[unit]),
      .weight_value   (weight_value[unit]),
      .filter_partial (filter_partial[unit])
    );
  end

  // Unit 0 works in every step of every job, so its tags stand for all
  logic [MAC_UNITS-1:0] share_valid;
  logic [MAC_UNITS-1:0] weight_valid;
  logic                 filter_last;

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_result
    assign share_valid[unit] = result_valid[unit] && result_job[unit][JOB_SHARE];
    assign weight_valid[unit] = result_valid[unit] && result_job[unit][JOB_WEIGHT];
  end

  assign filter_last = result_valid[0] && result_job[0][JOB_FILTER] && result_last[0];

  share_store u_share_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (share_valid),
    .write_step   (result_step[0]),
    .write_re     (result_item[0]),
    .write_last   (result_last[0]),
    .write_value  (share_value),
    .block_start  (config_valid),
    .resid1_valid (resid1_valid),
    .resid1_re    (resid1_re),
    .share        (share)
  );

  // --------------------------------------------------------------------------
  // Matched filter sum
  // --------------------------------------------------------------------------
  logic        filter_valid;
  logic [3:0]  filter_re;
  logic        filter_parity;
  logic [39:0] filter_value;

  filter_sum u_filter_sum (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .last_valid    (filter_last),
    .last_re       (result_item[0]),
    .last_parity   (result_parity[0]),
    .partial       (filter_partial),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value)
  );

  // --------------------------------------------------------------------------
  // Result store
  // --------------------------------------------------------------------------
  logic [1:0]       read_slot;
  logic [2:0]       read_segment;
  logic [5:0][39:0] read_values;
  logic [4:0]       read_block;
  logic             read_ready;
  logic             release_valid;
  logic [1:0]       release_slot;

  tile_result_store u_result_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .config_valid  (config_valid),
    .config_slot   (config_slot),
    .config_block  (config_block),
    .config_parity (block_parity_next),
    .end_valid     (end_valid),
    .weight_valid  (weight_valid),
    .weight_step   (result_step[0]),
    .weight_parity (result_parity[0]),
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

  // --------------------------------------------------------------------------
  // Chain stage
  // --------------------------------------------------------------------------
  tile_chain_stage u_chain_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tile_user       (tile_user),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_stop   (chain_in_stop),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_stop  (chain_out_stop),
    .read_slot       (read_slot),
    .read_segment    (read_segment),
    .read_values     (read_values),
    .read_block      (read_block),
    .read_ready      (read_ready),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

endmodule

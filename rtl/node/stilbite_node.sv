// ============================================================================
// stilbite_node.sv  Stilbite-DET node top level
// ============================================================================

module stilbite_node
  import stilbite_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         chain_in_valid,
  input  logic [255:0] chain_in_data,
  output logic         chain_in_credit,
  input  logic         chain_in_sender_up,
  output logic         chain_in_receiver_up,

  input  logic         load_tvalid,
  output logic         load_tready,
  input  logic [127:0] load_tdata,
  input  logic         load_tlast,

  input  logic         prior_tvalid,
  output logic         prior_tready,
  input  logic [127:0] prior_tdata,
  input  logic         prior_tlast,

  output logic         chain_out_valid,
  output logic [255:0] chain_out_data,
  input  logic         chain_out_credit,
  output logic         chain_out_sender_up,
  input  logic         chain_out_receiver_up,

  output logic         status_error
);

  localparam int TILES = 16;

  // Resets
  logic                 core_reset_n;
  logic                 fabric_reset_n;
  logic                 frame_reset_n;
  logic [TILES-1:0]     tile_reset_n;
  logic                 sender_level;
  logic                 receiver_level;
  logic                 upstream_up;
  logic                 downstream_up;

  // Frame
  logic                 frame_active;
  logic                 frame_start;
  logic [4:0]           frame_blocks;
  logic [3:0]           frame_iterations;
  logic                 frame_head;
  logic [31:0]          frame_modulation;
  logic                 frame_done;
  logic [31:0]          block_ready;
  logic [31:0]          prior_ready;
  logic                 prior_release;
  logic [4:0]           prior_release_block;

  // SRAM reads
  logic                 chan_read;
  logic                 sample_read;
  logic                 prior_read;
  logic [7:0]           read_address;
  logic [383:0]         chan_data;
  logic [191:0]         sample_data;
  logic [511:0]         prior_data;

  // Block accounting
  logic                 block_start;
  logic [4:0]           start_block;
  logic                 start_last;
  logic                 slots_free;
  logic                 end_returned;
  logic                 issue_pending;
  logic [4:0]           issue_block;
  logic                 block_issued;
  logic                 block_drained;

  // Ring
  logic                 word_valid;
  logic [15:0]          word_header;
  logic                 resid_valid;
  logic [WORD_BITS-1:0] resid_data;
  logic                 ring_valid [TILES+1];
  logic [WORD_BITS-1:0] ring_data  [TILES+1];

  // Chain
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_data;
  logic                 fifo_take;
  logic                 chain_valid [TILES+1];
  logic [WORD_BITS-1:0] chain_data  [TILES+1];
  logic                 chain_stop  [TILES+1];

  // Status
  logic                 load_error;
  logic                 prior_error;
  logic                 tag_error;
  logic                 overflow_error;
  logic                 credit_error;

  // Scan
  logic [3:0]           tile_scan [TILES];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  node_reset u_reset (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .test_mode      (test_mode),
    .upstream_up    (upstream_up),
    .downstream_up  (downstream_up),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_n),
    .frame_reset_n  (frame_reset_n),
    .tile_reset_n   (tile_reset_n),
    .sender_level   (sender_level),
    .receiver_level (receiver_level)
  );

  // --------------------------------------------------------------------------
  // Load, priors and memories
  // --------------------------------------------------------------------------
  node_store u_store (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_reset_n),
    .frame_rst_n         (frame_reset_n),
    .fabric_rst_n        (fabric_reset_n),
    .core_port_rst_n     (core_rst_n),
    .fabric_port_rst_n   (fabric_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .load_tvalid         (load_tvalid),
    .load_tready         (load_tready),
    .load_tdata          (load_tdata),
    .load_tlast          (load_tlast),
    .prior_tvalid        (prior_tvalid),
    .prior_tready        (prior_tready),
    .prior_tdata         (prior_tdata),
    .prior_tlast         (prior_tlast),
    .frame_active        (frame_active),
    .frame_start         (frame_start),
    .frame_blocks        (frame_blocks),
    .frame_iterations    (frame_iterations),
    .frame_head          (frame_head),
    .frame_modulation    (frame_modulation),
    .frame_done          (frame_done),
    .block_ready         (block_ready),
    .prior_ready         (prior_ready),
    .prior_release       (prior_release),
    .prior_release_block (prior_release_block),
    .chan_read           (chan_read),
    .chan_address        (read_address),
    .chan_data           (chan_data),
    .sample_read         (sample_read),
    .sample_address      (read_address),
    .sample_data         (sample_data),
    .prior_read          (prior_read),
    .prior_address       (read_address),
    .prior_data          (prior_data),
    .load_error          (load_error),
    .prior_error         (prior_error)
  );

  // --------------------------------------------------------------------------
  // Block sequencing and ring injection
  // --------------------------------------------------------------------------
  block_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (frame_reset_n),
    .frame_active        (frame_active),
    .frame_start         (frame_start),
    .frame_blocks        (frame_blocks),
    .frame_iterations    (frame_iterations),
    .block_ready         (block_ready),
    .prior_ready         (prior_ready),
    .slots_free          (slots_free),
    .block_start         (block_start),
    .start_block         (start_block),
    .start_last          (start_last),
    .word_valid          (word_valid),
    .word_header         (word_header),
    .chan_read           (chan_read),
    .sample_read         (sample_read),
    .prior_read          (prior_read),
    .read_address        (read_address),
    .prior_release       (prior_release),
    .prior_release_block (prior_release_block)
  );

  ring_injector u_injector (
    .clk              (core_clk),
    .rst_n            (frame_reset_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_header      (word_header),
    .chan_read        (chan_read),
    .sample_read      (sample_read),
    .prior_read       (prior_read),
    .read_address     (read_address),
    .chan_data        (chan_data),
    .sample_data      (sample_data),
    .prior_data       (prior_data),
    .frame_modulation (frame_modulation),
    .resid_valid      (resid_valid),
    .resid_data       (resid_data),
    .ring_valid       (ring_valid[0]),
    .ring_data        (ring_data[0])
  );

  ring_return u_return (
    .clk          (core_clk),
    .rst_n        (frame_reset_n),
    .scan_en      (scan_en),
    .ring_valid   (ring_valid[TILES]),
    .ring_data    (ring_data[TILES]),
    .resid_valid  (resid_valid),
    .resid_data   (resid_data),
    .end_returned (end_returned)
  );

  frame_accounting u_accounting (
    .clk           (core_clk),
    .rst_n         (frame_reset_n),
    .block_start   (block_start),
    .start_block   (start_block),
    .start_last    (start_last),
    .end_returned  (end_returned),
    .block_issued  (block_issued),
    .block_drained (block_drained),
    .slots_free    (slots_free),
    .issue_pending (issue_pending),
    .issue_block   (issue_block),
    .frame_done    (frame_done)
  );

  // --------------------------------------------------------------------------
  // Chain input, issue and output
  // --------------------------------------------------------------------------
  chain_receiver u_receiver (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .frame_rst_n          (frame_reset_n),
    .scan_en              (scan_en),
    .receiver_level       (receiver_level),
    .chain_in_valid       (chain_in_valid),
    .chain_in_data        (chain_in_data),
    .chain_in_credit      (chain_in_credit),
    .chain_in_sender_up   (chain_in_sender_up),
    .chain_in_receiver_up (chain_in_receiver_up),
    .upstream_up          (upstream_up),
    .word_valid           (fifo_valid),
    .word_data            (fifo_data),
    .word_take            (fifo_take),
    .overflow_error       (overflow_error)
  );

  chain_issue u_issue (
    .clk           (core_clk),
    .rst_n         (frame_reset_n),
    .scan_en       (scan_en),
    .head          (frame_head),
    .issue_pending (issue_pending),
    .issue_block   (issue_block),
    .word_valid    (fifo_valid),
    .word_data     (fifo_data),
    .word_take     (fifo_take),
    .issue_valid   (chain_valid[0]),
    .issue_data    (chain_data[0]),
    .issue_stop    (chain_stop[0]),
    .block_issued  (block_issued),
    .tag_error     (tag_error)
  );

  chain_sender u_sender (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .frame_rst_n           (frame_reset_n),
    .scan_en               (scan_en),
    .sender_level          (sender_level),
    .tile_valid            (chain_valid[TILES]),
    .tile_data             (chain_data[TILES]),
    .tile_stop             (chain_stop[TILES]),
    .chain_out_valid       (chain_out_valid),
    .chain_out_data        (chain_out_data),
    .chain_out_credit      (chain_out_credit),
    .chain_out_sender_up   (chain_out_sender_up),
    .chain_out_receiver_up (chain_out_receiver_up),
    .downstream_up         (downstream_up),
    .block_drained         (block_drained),
    .credit_error          (credit_error)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  node_status u_status (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .load_error     (load_error),
    .prior_error    (prior_error),
    .tag_error      (tag_error),
    .overflow_error (overflow_error),
    .credit_error   (credit_error),
    .status_error   (status_error)
  );

  // --------------------------------------------------------------------------
  // Tiles in ring order
  // --------------------------------------------------------------------------
  // Scan chain 4r + i runs through chain i of the four tiles of array row r.
  stilbite_tile u_tile_00 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan[0]),
    .tile_user       (4'd0),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_data   (chain_data[0]),
    .chain_in_stop   (chain_stop[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .chain_out_stop  (chain_stop[1])
  );

  stilbite_tile u_tile_01 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[0]),
    .scan_out        (tile_scan[1]),
    .tile_user       (4'd1),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_in_stop   (chain_stop[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .chain_out_stop  (chain_stop[2])
  );

  stilbite_tile u_tile_02 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[1]),
    .scan_out        (tile_scan[2]),
    .tile_user       (4'd2),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_in_stop   (chain_stop[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .chain_out_stop  (chain_stop[3])
  );

  stilbite_tile u_tile_03 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[2]),
    .scan_out        (tile_scan[3]),
    .tile_user       (4'd3),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_in_stop   (chain_stop[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .chain_out_stop  (chain_stop[4])
  );

  stilbite_tile u_tile_04 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan[4]),
    .tile_user       (4'd4),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5]),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_data   (chain_data[4]),
    .chain_in_stop   (chain_stop[4]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_data  (chain_data[5]),
    .chain_out_stop  (chain_stop[5])
  );

  stilbite_tile u_tile_05 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[5]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[4]),
    .scan_out        (tile_scan[5]),
    .tile_user       (4'd5),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6]),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_data   (chain_data[5]),
    .chain_in_stop   (chain_stop[5]),
    .chain_out_valid (chain_valid[6]),
    .chain_out_data  (chain_data[6]),
    .chain_out_stop  (chain_stop[6])
  );

  stilbite_tile u_tile_06 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[6]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[5]),
    .scan_out        (tile_scan[6]),
    .tile_user       (4'd6),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_data    (ring_data[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_data   (ring_data[7]),
    .chain_in_valid  (chain_valid[6]),
    .chain_in_data   (chain_data[6]),
    .chain_in_stop   (chain_stop[6]),
    .chain_out_valid (chain_valid[7]),
    .chain_out_data  (chain_data[7]),
    .chain_out_stop  (chain_stop[7])
  );

  stilbite_tile u_tile_07 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[7]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[6]),
    .scan_out        (tile_scan[7]),
    .tile_user       (4'd7),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_data    (ring_data[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_data   (ring_data[8]),
    .chain_in_valid  (chain_valid[7]),
    .chain_in_data   (chain_data[7]),
    .chain_in_stop   (chain_stop[7]),
    .chain_out_valid (chain_valid[8]),
    .chain_out_data  (chain_data[8]),
    .chain_out_stop  (chain_stop[8])
  );

  stilbite_tile u_tile_08 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (tile_scan[8]),
    .tile_user       (4'd8),
    .ring_in_valid   (ring_valid[8]),
    .ring_in_data    (ring_data[8]),
    .ring_out_valid  (ring_valid[9]),
    .ring_out_data   (ring_data[9]),
    .chain_in_valid  (chain_valid[8]),
    .chain_in_data   (chain_data[8]),
    .chain_in_stop   (chain_stop[8]),
    .chain_out_valid (chain_valid[9]),
    .chain_out_data  (chain_data[9]),
    .chain_out_stop  (chain_stop[9])
  );

  stilbite_tile u_tile_09 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[9]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[8]),
    .scan_out        (tile_scan[9]),
    .tile_user       (4'd9),
    .ring_in_valid   (ring_valid[9]),
    .ring_in_data    (ring_data[9]),
    .ring_out_valid  (ring_valid[10]),
    .ring_out_data   (ring_data[10]),
    .chain_in_valid  (chain_valid[9]),
    .chain_in_data   (chain_data[9]),
    .chain_in_stop   (chain_stop[9]),
    .chain_out_valid (chain_valid[10]),
    .chain_out_data  (chain_data[10]),
    .chain_out_stop  (chain_stop[10])
  );

  stilbite_tile u_tile_10 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[10]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[9]),
    .scan_out        (tile_scan[10]),
    .tile_user       (4'd10),
    .ring_in_valid   (ring_valid[10]),
    .ring_in_data    (ring_data[10]),
    .ring_out_valid  (ring_valid[11]),
    .ring_out_data   (ring_data[11]),
    .chain_in_valid  (chain_valid[10]),
    .chain_in_data   (chain_data[10]),
    .chain_in_stop   (chain_stop[10]),
    .chain_out_valid (chain_valid[11]),
    .chain_out_data  (chain_data[11]),
    .chain_out_stop  (chain_stop[11])
  );

  stilbite_tile u_tile_11 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[11]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[10]),
    .scan_out        (tile_scan[11]),
    .tile_user       (4'd11),
    .ring_in_valid   (ring_valid[11]),
    .ring_in_data    (ring_data[11]),
    .ring_out_valid  (ring_valid[12]),
    .ring_out_data   (ring_data[12]),
    .chain_in_valid  (chain_valid[11]),
    .chain_in_data   (chain_data[11]),
    .chain_in_stop   (chain_stop[11]),
    .chain_out_valid (chain_valid[12]),
    .chain_out_data  (chain_data[12]),
    .chain_out_stop  (chain_stop[12])
  );

  stilbite_tile u_tile_12 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[12]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (tile_scan[12]),
    .tile_user       (4'd12),
    .ring_in_valid   (ring_valid[12]),
    .ring_in_data    (ring_data[12]),
    .ring_out_valid  (ring_valid[13]),
    .ring_out_data   (ring_data[13]),
    .chain_in_valid  (chain_valid[12]),
    .chain_in_data   (chain_data[12]),
    .chain_in_stop   (chain_stop[12]),
    .chain_out_valid (chain_valid[13]),
    .chain_out_data  (chain_data[13]),
    .chain_out_stop  (chain_stop[13])
  );

  stilbite_tile u_tile_13 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[13]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[12]),
    .scan_out        (tile_scan[13]),
    .tile_user       (4'd13),
    .ring_in_valid   (ring_valid[13]),
    .ring_in_data    (ring_data[13]),
    .ring_out_valid  (ring_valid[14]),
    .ring_out_data   (ring_data[14]),
    .chain_in_valid  (chain_valid[13]),
    .chain_in_data   (chain_data[13]),
    .chain_in_stop   (chain_stop[13]),
    .chain_out_valid (chain_valid[14]),
    .chain_out_data  (chain_data[14]),
    .chain_out_stop  (chain_stop[14])
  );

  stilbite_tile u_tile_14 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[14]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[13]),
    .scan_out        (tile_scan[14]),
    .tile_user       (4'd14),
    .ring_in_valid   (ring_valid[14]),
    .ring_in_data    (ring_data[14]),
    .ring_out_valid  (ring_valid[15]),
    .ring_out_data   (ring_data[15]),
    .chain_in_valid  (chain_valid[14]),
    .chain_in_data   (chain_data[14]),
    .chain_in_stop   (chain_stop[14]),
    .chain_out_valid (chain_valid[15]),
    .chain_out_data  (chain_data[15]),
    .chain_out_stop  (chain_stop[15])
  );

  stilbite_tile u_tile_15 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_reset_n[15]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[14]),
    .scan_out        (tile_scan[15]),
    .tile_user       (4'd15),
    .ring_in_valid   (ring_valid[15]),
    .ring_in_data    (ring_data[15]),
    .ring_out_valid  (ring_valid[16]),
    .ring_out_data   (ring_data[16]),
    .chain_in_valid  (chain_valid[15]),
    .chain_in_data   (chain_data[15]),
    .chain_in_stop   (chain_stop[15]),
    .chain_out_valid (chain_valid[16]),
    .chain_out_data  (chain_data[16]),
    .chain_out_stop  (chain_stop[16])
  );

  assign scan_out[3:0]   = tile_scan[3];
  assign scan_out[7:4]   = tile_scan[7];
  assign scan_out[11:8]  = tile_scan[11];
  assign scan_out[15:12] = tile_scan[15];

endmodule

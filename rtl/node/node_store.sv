// ============================================================================
// node_store.sv  Load path, priors port and node memories
// ============================================================================

module node_store (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         frame_rst_n,
  input  logic         fabric_rst_n,
  input  logic         core_port_rst_n,
  input  logic         fabric_port_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Load port (fabric_clk)
  input  logic         load_tvalid,
  output logic         load_tready,
  input  logic [127:0] load_tdata,
  input  logic         load_tlast,
  // Priors port
  input  logic         prior_tvalid,
  output logic         prior_tready,
  input  logic [127:0] prior_tdata,
  input  logic         prior_tlast,
  // Frame control
  output logic         frame_active,
  output logic         frame_start,
  output logic [4:0]   frame_blocks,
  output logic [3:0]   frame_iterations,
  output logic         frame_head,
  output logic [31:0]  frame_modulation,
  input  logic         frame_done,
  output logic [31:0]  block_ready,
  output logic [31:0]  prior_ready,
  input  logic         prior_release,
  input  logic [4:0]   prior_release_block,
  // Memory reads
  input  logic         chan_read,
  input  logic [7:0]   chan_address,
  output logic [383:0] chan_data,
  input  logic         sample_read,
  input  logic [7:0]   sample_address,
  output logic [191:0] sample_data,
  input  logic         prior_read,
  input  logic [7:0]   prior_address,
  output logic [511:0] prior_data,
  // Errors
  output logic         load_error,
  output logic         prior_error
);

  logic         core_rst_fabric_n;
  logic         fabric_rst_core_n;
  logic         load_write_rst_n;
  logic         load_read_rst_n;

  logic         frame_apply;

  logic         fifo_write;
  logic         fifo_room;
  logic         fifo_valid;
  logic         fifo_read;
  logic [128:0] fifo_data;

  logic [2:0]   chan_write;
  logic [7:0]   chan_write_address;
  logic [127:0] chan_write_data;
  logic [2:0]   sample_write;
  logic [23:0]  sample_write_address;
  logic [191:0] sample_write_data;
  logic [3:0]   prior_write;
  logic [7:0]   prior_write_address;
  logic [127:0] prior_write_data;

  // --------------------------------------------------------------------------
  // Cross-domain resets
  // --------------------------------------------------------------------------
  reset_sync u_core_reset_fabric (
    .clk         (fabric_clk),
    .async_rst_n (core_port_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_fabric_n)
  );

  reset_sync u_fabric_reset_core (
    .clk         (core_clk),
    .async_rst_n (fabric_port_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_rst_core_n)
  );

  // Either reset clears both FIFO sides and the parser's packet state
  assign load_write_rst_n = fabric_rst_n & core_rst_fabric_n;
  assign load_read_rst_n  = core_rst_n & fabric_rst_core_n;

  // --------------------------------------------------------------------------
  // Load path
  // --------------------------------------------------------------------------
  load_port u_port (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .core_rst_n  (core_rst_fabric_n),
    .load_tvalid (load_tvalid),
    .load_tready (load_tready),
    .load_tlast  (load_tlast),
    .fifo_room   (fifo_room),
    .fifo_write  (fifo_write)
  );

  load_cdc_fifo u_fifo (
    .write_clk         (fabric_clk),
    .write_rst_n       (load_write_rst_n),
    .write_test_enable (scan_en),
    .write             (fifo_write),
    .write_data        ({load_tlast, load_tdata}),
    .write_room        (fifo_room),
    .read_clk          (core_clk),
    .read_rst_n        (load_read_rst_n),
    .read              (fifo_read),
    .read_valid        (fifo_valid),
    .read_data         (fifo_data)
  );

  load_parser u_parser (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .frame_rst_n          (frame_rst_n),
    .packet_rst_n         (load_read_rst_n),
    .test_enable          (scan_en),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_read            (fifo_read),
    .frame_active         (frame_active),
    .frame_start          (frame_start),
    .frame_apply          (frame_apply),
    .frame_blocks         (frame_blocks),
    .frame_iterations     (frame_iterations),
    .frame_head           (frame_head),
    .frame_modulation     (frame_modulation),
    .frame_done           (frame_done),
    .block_ready          (block_ready),
    .chan_read            (chan_read),
    .chan_write           (chan_write),
    .chan_write_address   (chan_write_address),
    .chan_write_data      (chan_write_data),
    .sample_read          (sample_read),
    .sample_write         (sample_write),
    .sample_write_address (sample_write_address),
    .sample_write_data    (sample_write_data),
    .load_error           (load_error)
  );

  // --------------------------------------------------------------------------
  // Priors
  // --------------------------------------------------------------------------
  prior_writer u_prior (
    .clk                 (core_clk),
    .rst_n               (frame_rst_n),
    .test_enable         (scan_en),
    .prior_tvalid        (prior_tvalid),
    .prior_tready        (prior_tready),
    .prior_tdata         (prior_tdata),
    .prior_tlast         (prior_tlast),
    .frame_apply         (frame_apply),
    .frame_blocks        (frame_blocks),
    .frame_iterations    (frame_iterations),
    .prior_ready         (prior_ready),
    .prior_release       (prior_release),
    .prior_release_block (prior_release_block),
    .prior_read          (prior_read),
    .prior_write         (prior_write),
    .prior_write_address (prior_write_address),
    .prior_write_data    (prior_write_data),
    .prior_error         (prior_error)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  sram_channel_group u_channel (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .read          (chan_read),
    .read_address  (chan_address),
    .read_data     (chan_data),
    .write         (chan_write),
    .write_address (chan_write_address),
    .write_data    (chan_write_data)
  );

  sram_sample_group u_samples (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .read          (sample_read),
    .read_address  (sample_address),
    .read_data     (sample_data),
    .write         (sample_write),
    .write_address (sample_write_address),
    .write_data    (sample_write_data)
  );

  sram_prior_group u_priors (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .read          (prior_read),
    .read_address  (prior_address),
    .read_data     (prior_data),
    .write         (prior_write),
    .write_address (prior_write_address),
    .write_data    (prior_write_data)
  );

endmodule

// ============================================================================
// chain_gating_top.sv  Clock and inputs of the chain gating proof
// ============================================================================

module chain_gating_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Every input changes only after a rising edge, as the tile's registers
  // drive it
  (* anyseq *) reg         rst_n_next;
  (* anyseq *) reg         scan_en_next;
  (* anyseq *) reg [3:0]   tile_user_next;
  (* anyseq *) reg         in_valid_next;
  (* anyseq *) reg [255:0] in_data_next;
  (* anyseq *) reg         out_stop_next;
  (* anyseq *) reg [239:0] read_values_next;
  (* anyseq *) reg [4:0]   read_block_next;
  (* anyseq *) reg         read_ready_next;

  reg         rst_n = 1'b0;
  reg         scan_en;
  reg [3:0]   tile_user;
  reg         in_valid;
  reg [255:0] in_data;
  reg         out_stop;
  reg [239:0] read_values;
  reg [4:0]   read_block;
  reg         read_ready;

  always @(posedge clk) begin
    rst_n       <= rst_n_next;
    scan_en     <= scan_en_next;
    tile_user   <= tile_user_next;
    in_valid    <= in_valid_next;
    in_data     <= in_data_next;
    out_stop    <= out_stop_next;
    read_values <= read_values_next;
    read_block  <= read_block_next;
    read_ready  <= read_ready_next;
  end

  chain_gating u_gating (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_user   (tile_user),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_stop    (out_stop),
    .read_values (read_values),
    .read_block  (read_block),
    .read_ready  (read_ready)
  );

endmodule

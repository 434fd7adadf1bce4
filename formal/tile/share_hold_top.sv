// ============================================================================
// share_hold_top.sv  Clock and inputs of the share proofs
// ============================================================================

module share_hold_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Inputs change only after a rising edge, as the ring stage drives them
  (* anyseq *) reg rst_n_next;
  (* anyseq *) reg config_valid_next;

  reg rst_n = 1'b0;
  reg config_valid;

  always @(posedge clk) begin
    rst_n        <= rst_n_next;
    config_valid <= config_valid_next;
  end

  share_hold u_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .config_valid (config_valid)
  );

endmodule

// ============================================================================
// node_abort_checks.sv  RTL assertions on aborts and tile resets
// ============================================================================

`timescale 1ns/1ps

module node_abort_checks (
  input logic        core_clk,
  input logic        core_reset_n,
  input logic        frame_reset_n,
  input logic [15:0] tile_reset_n,
  input logic        sender_level,
  input logic        receiver_level,
  input logic        chain_out_sender_up,
  input logic        chain_in_receiver_up,
  input logic        chain_valid [17],
  input logic        ring_valid [17],
  input logic        frame_active,
  input logic        frame_start,
  input logic [4:0]  frame_blocks,
  input logic [3:0]  frame_iterations,
  input logic        frame_head,
  input logic [31:0] frame_modulation,
  input logic [31:0] block_ready,
  input logic        config_waiting,
  input logic        frame_apply
);

  longint      cycle          = 0;
  bit          started        = 1'b0;
  logic        core_was_up    = 1'b0;
  logic [15:0] tiles_were_up  = '0;
  bit          core_reset     = 1'b0;
  int          rise_age       = -1;

  bit          aborted        = 1'b0;
  logic [41:0] last_config;
  logic [31:0] last_ready;
  logic [41:0] kept_config;
  logic [31:0] kept_ready;

  int          aborts         = 0;
  int          ready_aborts   = 0;
  int          configs        = 0;
  int          reset_cycles   = 0;
  int          level_rises    = 0;

  function automatic void fail(string message);
    $error("node_abort_checks cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (core_reset_n === 1'b0) started = 1'b1;

    if (started && !$isunknown({core_reset_n, frame_reset_n, tile_reset_n})) begin

      // ----------------------------------------------------------------------
      // No word into a tile in reset
      // ----------------------------------------------------------------------
      // The top's issue register and injector are cleared one cycle ahead of
      // the tiles, so tile 0 sees no word in any cycle of its reset. A word
      // that a tile's exit register holds when both tiles enter reset
      // together is cleared with them, so the tiles behind it are checked
      // from the second cycle on.
      for (int t = 0; t < 16; t++) begin
        if (!tile_reset_n[t] && (t == 0 || !tiles_were_up[t])) begin
          reset_cycles++;
          if (chain_valid[t] !== 1'b0 || ring_valid[t] !== 1'b0)
            fail($sformatf("chain_valid %b ring_valid %b into tile %0d in reset", chain_valid[t], ring_valid[t], t));
        end
      end

      // ----------------------------------------------------------------------
      // Levels after a core reset
      // ----------------------------------------------------------------------
      // Tiles out of reset in cycle r, levels high inside from r + 1 and at
      // the ports from r + 2
      if (!core_reset_n) core_reset = 1'b1;
      if (core_reset && &tile_reset_n && !(&tiles_were_up)) begin
        core_reset = 1'b0;
        rise_age   = 0;
      end
      case (rise_age)
        0: if (sender_level !== 1'b0 || receiver_level !== 1'b0)
             fail($sformatf("levels %b %b inside in the cycle in which the tiles left reset", sender_level, receiver_level));
        1: if ({sender_level, receiver_level} !== 2'b11 || {chain_out_sender_up, chain_in_receiver_up} !== 2'b00)
             fail($sformatf("levels %b %b inside and %b %b at the ports one cycle after the tiles left reset",
                            sender_level, receiver_level, chain_out_sender_up, chain_in_receiver_up));
        2: begin
          if ({chain_out_sender_up, chain_in_receiver_up} !== 2'b11)
            fail($sformatf("levels %b %b at the ports two cycles after the tiles left reset",
                           chain_out_sender_up, chain_in_receiver_up));
          level_rises++;
        end
        default: ;
      endcase
      if (rise_age >= 0) rise_age = (rise_age == 2 || !core_reset_n) ? -1 : rise_age + 1;

      // ----------------------------------------------------------------------
      // State kept by an abort
      // ----------------------------------------------------------------------
      // From the cycle before an abort to the next CONFIG, N, I, the
      // chain-head flag and the modulation codes stay as they were, no ready
      // bit is cleared, no frame is open and a CONFIG at the parser applies
      // as soon as the abort has ended.
      if (!core_reset_n) begin
        aborted = 1'b0;
      end else if (core_was_up && !frame_reset_n && !aborted) begin
        aborted     = 1'b1;
        kept_config = last_config;
        kept_ready  = last_ready;
        aborts++;
        if (last_ready != '0) ready_aborts++;
      end
      if (aborted && frame_start) begin
        aborted = 1'b0;
      end else if (aborted) begin
        if ({frame_blocks, frame_iterations, frame_head, frame_modulation} !== kept_config)
          fail($sformatf("N %0d, I %0d, head %b, modulation %h changed from %0d, %0d, %b, %h after an abort",
                         frame_blocks, frame_iterations, frame_head, frame_modulation,
                         kept_config[41:37], kept_config[36:33], kept_config[32], kept_config[31:0]));
        if ((block_ready & kept_ready) !== kept_ready)
          fail($sformatf("ready bits %h lost bits of %h after an abort", block_ready, kept_ready));
        if (frame_reset_n && frame_active !== 1'b0)
          fail("frame still open after an abort");
        if (frame_reset_n && config_waiting) begin
          if (frame_apply !== 1'b1) fail("a CONFIG waits at the parser after an abort has ended");
          else configs++;
        end
      end
    end

    core_was_up   = core_reset_n;
    tiles_were_up = tile_reset_n;
    last_config   = {frame_blocks, frame_iterations, frame_head, frame_modulation};
    last_ready    = block_ready;
  end

  // Each run must reach the cases above
  final begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("node_abort_checks: %0d aborts, %0d with ready bits, %0d CONFIGs after an abort, %0d tile reset cycles, %0d level rises",
             aborts, ready_aborts, configs, reset_cycles, level_rises);
    if (reset_cycles == 0 || level_rises == 0)
      $error("node_abort_checks: no tile reset or no level rise seen in run %s", test);
    if (test == "aborts" && (ready_aborts == 0 || configs == 0))
      $error("node_abort_checks: no abort with ready bits or no CONFIG after an abort in run %s", test);
  end

endmodule

bind stilbite_node node_abort_checks u_abort_checks (
  .core_clk             (core_clk),
  .core_reset_n         (core_reset_n),
  .frame_reset_n        (frame_reset_n),
  .tile_reset_n         (tile_reset_n),
  .sender_level         (sender_level),
  .receiver_level       (receiver_level),
  .chain_out_sender_up  (chain_out_sender_up),
  .chain_in_receiver_up (chain_in_receiver_up),
  .chain_valid          (chain_valid),
  .ring_valid           (ring_valid),
  .frame_active         (frame_active),
  .frame_start          (frame_start),
  .frame_blocks         (frame_blocks),
  .frame_iterations     (frame_iterations),
  .frame_head           (frame_head),
  .frame_modulation     (frame_modulation),
  .block_ready          (block_ready),
  .config_waiting       (u_store.u_parser.beat_present && u_store.u_parser.state == 2'd0 && u_store.u_parser.config_good),
  .frame_apply          (u_store.u_parser.frame_apply)
);

// ============================================================================
// tile_xcheck_tb.sv  Control outputs of stilbite_tile known after reset
// ============================================================================

`timescale 1ns/1ps

module tile_xcheck_tb;

  localparam real PERIOD_NS    = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 8;
  localparam int  WATCH        = 64;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_out_valid;
  logic         chain_out_valid;
  logic         chain_in_stop;
  logic [255:0] ring_out_data;
  logic [255:0] chain_out_data;
  logic [3:0]   scan_out;

  int unknown;
  int first_known;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  // Every input is driven idle from time zero, and nothing inside is
  // initialized. The next tile holds chain_out_stop, so that registers that
  // wait on it keep whatever reset left in them.
  stilbite_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .tile_user       (4'd5),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_in_valid  (1'b0),
    .chain_in_data   ('0),
    .chain_in_stop   (chain_in_stop),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_stop  (1'b1)
  );

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Reset and watch
  // --------------------------------------------------------------------------
  task automatic report(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown < 8) $display("xcheck: %s is %b in cycle %0d after reset", name, value, cycle);
      unknown++;
    end
  endtask

  initial begin
    unknown     = 0;
    first_known = -1;
    core_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD_NS / 4) core_rst_n = 1'b1;
    $display("xcheck: core_rst_n held for %0d cycles", RESET_CYCLES);

    repeat (SETTLE) @(posedge core_clk);
    for (int cycle = SETTLE; cycle < SETTLE + WATCH; cycle++) begin
      @(negedge core_clk);
      report("ring_out_valid",  ring_out_valid,  cycle);
      report("chain_out_valid", chain_out_valid, cycle);
      report("chain_in_stop",   chain_in_stop,   cycle);
    end

    $display("xcheck: outputs ring_out_valid=%b chain_out_valid=%b chain_in_stop=%b",
             ring_out_valid, chain_out_valid, chain_in_stop);
    if (unknown != 0) begin
      $error("xcheck: %0d unknown samples of the control outputs", unknown);
    end else begin
      $display("xcheck: 3 control outputs known in all %0d cycles watched", WATCH);
    end
    $finish;
  end

endmodule

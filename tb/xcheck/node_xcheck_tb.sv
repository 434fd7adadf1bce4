// ============================================================================
// node_xcheck_tb.sv  Control outputs of stilbite_node known after reset
// ============================================================================

`timescale 1ns/1ps

module node_xcheck_tb;

  localparam real CORE_PERIOD_NS   = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real RESET_NS         = 16.0;
  localparam int  SETTLE           = 16;
  localparam int  WATCH            = 64;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         load_tready;
  logic         prior_tready;
  logic         chain_in_credit;
  logic         chain_in_receiver_up;
  logic         chain_out_valid;
  logic         chain_out_sender_up;
  logic         status_error;
  logic [255:0] chain_out_data;
  logic [15:0]  scan_out;

  int unknown;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  // Every input is driven idle from time zero, and nothing inside is
  // initialized.
  stilbite_node dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (16'h0000),
    .scan_out              (scan_out),
    .chain_in_valid        (1'b0),
    .chain_in_data         ('0),
    .chain_in_credit       (chain_in_credit),
    .chain_in_sender_up    (1'b0),
    .chain_in_receiver_up  (chain_in_receiver_up),
    .load_tvalid           (1'b0),
    .load_tready           (load_tready),
    .load_tdata            ('0),
    .load_tlast            (1'b0),
    .prior_tvalid          (1'b0),
    .prior_tready          (prior_tready),
    .prior_tdata           ('0),
    .prior_tlast           (1'b0),
    .chain_out_valid       (chain_out_valid),
    .chain_out_data        (chain_out_data),
    .chain_out_credit      (1'b0),
    .chain_out_sender_up   (chain_out_sender_up),
    .chain_out_receiver_up (1'b0),
    .status_error          (status_error)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // The fabric clock is offset, as the two clocks are unrelated.
  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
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
    unknown      = 0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: core_rst_n and fabric_rst_n held for %0.1f ns", RESET_NS);

    repeat (SETTLE) @(posedge core_clk);
    for (int cycle = SETTLE; cycle < SETTLE + WATCH; cycle++) begin
      @(negedge core_clk);
      report("load_tready",          load_tready,          cycle);
      report("prior_tready",         prior_tready,         cycle);
      report("chain_in_credit",      chain_in_credit,      cycle);
      report("chain_in_receiver_up", chain_in_receiver_up, cycle);
      report("chain_out_valid",      chain_out_valid,      cycle);
      report("chain_out_sender_up",  chain_out_sender_up,  cycle);
      report("status_error",         status_error,         cycle);
    end

    $display("xcheck: outputs load_tready=%b prior_tready=%b chain_in_credit=%b chain_in_receiver_up=%b",
             load_tready, prior_tready, chain_in_credit, chain_in_receiver_up);
    $display("xcheck: outputs chain_out_valid=%b chain_out_sender_up=%b status_error=%b",
             chain_out_valid, chain_out_sender_up, status_error);
    if (unknown != 0) begin
      $error("xcheck: %0d unknown samples of the control outputs", unknown);
    end else begin
      $display("xcheck: 7 control outputs known in all %0d cycles watched", WATCH);
    end
    $finish;
  end

endmodule

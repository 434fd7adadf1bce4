// ============================================================================
// block_start_source.sv  Load and prior sources of one node
// ============================================================================

`timescale 1ns/1ps

module block_start_source #(
  parameter int BLOCKS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         hold_last_prior,

  output logic         load_tvalid,
  input  logic         load_tready,
  output logic [127:0] load_tdata,
  output logic         load_tlast,

  output logic         prior_tvalid,
  input  logic         prior_tready,
  output logic [127:0] prior_tdata,
  output logic         prior_tlast
);

  localparam int CHANNEL_BEATS = 25;
  localparam int SAMPLE_BEATS  = 19;
  localparam int BLOCK_BEATS   = CHANNEL_BEATS + SAMPLE_BEATS;
  localparam int LOAD_BEATS    = 1 + BLOCKS * BLOCK_BEATS;
  localparam int PRIOR_BEATS   = 48;

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // One frame of BLOCKS blocks and one iteration, all data zero. The blocks
  // are loaded in order, which keeps every block ready before its period.
  function automatic logic [128:0] load_beat(int index);
    int block;
    int beat;
    if (index == 0) begin
      return {1'b1, 115'd0, 4'd1, 5'(BLOCKS), 4'd1};
    end
    block = (index - 1) / BLOCK_BEATS;
    beat  = (index - 1) % BLOCK_BEATS;
    if (beat == 0) begin
      return {1'b0, 119'd0, 5'(block), 4'd2};
    end
    if (beat == CHANNEL_BEATS) begin
      return {1'b0, 119'd0, 5'(block), 4'd3};
    end
    return {beat == CHANNEL_BEATS - 1 || beat == BLOCK_BEATS - 1, 128'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Load master (fabric_clk)
  // --------------------------------------------------------------------------
  int load_next;

  always @(posedge fabric_clk) begin
    logic [128:0] beat;
    if (!fabric_rst_n) begin
      load_next = 0;
    end else if (load_tvalid && load_tready) begin
      load_next++;
    end
    beat = load_beat(load_next);
    load_tvalid <= fabric_rst_n && load_next < LOAD_BEATS;
    load_tdata  <= beat[127:0];
    load_tlast  <= beat[128];
  end

  // --------------------------------------------------------------------------
  // Prior master (core_clk)
  // --------------------------------------------------------------------------
  // The last beat of block 0 waits while hold_last_prior is high, which
  // delays the start of block 0 in this node alone.
  int prior_next;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      prior_next = 0;
    end else if (prior_tvalid && prior_tready) begin
      prior_next++;
    end
    prior_tvalid <= core_rst_n && prior_next < BLOCKS * PRIOR_BEATS
                    && !(hold_last_prior && prior_next == PRIOR_BEATS - 1);
    prior_tdata  <= '0;
    prior_tlast  <= prior_next % PRIOR_BEATS == PRIOR_BEATS - 1;
  end

endmodule

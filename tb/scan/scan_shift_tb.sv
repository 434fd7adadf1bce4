// ============================================================================
// scan_shift_tb.sv  Shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_NODE
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

  int    cycles;
  string pattern_file;
  string samples_file;
  int    samples;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  // Functional inputs are left open, so that a chain that depends on them
  // shows X. Both clocks of the node come from the tester's one shift clock.
`ifdef SCAN_NODE
  stilbite_node dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  stilbite_tile dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // A bit is applied while the clock is low and taken by the rising edge.
  // scan_out is sampled late in the low phase, when the lockup latch is open.
  initial begin
    clock   = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("samples=%s", samples_file)) begin
      $fatal(1, "scan_shift_tb: +cycles, +pattern and +samples are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is more than %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(samples_file, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", samples_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = pattern[cycle];
      #4 clock = 1'b1;
      #5 clock = 1'b0;
      #4 $fdisplay(samples, "%b", scan_out);
    end
    $fclose(samples);
    $finish;
  end

endmodule

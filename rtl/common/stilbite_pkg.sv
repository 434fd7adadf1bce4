// ============================================================================
// stilbite_pkg.sv  Shared parameters and word fields
// ============================================================================

package stilbite_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  parameter int MAC_UNITS = stilbite_units_pkg::MAC_UNITS;

  localparam int USERS        = 16;
  localparam int ANTENNAS     = 8;
  localparam int BLOCK_RES    = 12;
  localparam int GRAM_CYCLES  = (USERS + MAC_UNITS - 1) / MAC_UNITS;
  localparam int ANT_CYCLES   = (ANTENNAS + MAC_UNITS - 1) / MAC_UNITS;
  localparam int BLOCK_PERIOD = 16 + 336 / MAC_UNITS;
  localparam int RING_LAP     = 35;
  localparam int RESULT_SLOTS = 3;
  localparam int CHAIN_WORDS  = 80;

  // First RESID1 cycle of the ring template
  function automatic int resid1_start();
    int late;
    late = 12 * ANT_CYCLES + GRAM_CYCLES - 36;
    if (late < 3 + ANT_CYCLES) late = 3 + ANT_CYCLES;
    return 3 + 8 * GRAM_CYCLES + late;
  endfunction

  localparam int RESID1_START = resid1_start();

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int WORD_BITS    = 256;
  localparam int HEADER_BITS  = 16;
  localparam int PAYLOAD_BITS = 240;
  localparam int CHAN_BITS    = 12;
  localparam int SAMPLE_BITS  = 12;
  localparam int LLR_BITS     = 5;
  localparam int SOFT_BITS    = 12;
  localparam int RESID_BITS   = 15;
  localparam int CHAIN_BITS   = 20;
  localparam int VBAR_BITS    = 11;

  // --------------------------------------------------------------------------
  // Ring word kinds
  // --------------------------------------------------------------------------
  localparam logic [2:0] KIND_CONFIG = 3'd1;
  localparam logic [2:0] KIND_CHAN   = 3'd2;
  localparam logic [2:0] KIND_PRIOR  = 3'd3;
  localparam logic [2:0] KIND_RESID1 = 3'd4;
  localparam logic [2:0] KIND_RESID2 = 3'd5;
  localparam logic [2:0] KIND_END    = 3'd6;

  // --------------------------------------------------------------------------
  // Modulation codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

endpackage

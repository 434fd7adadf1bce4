// ============================================================================
// share_store.sv  Interference shares waiting for their RESID1 word
// ============================================================================

module share_store
  import stilbite_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Share results of the MAC units
  input  logic [MAC_UNITS-1:0]        write_valid,
  input  logic [2:0]                  write_step,
  input  logic [3:0]                  write_re,
  input  logic                        write_last,
  input  logic [MAC_UNITS-1:0][29:0]  write_value,

  // Ring side
  input  logic                        block_start,
  input  logic                        resid1_valid,
  input  logic [3:0]                  resid1_re,
  output logic [ANTENNAS-1:0][29:0]   share
);

  // RE n uses entry n mod 6. The shares of RE n + 6 are written at least
  // seven cycles after the RESID1 word of RE n passed, for every M.
  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] read_select;
  logic [2:0]         write_entry;

  assign write_entry = write_re >= 4'(ENTRIES) ? 3'(write_re - 4'(ENTRIES)) : write_re[2:0];

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [29:0] entry_value [ENTRIES][ANTENNAS];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
      localparam int UNIT = antenna % MAC_UNITS;
      localparam int STEP = antenna / MAC_UNITS;

      logic        value_write;
      logic        value_clock;
      logic [29:0] value;

      assign value_write = write_valid[UNIT] && write_step == 3'(STEP) && write_entry == 3'(entry);

      clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_write),
        .test_enable (scan_en),
        .gated_clk   (value_clock)
      );

      always_ff @(posedge value_clock) begin
        value <= write_value[UNIT];
      end

      assign entry_value[entry][antenna] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Ready flags and read pointer
  // --------------------------------------------------------------------------
  logic entry_complete;

  assign entry_complete = write_valid[0] && write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
      read_select <= ENTRIES'(1);
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_complete && write_entry == 3'(entry)) begin
          entry_ready[entry] <= 1'b1;
        end else if (resid1_valid && read_select[entry]) begin
          entry_ready[entry] <= 1'b0;
        end
      end
      if (block_start) begin
        read_select <= ENTRIES'(1);
      end else if (resid1_valid) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // The select is a register, so that the ring stage sees an AND-OR tree only
  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      share[antenna] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        share[antenna] = share[antenna] | (entry_value[entry][antenna] & {30{read_select[entry]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  logic [2:0] read_entry;

  always_comb begin
    read_entry = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_select[entry]) begin
        read_entry = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!resid1_valid || entry_ready[read_entry])
        else $error("share_store: RESID1 of RE %0d arrived before its shares were ready", resid1_re);
      assert (!resid1_valid || resid1_re == 4'(read_entry) || resid1_re == 4'(read_entry) + 4'(ENTRIES))
        else $error("share_store: RESID1 of RE %0d out of order, expected entry %0d", resid1_re, read_entry);
      assert (!(entry_complete && entry_ready[write_entry]))
        else $error("share_store: shares of RE %0d overwrote an entry not yet used", write_re);
    end
  end

endmodule

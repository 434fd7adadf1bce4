// ============================================================================
// channel_store.sv  Antenna rows and own channel columns
// ============================================================================

module channel_store
  import stilbite_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     tile_user,
  input  logic [7:0]                     user_select,

  // CHAN word in the ring entry register
  input  logic                           chan_valid,
  input  logic [3:0]                     chan_antenna,
  input  logic                           chan_half,
  input  logic [191:0]                   chan_payload,
  input  logic                           block_parity,

  // Gram job of a row issued its last step
  input  logic                           row_done,
  input  logic                           row_done_index,

  output logic [1:0]                     row_full,
  output logic [1:0][USERS-1:0][23:0]    row_data,
  output logic [1:0][ANTENNAS-1:0][23:0] column_data
);

  // --------------------------------------------------------------------------
  // Row buffers
  // --------------------------------------------------------------------------
  logic row_index;

  assign row_index = chan_antenna[0];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic half_write;
      logic half_clock;

      assign half_write = chan_valid && row_index == 1'(buffer) && chan_half == 1'(half);

      clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_write),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
      );

      logic [191:0] half_data;

      always_ff @(posedge half_clock) begin
        half_data <= chan_payload;
      end

      for (genvar j = 0; j < 8; j++) begin : g_user
        assign row_data[buffer][8 * half + j] = half_data[24 * j +: 24];
      end
    end
  end

  // A row is complete with its second half, which always follows the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (chan_valid && chan_half && row_index == 1'(buffer)) begin
          row_full[buffer] <= 1'b1;
        end else if (row_done && row_done_index == 1'(buffer)) begin
          row_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Own channel column of each block
  // --------------------------------------------------------------------------
  logic [23:0] own_entry;

  always_comb begin
    own_entry = '0;
    for (int j = 0; j < 8; j++) begin
      own_entry = own_entry | (chan_payload[24 * j +: 24] & {24{user_select[j]}});
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_column
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
      logic entry_write;
      logic entry_clock;

      assign entry_write = chan_valid && chan_half == tile_user[3] && block_parity == 1'(parity)
                           && chan_antenna == 4'(antenna);

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [23:0] entry_data;

      always_ff @(posedge entry_clock) begin
        entry_data <= own_entry;
      end

      assign column_data[parity][antenna] = entry_data;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chan_valid && row_full[row_index] && !(row_done && row_done_index == row_index)))
        else $error("channel_store: row buffer %0d overwritten before its Gram job issued", row_index);
    end
  end

endmodule

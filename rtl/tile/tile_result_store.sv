// ============================================================================
// tile_result_store.sv  Rounded results of three blocks
// ============================================================================

module tile_result_store
  import stilbite_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Block bookkeeping from the ring entry register
  input  logic                              config_valid,
  input  logic [1:0]                        config_slot,
  input  logic [4:0]                        config_block,
  input  logic                              config_parity,
  input  logic                              end_valid,

  // Weighted Gram values of the MAC units
  input  logic [MAC_UNITS-1:0]              weight_valid,
  input  logic [2:0]                        weight_step,
  input  logic                              weight_parity,
  input  logic [MAC_UNITS-1:0][39:0]        weight_value,

  // Matched filter values
  input  logic                              filter_valid,
  input  logic [3:0]                        filter_re,
  input  logic                              filter_parity,
  input  logic [39:0]                       filter_value,

  // Chain side
  input  logic [1:0]                        read_slot,
  input  logic [2:0]                        read_segment,
  output logic [5:0][39:0]                  read_values,
  output logic [4:0]                        read_block,
  output logic                              read_ready,
  input  logic                              release_valid,
  input  logic [1:0]                        release_slot
);

  localparam int VALUES = USERS + BLOCK_RES;

  // --------------------------------------------------------------------------
  // Slot bookkeeping
  // --------------------------------------------------------------------------
  logic [RESULT_SLOTS-1:0] filling;
  logic [RESULT_SLOTS-1:0] readable;
  logic [4:0]              slot_block [RESULT_SLOTS];
  logic [1:0]              parity_slot [2];
  logic                    end_parity;
  logic [1:0]              end_slot;
  logic [1:0]              weight_slot;
  logic [1:0]              filter_slot;

  assign end_slot = parity_slot[end_parity];
  assign weight_slot = parity_slot[weight_parity];
  assign filter_slot = parity_slot[filter_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= '0;
      readable <= '0;
      end_parity <= 1'b0;
      parity_slot[0] <= 2'd0;
      parity_slot[1] <= 2'd0;
      for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
        slot_block[slot] <= 5'd0;
      end
    end else begin
      for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
        if (config_valid && config_slot == 2'(slot)) begin
          filling[slot] <= 1'b1;
          slot_block[slot] <= config_block;
        end else if (end_valid && end_slot == 2'(slot)) begin
          filling[slot] <= 1'b0;
        end
        if (end_valid && end_slot == 2'(slot)) begin
          readable[slot] <= 1'b1;
        end else if (release_valid && release_slot == 2'(slot)) begin
          readable[slot] <= 1'b0;
        end
      end
      if (config_valid) begin
        parity_slot[config_parity] <= config_slot;
      end
      if (end_valid) begin
        end_parity <= !end_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Values
  // --------------------------------------------------------------------------
  logic [39:0] value [RESULT_SLOTS][VALUES];

  for (genvar slot = 0; slot < RESULT_SLOTS; slot++) begin : g_slot
    for (genvar k = 0; k < USERS; k++) begin : g_weight
      localparam int UNIT = k % MAC_UNITS;
      localparam int STEP = k / MAC_UNITS;

      logic        value_write;
      logic        value_clock;
      logic [39:0] stored;

      assign value_write = weight_valid[UNIT] && weight_step == 3'(STEP) && weight_slot == 2'(slot);

      clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_write),
        .test_enable (scan_en),
        .gated_clk   (value_clock)
      );

      always_ff @(posedge value_clock) begin
        stored <= weight_value[UNIT];
      end

      assign value[slot][k] = stored;
    end

    for (genvar n = 0; n < BLOCK_RES; n++) begin : g_filter
      logic        value_write;
      logic        value_clock;
      logic [39:0] stored;

      assign value_write = filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);

      clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_write),
        .test_enable (scan_en),
        .gated_clk   (value_clock)
      );

      always_ff @(posedge value_clock) begin
        stored <= filter_value;
      end

      assign value[slot][USERS + n] = stored;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // Segment 2 ends with two zero values, places 16 and 17 of the row
  logic [39:0] row [30];

  always_comb begin
    for (int j = 0; j < 30; j++) begin
      row[j] = '0;
    end
    for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
      if (read_slot == 2'(slot)) begin
        for (int k = 0; k < USERS; k++) begin
          row[k] = value[slot][k];
        end
        for (int n = 0; n < BLOCK_RES; n++) begin
          row[18 + n] = value[slot][USERS + n];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      read_values[j] = row[j];
      for (int segment = 1; segment < 5; segment++) begin
        if (read_segment == 3'(segment)) begin
          read_values[j] = row[6 * segment + j];
        end
      end
    end
  end

  always_comb begin
    read_block = slot_block[0];
    read_ready = readable[0];
    for (int slot = 1; slot < RESULT_SLOTS; slot++) begin
      if (read_slot == 2'(slot)) begin
        read_block = slot_block[slot];
        read_ready = readable[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!config_valid || (!filling[config_slot] && !readable[config_slot]))
        else $error("tile_result_store: slot %0d named by a CONFIG before it was released", config_slot);
      assert (!config_valid || config_slot < 2'(RESULT_SLOTS))
        else $error("tile_result_store: CONFIG names slot %0d", config_slot);
      assert (!(|weight_valid) || filling[weight_slot])
        else $error("tile_result_store: Gram result for slot %0d, which is not filling", weight_slot);
      assert (!filter_valid || filling[filter_slot])
        else $error("tile_result_store: filter result for slot %0d, which is not filling", filter_slot);
      assert (!end_valid || filling[end_slot])
        else $error("tile_result_store: END word for slot %0d, which is not filling", end_slot);
    end
  end

endmodule

// ============================================================================
// result_store_filter.sv  Result store against its filter write mutant
// ============================================================================

module result_store_filter;

  localparam int UNITS = stilbite_units_pkg::MAC_UNITS;

  localparam [1:0] FREE     = 2'd0;
  localparam [1:0] FILLING  = 2'd1;
  localparam [1:0] FILTERED = 2'd2;
  localparam [1:0] READABLE = 2'd3;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every input changes only after a rising edge, as the tile's registers
  // drive it.
  (* anyseq *) reg                rst_n_next;
  (* anyseq *) reg                config_valid_next;
  (* anyseq *) reg [1:0]          config_slot_next;
  (* anyseq *) reg [4:0]          config_block_next;
  (* anyseq *) reg                config_parity_next;
  (* anyseq *) reg                end_valid_next;
  (* anyseq *) reg [UNITS-1:0]    weight_valid_next;
  (* anyseq *) reg [2:0]          weight_step_next;
  (* anyseq *) reg                weight_parity_next;
  (* anyseq *) reg [40*UNITS-1:0] weight_value_next;
  (* anyseq *) reg                filter_valid_next;
  (* anyseq *) reg [3:0]          filter_re_next;
  (* anyseq *) reg                filter_parity_next;
  (* anyseq *) reg [39:0]         filter_value_next;
  (* anyseq *) reg [1:0]          read_slot_next;
  (* anyseq *) reg [2:0]          read_segment_next;
  (* anyseq *) reg                release_valid_next;
  (* anyseq *) reg [1:0]          release_slot_next;

  reg                rst_n = 1'b0;
  reg                config_valid;
  reg [1:0]          config_slot;
  reg [4:0]          config_block;
  reg                config_parity;
  reg                end_valid;
  reg [UNITS-1:0]    weight_valid;
  reg [2:0]          weight_step;
  reg                weight_parity;
  reg [40*UNITS-1:0] weight_value;
  reg                filter_valid;
  reg [3:0]          filter_re;
  reg                filter_parity;
  reg [39:0]         filter_value;
  reg [1:0]          read_slot;
  reg [2:0]          read_segment;
  reg                release_valid;
  reg [1:0]          release_slot;

  always @(posedge clk) begin
    rst_n         <= rst_n_next;
    config_valid  <= config_valid_next;
    config_slot   <= config_slot_next;
    config_block  <= config_block_next;
    config_parity <= config_parity_next;
    end_valid     <= end_valid_next;
    weight_valid  <= weight_valid_next;
    weight_step   <= weight_step_next;
    weight_parity <= weight_parity_next;
    weight_value  <= weight_value_next;
    filter_valid  <= filter_valid_next;
    filter_re     <= filter_re_next;
    filter_parity <= filter_parity_next;
    filter_value  <= filter_value_next;
    read_slot     <= read_slot_next;
    read_segment  <= read_segment_next;
    release_valid <= release_valid_next;
    release_slot  <= release_slot_next;
  end

  // --------------------------------------------------------------------------
  // Stores
  // --------------------------------------------------------------------------
  wire [239:0] values_reference;
  wire [239:0] values_mutant;
  wire [4:0]   block_reference;
  wire [4:0]   block_mutant;
  wire         ready_reference;
  wire         ready_mutant;

  tile_result_store u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .config_valid  (config_valid),
    .config_slot   (config_slot),
    .config_block  (config_block),
    .config_parity (config_parity),
    .end_valid     (end_valid),
    .weight_valid  (weight_valid),
    .weight_step   (weight_step),
    .weight_parity (weight_parity),
    .weight_value  (weight_value),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value),
    .read_slot     (read_slot),
    .read_segment  (read_segment),
    .read_values   (values_reference),
    .read_block    (block_reference),
    .read_ready    (ready_reference),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  tile_result_store_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .config_valid  (config_valid),
    .config_slot   (config_slot),
    .config_block  (config_block),
    .config_parity (config_parity),
    .end_valid     (end_valid),
    .weight_valid  (weight_valid),
    .weight_step   (weight_step),
    .weight_parity (weight_parity),
    .weight_value  (weight_value),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value),
    .read_slot     (read_slot),
    .read_segment  (read_segment),
    .read_values   (values_mutant),
    .read_block    (block_mutant),
    .read_ready    (ready_mutant),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // --------------------------------------------------------------------------
  // Block schedule
  // --------------------------------------------------------------------------
  // Slot states follow the CONFIG, last filter result, END and release of
  // each block, with the store's own parity to slot map. Slot 3 does not
  // exist, and its entries only keep the indexing in range.
  reg [7:0]  state;
  reg [3:0]  slot_parity;
  reg [3:0]  parity_slot;
  reg        next_parity;
  reg        end_parity;
  reg        started = 1'b0;
  reg        rst_n_last;
  reg        filter_valid_last;
  reg [3:0]  filter_re_last;
  reg        filter_parity_last;
  reg [39:0] filter_value_last;

  wire [1:0] filter_slot = parity_slot[2 * filter_parity +: 2];
  wire [1:0] weight_slot = parity_slot[2 * weight_parity +: 2];
  wire [1:0] end_slot    = parity_slot[2 * end_parity +: 2];

  function [1:0] slot_state(input [7:0] states, input [1:0] slot);
    slot_state = states[2 * slot +: 2];
  endfunction

  function parity_open(input [7:0] states, input [3:0] parities, input parity);
    integer slot;
    begin
      parity_open = 1'b0;
      for (slot = 0; slot < 3; slot = slot + 1) begin
        if ((states[2 * slot +: 2] == FILLING || states[2 * slot +: 2] == FILTERED) && parities[slot] == parity) begin
          parity_open = 1'b1;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    started            <= 1'b1;
    rst_n_last         <= rst_n;
    filter_valid_last  <= filter_valid;
    filter_re_last     <= filter_re;
    filter_parity_last <= filter_parity;
    filter_value_last  <= filter_value;
    if (!rst_n) begin
      state       <= {4{FREE}};
      parity_slot <= 4'd0;
      next_parity <= 1'b0;
      end_parity  <= 1'b0;
    end else begin
      if (config_valid) begin
        state[2 * config_slot +: 2] <= FILLING;
        slot_parity[config_slot] <= config_parity;
        parity_slot[2 * config_parity +: 2] <= config_slot;
        next_parity <= !next_parity;
      end
      if (filter_valid && filter_re == 4'd11) begin
        state[2 * filter_slot +: 2] <= FILTERED;
      end
      if (end_valid) begin
        state[2 * end_slot +: 2] <= READABLE;
        end_parity <= !end_parity;
      end
      if (release_valid) begin
        state[2 * release_slot +: 2] <= FREE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------
  always @(*) begin
    if (started && rst_n) begin
      // A CONFIG takes a free slot, and the parities alternate. The last
      // block of the same parity has passed its END word by then.
      if (config_valid) begin
        assume (config_slot < 2'd3);
        assume (slot_state(state, config_slot) == FREE);
        assume (config_parity == next_parity);
        assume (!parity_open(state, slot_parity, config_parity));
        assume (!end_valid);
      end

      // Gram and filter results belong to a block that is filling, and the
      // filter result of RE 11 is the last of its block.
      if (weight_valid != '0) begin
        assume (slot_state(state, weight_slot) == FILLING);
        assume (slot_parity[weight_slot] == weight_parity);
      end
      if (filter_valid) begin
        assume (slot_state(state, filter_slot) == FILLING);
        assume (slot_parity[filter_slot] == filter_parity);
      end

      // Filter jobs take at least two cycles each
      if (filter_valid_last) begin
        assume (!filter_valid);
      end

      // END follows the block's last filter result, in CONFIG order
      if (end_valid) begin
        assume (slot_state(state, end_slot) == FILTERED);
        assume (slot_parity[end_slot] == end_parity);
      end
      if (release_valid) begin
        assume (slot_state(state, release_slot) == READABLE);
        assume (!(end_valid && end_slot == release_slot));
      end
    end

    // The filter sum registers load only with a new result, or in the cycle
    // after a reset, which clears the valid flag alone.
    if (started && rst_n_last && !filter_valid) begin
      assume (filter_re == filter_re_last);
      assume (filter_parity == filter_parity_last);
      assume (filter_value == filter_value_last);
    end
  end

  // --------------------------------------------------------------------------
  // Equivalence at the read port
  // --------------------------------------------------------------------------
  // Only Z(11) of slot 1 is compared. Every other value register is the same
  // logic in both stores, but each copy starts from its own unknown state.
  always @(*) begin
    if (started && rst_n) begin
      assert (ready_reference == ready_mutant);
      assert (block_reference == block_mutant);
      if (ready_reference && read_slot == 2'd1 && read_segment == 3'd4) begin
        assert (values_reference[239:200] == values_mutant[239:200]);
      end
    end
  end

  // The values of slot 1 are read after its END
  always @(*) begin
    cover (started && rst_n && ready_reference && read_slot == 2'd1 && read_segment == 3'd4);
  end

endmodule

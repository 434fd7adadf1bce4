// ============================================================================
// block_sequencer.sv  Block start rules and ring template
// ============================================================================

module block_sequencer
  import stilbite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_active,
  input  logic        frame_start,
  input  logic [4:0]  frame_blocks,
  input  logic [3:0]  frame_iterations,
  input  logic [31:0] block_ready,
  input  logic [31:0] prior_ready,
  input  logic        slots_free,

  output logic        block_start,
  output logic [4:0]  start_block,
  output logic        start_last,

  output logic        word_valid,
  output logic [15:0] word_header,
  output logic        chan_read,
  output logic        sample_read,
  output logic        prior_read,
  output logic [7:0]  read_address,
  output logic        prior_release,
  output logic [4:0]  prior_release_block
);

  // --------------------------------------------------------------------------
  // Template
  // --------------------------------------------------------------------------
  // Times are ring output cycles from the block's CONFIG word. The sequencer
  // works four cycles ahead of the ring output register: one cycle here,
  // the read cycle, and two cycles of SRAM latency.
  localparam int G          = GRAM_CYCLES;
  localparam int C          = ANT_CYCLES;
  localparam int P          = BLOCK_PERIOD;
  localparam int T1         = RESID1_START;
  localparam int T2         = RESID1_START + RING_LAP;
  localparam int PRIORS     = 2 * BLOCK_RES;
  localparam int FIRST_FREE = 3;

  function automatic bit fixed_head_word(int t);
    bit hit;
    hit = (t == 0);
    for (int a = 0; a < ANTENNAS; a++) begin
      if (t == 1 + G * a || t == 2 + G * a) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // END takes the first cycle at or after the results are written that the
  // next block's CONFIG and CHAN words leave free.
  function automatic int end_time();
    int t;
    t = T2 + BLOCK_RES * C + 6;
    for (int i = 0; i < 2 * ANTENNAS + 1; i++) begin
      if (t >= P && fixed_head_word(t - P)) begin
        t = t + 1;
      end
    end
    return t;
  endfunction

  localparam int TE       = end_time();
  localparam bit HAS_TAIL = TE >= P;
  localparam int TAIL_END = HAS_TAIL ? TE - P : 0;
  localparam int LIMIT    = HAS_TAIL ? TE + 1 : P;

  logic [7:0] time_count;
  logic [4:0] block;
  logic [7:0] re_base;
  logic [7:0] sample_address;
  logic [7:0] prior_address;
  logic       at_period;
  logic [1:0] slot;
  logic [4:0] prior_count;
  logic       tail;
  logic [4:0] tail_block;

  logic [4:0] next_block;
  logic [3:0] next_iteration;
  logic       frame_sent;
  logic       next_last;
  logic       frame_start_delayed;
  logic       ready;
  logic       ready_next;
  logic       start_window;
  logic       start_now;

  logic       chan_hit;
  logic [2:0] chan_antenna;
  logic       chan_half;
  logic       resid1_hit;
  logic       resid2_hit;
  logic [3:0] resid_index;
  logic       end_hit;
  logic       tail_hit;
  logic       past_head;
  logic       prior_hit;
  logic       ahead_chan;
  logic [2:0] ahead_antenna;
  logic       ahead_half;
  logic       ahead_resid1;
  logic       ahead_resid2;
  logic [3:0] ahead_index;
  logic [3:0] prior_index;
  logic       prior_half;

  logic        next_valid;
  logic [15:0] next_header;
  logic        next_chan_read;
  logic        next_sample_read;
  logic        next_prior_read;
  logic [7:0]  next_address;

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  assign next_last = (next_block == frame_blocks - 5'd1) & (next_iteration == frame_iterations - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block     <= 5'd0;
      next_iteration <= 4'd0;
      frame_sent     <= 1'b1;
    end else if (frame_start) begin
      next_block     <= 5'd0;
      next_iteration <= 4'd0;
      frame_sent     <= 1'b0;
    end else if (start_now) begin
      if (next_block == frame_blocks - 5'd1) begin
        next_block     <= 5'd0;
        next_iteration <= next_iteration + 4'd1;
      end else begin
        next_block <= next_block + 5'd1;
      end
      if (next_last) begin
        frame_sent <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start rule
  // --------------------------------------------------------------------------
  // Readiness is registered to keep the 32-way selects off the start path.
  // It is one cycle old at a start, which is safe because the selected block
  // only changes at a start or a frame start, and both are followed by at
  // least one cycle without a start.
  assign ready_next = frame_active & ~frame_sent & ~frame_start & ~frame_start_delayed
                    & block_ready[next_block] & prior_ready[next_block] & slots_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready               <= 1'b0;
      frame_start_delayed <= 1'b0;
    end else begin
      ready               <= ready_next;
      frame_start_delayed <= frame_start;
    end
  end

  assign start_now = ready & start_window;

  assign block_start = start_now;
  assign start_block = next_block;
  assign start_last  = next_last;

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------
  // The start window is decoded one cycle ahead like the template
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_window <= 1'b1;
      at_period    <= 1'b0;
    end else if (start_now) begin
      start_window <= 1'b0;
      at_period    <= 1'b0;
    end else begin
      start_window <= (time_count == 8'(P - 1)) | (time_count >= 8'(LIMIT - 1));
      at_period    <= time_count == 8'(P - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count  <= 8'(LIMIT);
      slot        <= 2'd0;
      prior_count <= 5'(PRIORS);
      tail        <= 1'b0;
    end else if (start_now) begin
      time_count  <= 8'd1;
      slot        <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      prior_count <= 5'd0;
      tail        <= HAS_TAIL & at_period;
    end else begin
      if (time_count != 8'(LIMIT)) begin
        time_count <= time_count + 8'd1;
      end
      if (prior_hit) begin
        prior_count <= prior_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      block      <= next_block;
      tail_block <= block;
    end
  end

  // Sample and prior reads walk the block's 12 REs in order, so their
  // addresses are counted rather than added.
  assign re_base = {next_block, 3'd0} + {1'b0, next_block, 2'd0};

  always_ff @(posedge clk) begin
    if (start_now) begin
      sample_address <= re_base;
      prior_address  <= re_base;
    end else begin
      if (resid1_hit) begin
        sample_address <= sample_address + 8'd1;
      end
      if (prior_hit & prior_half) begin
        prior_address <= prior_address + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Template decode
  // --------------------------------------------------------------------------
  // The fixed words are decoded one cycle ahead, from the time that the count
  // will hold next, to keep the compares off the PRIOR and address paths.
  always_comb begin
    ahead_chan     = 1'b0;
    ahead_antenna  = 3'd0;
    ahead_half     = 1'b0;
    ahead_resid1   = 1'b0;
    ahead_resid2   = 1'b0;
    ahead_index    = 4'd0;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int h = 0; h < 2; h++) begin
        if (time_count == 8'(G * a + h)) begin
          ahead_chan    = 1'b1;
          ahead_antenna = 3'(a);
          ahead_half    = 1'(h);
        end
      end
    end
    for (int n = 0; n < BLOCK_RES; n++) begin
      if (time_count == 8'(T1 - 1 + C * n)) begin
        ahead_resid1 = 1'b1;
        ahead_index  = 4'(n);
      end
      if (time_count == 8'(T2 - 1 + C * n)) begin
        ahead_resid2 = 1'b1;
        ahead_index  = 4'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_hit   <= 1'b0;
      resid1_hit <= 1'b0;
      resid2_hit <= 1'b0;
      end_hit    <= 1'b0;
      tail_hit   <= 1'b0;
      past_head  <= 1'b0;
    end else if (start_now) begin
      chan_hit   <= 1'b1;
      resid1_hit <= 1'b0;
      resid2_hit <= 1'b0;
      end_hit    <= 1'b0;
      tail_hit   <= 1'b0;
      past_head  <= 1'b0;
    end else begin
      chan_hit   <= ahead_chan;
      resid1_hit <= ahead_resid1;
      resid2_hit <= ahead_resid2;
      end_hit    <= time_count == 8'(TE - 1);
      tail_hit   <= tail & (time_count == 8'(TAIL_END - 1));
      past_head  <= time_count >= 8'(FIRST_FREE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      chan_antenna <= 3'd0;
      chan_half    <= 1'b0;
      resid_index  <= 4'd0;
    end else begin
      chan_antenna <= ahead_antenna;
      chan_half    <= ahead_half;
      resid_index  <= ahead_index;
    end
  end

  // PRIOR words fill the cycles that no other word of this block or the
  // previous block's END takes. None is left at a block start, so the start
  // stays off this path.
  assign prior_hit   = ~chan_hit & ~resid1_hit & ~resid2_hit & ~end_hit & ~tail_hit
                     & past_head & (prior_count != 5'(PRIORS));
  assign prior_index = prior_count[4:1];
  assign prior_half  = prior_count[0];

  // --------------------------------------------------------------------------
  // Word and read select
  // --------------------------------------------------------------------------
  always_comb begin
    next_valid       = 1'b0;
    next_header      = 16'd0;
    next_chan_read   = 1'b0;
    next_sample_read = 1'b0;
    next_prior_read  = 1'b0;
    next_address     = prior_address;
    if (start_now) begin
      next_valid  = 1'b1;
      next_header = {KIND_CONFIG, next_block, 4'd0, 1'b0, 1'b0, slot};
    end else if (chan_hit) begin
      next_valid     = 1'b1;
      next_header    = {KIND_CHAN, block, 1'b0, chan_antenna, chan_half, 3'd0};
      next_chan_read = ~chan_half;
      next_address   = {block, chan_antenna};
    end else if (end_hit) begin
      next_valid  = 1'b1;
      next_header = {KIND_END, block, 8'd0};
    end else if (tail_hit) begin
      next_valid  = 1'b1;
      next_header = {KIND_END, tail_block, 8'd0};
    end else if (resid1_hit) begin
      next_valid       = 1'b1;
      next_header      = {KIND_RESID1, block, resid_index, 4'd0};
      next_sample_read = 1'b1;
      next_address     = sample_address;
    end else if (resid2_hit) begin
      next_valid  = 1'b1;
      next_header = {KIND_RESID2, block, resid_index, 4'd0};
    end else if (prior_hit) begin
      next_valid      = 1'b1;
      next_header     = {KIND_PRIOR, block, prior_index, prior_half, 3'd0};
      next_prior_read = ~prior_half;
    end
  end

  // --------------------------------------------------------------------------
  // Read cycle registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      chan_read     <= 1'b0;
      sample_read   <= 1'b0;
      prior_read    <= 1'b0;
      prior_release <= 1'b0;
    end else begin
      word_valid    <= next_valid;
      chan_read     <= next_chan_read;
      sample_read   <= next_sample_read;
      prior_read    <= next_prior_read;
      prior_release <= prior_read & (word_header[7:4] == 4'(BLOCK_RES - 1));
    end
  end

  always_ff @(posedge clk) begin
    word_header         <= next_header;
    read_address        <= next_address;
    prior_release_block <= word_header[12:8];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait for a known reset level, because the registers start unknown
  // until the first reset has passed the synchronizer.

  // The last RESID2 must leave before the next block can start.
  initial begin
    assert (T2 + C * (BLOCK_RES - 1) < P);
  end

  a_one_template_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({start_now, chan_hit, end_hit, tail_hit, resid1_hit, resid2_hit}));

  a_start_after_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start_now |-> time_count == 8'(P) || time_count > 8'(TE));

  a_priors_sent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start_now |-> prior_count == 5'(PRIORS));

endmodule

// ============================================================================
// ring_injector.sv  Ring word assembly and output register
// ============================================================================

module ring_injector
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 word_valid,
  input  logic [15:0]          word_header,
  input  logic                 chan_read,
  input  logic                 sample_read,
  input  logic                 prior_read,
  input  logic [7:0]           read_address,

  input  logic [383:0]         chan_data,
  input  logic [191:0]         sample_data,
  input  logic [511:0]         prior_data,
  input  logic [31:0]          frame_modulation,

  input  logic                 resid_valid,
  input  logic [WORD_BITS-1:0] resid_data,

  output logic                 ring_valid,
  output logic [WORD_BITS-1:0] ring_data
);

  localparam int HALF_USERS = USERS / 2;
  localparam int PRIOR_BITS = 6 * LLR_BITS;

  logic                    wait_valid;
  logic [15:0]             wait_header;
  logic                    data_valid;
  logic [15:0]             data_header;
  logic [2:0]              kind;
  logic                    half;

  logic                    use_config;
  logic                    use_chan;
  logic                    use_chan_hold;
  logic                    use_prior;
  logic                    use_prior_hold;
  logic                    use_resid1;
  logic                    use_resid2;

  logic [191:0]            chan_hold;
  logic                    chan_hold_clk;
  logic [PAYLOAD_BITS-1:0] prior_low;
  logic [PAYLOAD_BITS-1:0] prior_high;
  logic [PAYLOAD_BITS-1:0] prior_hold;
  logic                    prior_hold_clk;
  logic [PAYLOAD_BITS-1:0] resid1_payload;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [15:0]             header;
  logic                    ring_clk;

  // --------------------------------------------------------------------------
  // Word pipeline
  // --------------------------------------------------------------------------
  // The header waits two cycles beside the SRAM read, and the word is built
  // in the cycle the read data arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      wait_valid <= word_valid;
      data_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_header <= word_header;
    data_header <= wait_header;
  end

  assign kind = data_header[15:13];
  assign half = data_header[3];

  assign use_config     = data_valid & (kind == KIND_CONFIG);
  assign use_chan       = data_valid & (kind == KIND_CHAN) & ~half;
  assign use_chan_hold  = data_valid & (kind == KIND_CHAN) & half;
  assign use_prior      = data_valid & (kind == KIND_PRIOR) & ~half;
  assign use_prior_hold = data_valid & (kind == KIND_PRIOR) & half;
  assign use_resid1     = data_valid & (kind == KIND_RESID1);
  assign use_resid2     = data_valid & (kind == KIND_RESID2);

  // --------------------------------------------------------------------------
  // Payloads
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < HALF_USERS; j++) begin
      prior_low[PRIOR_BITS*j +: PRIOR_BITS]  = prior_data[32*j +: PRIOR_BITS];
      prior_high[PRIOR_BITS*j +: PRIOR_BITS] = prior_data[32*(j+HALF_USERS) +: PRIOR_BITS];
    end
  end

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      resid1_payload[30*a +: 15]      = {{3{sample_data[24*a+11]}}, sample_data[24*a +: 12]};
      resid1_payload[30*a + 15 +: 15] = {{3{sample_data[24*a+23]}}, sample_data[24*a+12 +: 12]};
    end
  end

  // Second halves of a CHAN row and a PRIOR RE come from one read
  clock_gate u_chan_hold_gate (
    .clk         (clk),
    .enable      (use_chan),
    .test_enable (scan_en),
    .gated_clk   (chan_hold_clk)
  );

  always_ff @(posedge chan_hold_clk) begin
    chan_hold <= chan_data[383:192];
  end

  clock_gate u_prior_hold_gate (
    .clk         (clk),
    .enable      (use_prior),
    .test_enable (scan_en),
    .gated_clk   (prior_hold_clk)
  );

  always_ff @(posedge prior_hold_clk) begin
    prior_hold <= prior_high;
  end

  always_comb begin
    payload = {PAYLOAD_BITS{1'b0}};
    header  = data_header;
    if (use_config) begin
      payload[31:0] = frame_modulation;
    end
    if (use_chan) begin
      payload[191:0] = chan_data[191:0];
    end
    if (use_chan_hold) begin
      payload[191:0] = chan_hold;
    end
    if (use_prior) begin
      payload = prior_low;
    end
    if (use_prior_hold) begin
      payload = prior_hold;
    end
    if (use_resid1) begin
      payload = resid1_payload;
    end
    if (use_resid2) begin
      payload = resid_data[WORD_BITS-1:HEADER_BITS];
      header  = {KIND_RESID2, resid_data[12:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= data_valid;
    end
  end

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_data <= {payload, header};
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait for a known reset level, because the registers start unknown
  // until the first reset has passed the synchronizer.

  // A returning RESID1 owns its ring slot, so nothing else may be sent there.
  a_one_word_per_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    resid_valid |-> use_resid2);

  a_resid2_returned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    use_resid2 |-> resid_valid && resid_data[15:13] == KIND_RESID1 && resid_data[12:4] == data_header[12:4]);

  a_chan_read_there: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    use_chan |-> $past(chan_read, 2) && $past(read_address, 2) == {data_header[12:8], data_header[6:4]});

  a_chan_hold_there: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    use_chan_hold |-> $past(use_chan) && $past(data_header[12:4]) == data_header[12:4]);

  a_prior_read_there: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    use_prior |-> $past(prior_read, 2) && $past(read_address, 2) == 8'(12 * data_header[12:8] + data_header[7:4]));

  a_sample_read_there: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    use_resid1 |-> $past(sample_read, 2) && $past(read_address, 2) == 8'(12 * data_header[12:8] + data_header[7:4]));

  a_one_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({chan_read, sample_read, prior_read}));

  a_read_has_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chan_read || sample_read || prior_read |-> word_valid);

endmodule

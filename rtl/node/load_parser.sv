// ============================================================================
// load_parser.sv  Load packet parser and frame configuration
// ============================================================================

module load_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_rst_n,
  input  logic         packet_rst_n,
  input  logic         test_enable,
  // Load FIFO
  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,
  output logic         fifo_read,
  // Frame
  output logic         frame_active,
  output logic         frame_start,
  output logic         frame_apply,
  output logic [4:0]   frame_blocks,
  output logic [3:0]   frame_iterations,
  output logic         frame_head,
  output logic [31:0]  frame_modulation,
  input  logic         frame_done,
  output logic [31:0]  block_ready,
  // Channel and sample writes
  input  logic         chan_read,
  output logic [2:0]   chan_write,
  output logic [7:0]   chan_write_address,
  output logic [127:0] chan_write_data,
  input  logic         sample_read,
  output logic [2:0]   sample_write,
  output logic [23:0]  sample_write_address,
  output logic [191:0] sample_write_data,
  output logic         load_error
);

  localparam logic [3:0] TYPE_CONFIG  = 4'd1;
  localparam logic [3:0] TYPE_CHANNEL = 4'd2;
  localparam logic [3:0] TYPE_SAMPLES = 4'd3;

  localparam int CHANNEL_BEATS = 24;
  localparam int SAMPLE_BEATS  = 18;
  localparam int SAMPLE_BLOCKS = 21;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    CHANNEL_DATA,
    SAMPLE_DATA,
    DISCARD
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  logic         beat_valid;
  logic         beat_present;
  logic         beat_clk;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         consume;

  logic [3:0]   next_type;
  logic [4:0]   next_block;
  logic [3:0]   next_iterations;
  logic [4:0]   packet_block;
  logic [7:0]   sample_base;
  logic         config_good;
  logic         channel_good;
  logic         samples_good;
  logic         header_bad;
  logic         next_modulation_good;

  logic [4:0]   remaining;
  logic [4:0]   block;
  logic [2:0]   lane;
  logic [7:0]   address;
  logic [7:0]   odd_address;
  logic         final_beat;
  logic         data_good;
  logic         channel_beat;
  logic         sample_beat;
  logic         write_made;
  logic         packet_bad;

  logic         config_clk;
  logic [SAMPLE_BLOCKS-1:0] channel_written;
  logic [SAMPLE_BLOCKS-1:0] sample_written;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  assign beat_present = beat_valid & packet_rst_n;
  assign fifo_read    = fifo_valid & packet_rst_n & (~beat_valid | consume);

  always_ff @(posedge clk) begin
    if (!packet_rst_n) begin
      beat_valid <= 1'b0;
    end else if (fifo_read) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  // --------------------------------------------------------------------------
  // Header checks
  // --------------------------------------------------------------------------
  // Every beat is checked as a header on its way into the beat register, so
  // the decision to apply a CONFIG starts from registers.
  assign next_type       = fifo_data[3:0];
  assign next_block      = fifo_data[8:4];
  assign next_iterations = fifo_data[12:9];

  // Code 3 names no modulation
  always_comb begin
    next_modulation_good = 1'b1;
    for (int user = 0; user < 16; user++) begin
      if (fifo_data[16 + 2 * user +: 2] == 2'd3) begin
        next_modulation_good = 1'b0;
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data    <= fifo_data[127:0];
    beat_last    <= fifo_data[128];
    config_good  <= next_type == TYPE_CONFIG
                    && next_block != 5'd0
                    && next_block <= 5'd21
                    && next_iterations != 4'd0
                    && next_modulation_good
                    && fifo_data[128];
    channel_good <= next_type == TYPE_CHANNEL && !fifo_data[128];
    samples_good <= next_type == TYPE_SAMPLES && next_block < 5'(SAMPLE_BLOCKS) && !fifo_data[128];
  end

  assign header_bad = !config_good && !channel_good && !samples_good;

  assign packet_block = beat_data[8:4];
  assign sample_base  = {packet_block, 3'd0} + {1'b0, packet_block, 2'd0};

  // --------------------------------------------------------------------------
  // Data beats
  // --------------------------------------------------------------------------
  // A data beat is good when load_tlast falls exactly on the packet's last
  // beat. Only good beats are written.
  assign final_beat   = remaining == 5'd1;
  assign data_good    = beat_last == final_beat;
  assign channel_beat = beat_present && state == CHANNEL_DATA && data_good;
  assign sample_beat  = beat_present && state == SAMPLE_DATA && data_good;
  assign write_made   = (channel_beat && !chan_read) || (sample_beat && !sample_read);

  always_comb begin
    consume    = 1'b0;
    state_next = state;
    case (state)
      EXPECT_HEADER: begin
        consume = !config_good || (!frame_active && frame_rst_n);
        if (channel_good) begin
          state_next = CHANNEL_DATA;
        end else if (samples_good) begin
          state_next = SAMPLE_DATA;
        end else if (header_bad && !beat_last) begin
          state_next = DISCARD;
        end
      end
      CHANNEL_DATA,
      SAMPLE_DATA: begin
        consume = !data_good || write_made;
        if (beat_last) begin
          state_next = EXPECT_HEADER;
        end else if (!data_good) begin
          state_next = DISCARD;
        end
      end
      default: begin
        consume = 1'b1;
        if (beat_last) begin
          state_next = EXPECT_HEADER;
        end
      end
    endcase
    consume = consume && beat_present;
  end

  // The error pulse comes once a packet, from the beat that shows the fault
  assign packet_bad = state == EXPECT_HEADER ? header_bad : state != DISCARD && !data_good;

  always_ff @(posedge clk) begin
    if (!packet_rst_n) begin
      state      <= EXPECT_HEADER;
      load_error <= 1'b0;
    end else begin
      if (consume) begin
        state <= state_next;
      end
      load_error <= consume && packet_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Write position
  // --------------------------------------------------------------------------
  // The lane is the channel column of a CHANNEL beat, or the phase of a
  // SAMPLES beat within its group of three beats (two REs).
  always_ff @(posedge clk) begin
    if (consume && state == EXPECT_HEADER) begin
      block       <= packet_block;
      lane        <= 3'b001;
      remaining   <= channel_good ? 5'(CHANNEL_BEATS) : 5'(SAMPLE_BEATS);
      address     <= channel_good ? {packet_block, 3'd0} : sample_base;
      odd_address <= sample_base + 8'd1;
    end else if (write_made) begin
      remaining <= remaining - 5'd1;
      lane      <= {lane[1:0], lane[2]};
      if (lane[2]) begin
        address     <= address + (state == CHANNEL_DATA ? 8'd1 : 8'd2);
        odd_address <= odd_address + 8'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory writes
  // --------------------------------------------------------------------------
  assign chan_write         = channel_beat ? lane : 3'b000;
  assign chan_write_address = address;
  assign chan_write_data    = beat_data;

  assign sample_write[0] = sample_beat && (lane[0] || lane[1]);
  assign sample_write[1] = sample_beat && (lane[0] || lane[2]);
  assign sample_write[2] = sample_beat && (lane[1] || lane[2]);

  assign sample_write_address[7:0]   = lane[0] ? address : odd_address;
  assign sample_write_address[15:8]  = lane[0] ? address : odd_address;
  assign sample_write_address[23:16] = lane[1] ? address : odd_address;

  assign sample_write_data[63:0]    = lane[0] ? beat_data[63:0] : beat_data[127:64];
  assign sample_write_data[127:64]  = lane[0] ? beat_data[127:64] : beat_data[63:0];
  assign sample_write_data[191:128] = lane[1] ? beat_data[63:0] : beat_data[127:64];

  // --------------------------------------------------------------------------
  // Frame configuration
  // --------------------------------------------------------------------------
  // An abort closes the frame and holds a waiting CONFIG until it has ended
  assign frame_apply = consume && state == EXPECT_HEADER && config_good;

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_rst_n) begin
      frame_active <= 1'b0;
      frame_start  <= 1'b0;
    end else begin
      frame_active <= frame_apply || (frame_active && !frame_done);
      frame_start  <= frame_apply;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_apply || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      frame_blocks     <= 5'd0;
      frame_iterations <= 4'd0;
      frame_head       <= 1'b0;
      frame_modulation <= 32'd0;
    end else begin
      frame_blocks     <= packet_block;
      frame_iterations <= beat_data[12:9];
      frame_head       <= beat_data[13];
      frame_modulation <= beat_data[47:16];
    end
  end

  // --------------------------------------------------------------------------
  // Written bits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || frame_apply) begin
      channel_written <= '0;
      sample_written  <= '0;
    end else begin
      for (int b = 0; b < SAMPLE_BLOCKS; b++) begin
        if (channel_beat && write_made && final_beat && block == 5'(b)) begin
          channel_written[b] <= 1'b1;
        end
        if (sample_beat && write_made && final_beat && block == 5'(b)) begin
          sample_written[b] <= 1'b1;
        end
      end
    end
  end

  assign block_ready = {{(32 - SAMPLE_BLOCKS){1'b0}}, channel_written & sample_written};

endmodule

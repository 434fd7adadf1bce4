// ============================================================================
// prior_writer.sv  Priors port, block counts and prior memory writes
// ============================================================================

module prior_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  // Priors port
  input  logic         prior_tvalid,
  output logic         prior_tready,
  input  logic [127:0] prior_tdata,
  input  logic         prior_tlast,
  // Frame
  input  logic         frame_apply,
  input  logic [4:0]   frame_blocks,
  input  logic [3:0]   frame_iterations,
  output logic [31:0]  prior_ready,
  input  logic         prior_release,
  input  logic [4:0]   prior_release_block,
  // Prior memory writes
  input  logic         prior_read,
  output logic [3:0]   prior_write,
  output logic [7:0]   prior_write_address,
  output logic [127:0] prior_write_data,
  output logic         prior_error
);

  localparam int BLOCKS = 21;

  logic              ready;
  logic              transfer;

  // Acceptance position
  logic              accept_open;
  logic [1:0]        accept_quarter;
  logic [3:0]        accept_re;
  logic [4:0]        accept_block;
  logic [3:0]        accept_iteration;
  logic [7:0]        accept_address;
  logic              block_end_beat;
  logic              frame_end_beat;

  // Per-block state
  logic [BLOCKS-1:0] held;
  logic [BLOCKS-1:0] written;
  logic [31:0]       held_any;
  logic              next_block_free;

  // Beat slots
  logic [1:0]        slot_valid;
  logic              fill_slot;
  logic              drain_slot;
  logic [119:0]      slot_data    [2];
  logic [7:0]        slot_address [2];
  logic [1:0]        slot_quarter [2];
  logic              slot_end     [2];
  logic [4:0]        slot_block   [2];
  logic              drain_present;
  logic              write_done;
  logic [1:0]        occupancy;
  logic [1:0]        occupancy_drained;
  logic [119:0]      drain_data;

  assign transfer = prior_tvalid & prior_tready;

  // --------------------------------------------------------------------------
  // Acceptance position
  // --------------------------------------------------------------------------
  // The address 12 b + n simply counts REs and wraps at the frame's N blocks
  assign block_end_beat = accept_quarter == 2'd3 && accept_re == 4'd11;
  assign frame_end_beat = block_end_beat
                          && accept_block == frame_blocks - 5'd1
                          && accept_iteration == frame_iterations - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_open      <= 1'b0;
      accept_quarter   <= 2'd0;
      accept_re        <= 4'd0;
      accept_block     <= 5'd0;
      accept_iteration <= 4'd0;
      accept_address   <= 8'd0;
    end else if (frame_apply) begin
      accept_open      <= 1'b1;
      accept_quarter   <= 2'd0;
      accept_re        <= 4'd0;
      accept_block     <= 5'd0;
      accept_iteration <= 4'd0;
      accept_address   <= 8'd0;
    end else if (transfer) begin
      accept_quarter <= accept_quarter + 2'd1;
      if (accept_quarter == 2'd3) begin
        accept_re      <= accept_re + 4'd1;
        accept_address <= accept_address + 8'd1;
      end
      if (block_end_beat) begin
        accept_re <= 4'd0;
        if (accept_block == frame_blocks - 5'd1) begin
          accept_block     <= 5'd0;
          accept_address   <= 8'd0;
          accept_iteration <= accept_iteration + 4'd1;
        end else begin
          accept_block <= accept_block + 5'd1;
        end
      end
      if (frame_end_beat) begin
        accept_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_error <= 1'b0;
    end else begin
      prior_error <= transfer && (prior_tlast != block_end_beat);
    end
  end

  // --------------------------------------------------------------------------
  // Per-block state
  // --------------------------------------------------------------------------
  // Held is set when the last beat of a block is accepted and keeps the port
  // closed for that block until its release. Written follows when the last
  // beat reaches the memory and forms prior_ready.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_apply) begin
      held    <= '0;
      written <= '0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (prior_release && prior_release_block == 5'(b)) begin
          held[b]    <= 1'b0;
          written[b] <= 1'b0;
        end else begin
          if (transfer && block_end_beat && accept_block == 5'(b)) begin
            held[b] <= 1'b1;
          end
          if (write_done && slot_end[drain_slot] && slot_block[drain_slot] == 5'(b)) begin
            written[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign prior_ready = {{(32 - BLOCKS){1'b0}}, written};

  // --------------------------------------------------------------------------
  // Beat slots
  // --------------------------------------------------------------------------
  // A new frame drops any beat of the previous one that is still waiting
  always_ff @(posedge clk) begin
    if (!rst_n || frame_apply) begin
      slot_valid <= 2'b00;
      fill_slot  <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      if (transfer) begin
        slot_valid[fill_slot] <= 1'b1;
        fill_slot             <= ~fill_slot;
      end
      if (write_done) begin
        slot_valid[drain_slot] <= 1'b0;
        drain_slot             <= ~drain_slot;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : slot
    logic         slot_clk;
    logic [119:0] data;
    logic [7:0]   address;
    logic [1:0]   quarter;
    logic         last;
    logic [4:0]   block;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (transfer && fill_slot == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    // Bits 31 and 30 of each user field are not stored
    always_ff @(posedge slot_clk) begin
      for (int user = 0; user < 4; user++) begin
        data[30*user +: 30] <= prior_tdata[32*user +: 30];
      end
      address <= accept_address;
      quarter <= accept_quarter;
      last    <= block_end_beat;
      block   <= accept_block;
    end

    assign slot_data[i]    = data;
    assign slot_address[i] = address;
    assign slot_quarter[i] = quarter;
    assign slot_end[i]     = last;
    assign slot_block[i]   = block;
  end

  // --------------------------------------------------------------------------
  // Memory write
  // --------------------------------------------------------------------------
  assign drain_present = slot_valid[drain_slot] & rst_n;
  assign write_done    = drain_present & ~prior_read;
  assign drain_data    = slot_data[drain_slot];

  always_comb begin
    prior_write = 4'b0000;
    if (drain_present) begin
      prior_write[slot_quarter[drain_slot]] = 1'b1;
    end
  end

  assign prior_write_address = slot_address[drain_slot];

  for (genvar user = 0; user < 4; user++) begin : field
    assign prior_write_data[32*user +: 32] = {2'b00, drain_data[30*user +: 30]};
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready drops in the cycle after a write waits for a read and rises again
  // once it is made. It also drops for one cycle after the last beat of a
  // block, so that the held bit of the next block comes from registers.
  assign occupancy         = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign occupancy_drained = occupancy - {1'b0, write_done};
  assign held_any          = {{(32 - BLOCKS){1'b0}}, held};
  assign next_block_free   = !held_any[accept_block]
                             || (prior_release && prior_release_block == accept_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (frame_apply) begin
      ready <= 1'b1;
    end else if (transfer) begin
      ready <= accept_open && next_block_free && !block_end_beat && occupancy_drained == 2'd0;
    end else begin
      ready <= accept_open && next_block_free && occupancy_drained == 2'd0;
    end
  end

  assign prior_tready = ready & rst_n;

endmodule

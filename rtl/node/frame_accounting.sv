// ============================================================================
// frame_accounting.sv  Blocks in flight between injector and chain output
// ============================================================================

module frame_accounting (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       block_start,
  input  logic [4:0] start_block,
  input  logic       start_last,
  input  logic       end_returned,
  input  logic       block_issued,
  input  logic       block_drained,

  output logic       slots_free,
  output logic       issue_pending,
  output logic [4:0] issue_block,
  output logic       frame_done
);

  // A block passes four points in order: start, END return, last chain word
  // issued, last chain word out of tile 15. The three-slot rule keeps at most
  // three blocks between start and drain, so four entries never wrap.
  logic [1:0] start_pointer;
  logic [1:0] return_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] drain_pointer;
  logic [1:0] in_flight;
  logic [4:0] entry_block [4];
  logic [3:0] entry_last;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer  <= 2'd0;
      return_pointer <= 2'd0;
      issue_pointer  <= 2'd0;
      drain_pointer  <= 2'd0;
    end else begin
      if (block_start) begin
        start_pointer <= start_pointer + 2'd1;
      end
      if (end_returned) begin
        return_pointer <= return_pointer + 2'd1;
      end
      if (block_issued) begin
        issue_pointer <= issue_pointer + 2'd1;
      end
      if (block_drained) begin
        drain_pointer <= drain_pointer + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= 4'd0;
    end else if (block_start) begin
      entry_last[start_pointer] <= start_last;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      entry_block[start_pointer] <= start_block;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign in_flight     = start_pointer - drain_pointer;
  assign slots_free    = in_flight != 2'd3;
  assign issue_pending = return_pointer != issue_pointer;
  assign issue_block   = entry_block[issue_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= block_drained & entry_last[drain_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait for a known reset level, because the registers start unknown
  // until the first reset has passed the synchronizer.

  a_start_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    block_start |-> slots_free);

  a_end_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    end_returned |-> return_pointer != start_pointer);

  a_issue_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    block_issued |-> issue_pending);

  a_drain_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    block_drained |-> drain_pointer != issue_pointer);

endmodule

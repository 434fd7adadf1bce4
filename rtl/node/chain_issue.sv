// ============================================================================
// chain_issue.sv  Chain issue register in front of tile 0
// ============================================================================

module chain_issue
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 head,

  input  logic                 issue_pending,
  input  logic [4:0]           issue_block,

  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  output logic                 word_take,

  output logic                 issue_valid,
  output logic [WORD_BITS-1:0] issue_data,
  input  logic                 issue_stop,

  output logic                 block_issued,
  output logic                 tag_error
);

  logic                 can_load;
  logic                 load;
  logic                 load_clk;
  logic [3:0]           user;
  logic [2:0]           segment;
  logic                 last_position;
  logic [11:0]          expected_tag;
  logic                 mismatch;
  logic [WORD_BITS-1:0] passed_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] next_word;

  // --------------------------------------------------------------------------
  // Position and tag
  // --------------------------------------------------------------------------
  assign expected_tag  = {issue_block, user, segment};
  assign last_position = (user == 4'd15) & (segment == 3'd4);
  assign mismatch      = word_data[11:0] != expected_tag;

  assign passed_word = {word_data[WORD_BITS-1:16], word_data[15] | mismatch, word_data[14:0]};
  assign head_word   = {{PAYLOAD_BITS{1'b0}}, 4'd0, expected_tag};
  assign next_word   = head ? head_word : passed_word;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  // A chain-head node makes its own words and drains the FIFO as words
  // arrive, so the upstream link keeps its credits.
  assign can_load  = ~issue_valid | ~issue_stop;
  assign load      = issue_pending & can_load & (head | word_valid);
  assign word_take = head ? word_valid : load;

  assign block_issued = load & last_position;
  assign tag_error    = load & ~head & mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      user        <= 4'd0;
      segment     <= 3'd0;
    end else begin
      if (load) begin
        issue_valid <= 1'b1;
      end else if (can_load) begin
        issue_valid <= 1'b0;
      end
      if (load) begin
        if (segment == 3'd4) begin
          segment <= 3'd0;
          user    <= user + 4'd1;
        end else begin
          segment <= segment + 3'd1;
        end
      end
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    issue_data <= next_word;
  end

endmodule

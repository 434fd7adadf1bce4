// ============================================================================
// chain_sender.sv  Chain output port with credits and skid
// ============================================================================

module chain_sender
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_rst_n,
  input  logic                 scan_en,
  input  logic                 sender_level,

  input  logic                 tile_valid,
  input  logic [WORD_BITS-1:0] tile_data,
  output logic                 tile_stop,

  output logic                 chain_out_valid,
  output logic [WORD_BITS-1:0] chain_out_data,
  input  logic                 chain_out_credit,
  output logic                 chain_out_sender_up,
  input  logic                 chain_out_receiver_up,
  output logic                 downstream_up,

  output logic                 block_drained,
  output logic                 credit_error
);

  localparam int CREDITS = 8;

  logic                 credit;
  logic                 credit_kept;
  logic                 receiver_up;
  logic [3:0]           credit_count;
  logic                 open_to_send;
  logic                 accept;
  logic                 send;
  logic                 send_clk;
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 skid_load;
  logic                 skid_clk;
  logic [WORD_BITS-1:0] send_word;
  logic [6:0]           position;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit              <= 1'b0;
      receiver_up         <= 1'b0;
      chain_out_sender_up <= 1'b0;
      chain_out_valid     <= 1'b0;
    end else begin
      credit              <= chain_out_credit;
      receiver_up         <= chain_out_receiver_up;
      chain_out_sender_up <= sender_level;
      chain_out_valid     <= send;
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    chain_out_data <= send_word;
  end

  assign downstream_up = receiver_up;

  // --------------------------------------------------------------------------
  // Transfer from tile 15
  // --------------------------------------------------------------------------
  // The stop to tile 15 is the skid's valid bit. A word that finds no credit
  // waits in the skid, and tile 15 holds the next one. Words stop one cycle
  // before the sender level falls, so no word goes out without it, and
  // tile 15 is drained into nothing during an abort. A credit is taken only
  // while the registered receiver level is high, because the count still
  // holds the old credits in the first cycle after that level falls.
  assign open_to_send = sender_level & frame_rst_n;
  assign tile_stop    = skid_valid;
  assign accept       = tile_valid & ~skid_valid & open_to_send;
  assign send         = (skid_valid | accept) & (credit_count != 4'd0) & receiver_up & open_to_send;
  assign send_word = skid_valid ? skid_data : tile_data;
  assign skid_load = accept & ~send;

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (send) begin
      skid_valid <= 1'b0;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= tile_data;
  end

  // --------------------------------------------------------------------------
  // Credit count
  // --------------------------------------------------------------------------
  assign credit_error = receiver_up & credit & (credit_count == 4'(CREDITS));

  // A ninth credit is dropped, and a word sent in the same cycle still
  // takes one.
  assign credit_kept = credit & (credit_count != 4'(CREDITS));

  // The count is cleared while either level of the link is low, and not by an
  // abort alone, because after a fall from downstream the receiver may grant
  // its credits before this node's abort has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd0;
    end else if (!receiver_up || !chain_out_sender_up) begin
      credit_count <= 4'd0;
    end else if (credit_kept & ~send) begin
      credit_count <= credit_count + 4'd1;
    end else if (~credit_kept & send) begin
      credit_count <= credit_count - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Drained blocks
  // --------------------------------------------------------------------------
  assign block_drained = accept & (position == 7'(CHAIN_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      position <= 7'd0;
    end else if (accept) begin
      if (position == 7'(CHAIN_WORDS - 1)) begin
        position <= 7'd0;
      end else begin
        position <= position + 7'd1;
      end
    end
  end

endmodule

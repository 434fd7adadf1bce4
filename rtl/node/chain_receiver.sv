// ============================================================================
// chain_receiver.sv  Chain input port, FIFO and credit return
// ============================================================================

module chain_receiver
  import stilbite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_rst_n,
  input  logic                 scan_en,
  input  logic                 receiver_level,

  input  logic                 chain_in_valid,
  input  logic [WORD_BITS-1:0] chain_in_data,
  output logic                 chain_in_credit,
  input  logic                 chain_in_sender_up,
  output logic                 chain_in_receiver_up,
  output logic                 upstream_up,

  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data,
  input  logic                 word_take,

  output logic                 overflow_error
);

  localparam int DEPTH = 8;

  logic                 port_valid;
  logic [WORD_BITS-1:0] port_data;
  logic                 port_clk;
  logic                 sender_up;

  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     entry_write;
  logic [DEPTH-1:0]     entry_clk;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  logic [3:0]           count_next;
  logic                 empty;
  logic                 full;
  logic                 arriving;
  logic                 bypass;
  logic                 push;
  logic                 pop_entry;

  logic                 link_up;
  logic                 link_was_up;
  logic [3:0]           pending;
  logic                 credit_send;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid           <= 1'b0;
      sender_up            <= 1'b0;
      chain_in_receiver_up <= 1'b0;
      chain_in_credit      <= 1'b0;
    end else begin
      port_valid           <= chain_in_valid;
      sender_up            <= chain_in_sender_up;
      chain_in_receiver_up <= receiver_level;
      chain_in_credit      <= credit_send;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (chain_in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= chain_in_data;
  end

  assign upstream_up = sender_up;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  // An empty FIFO passes the port register straight to the issue stage, so
  // an unstalled word costs no cycle here. A word that arrives while the
  // link is down was sent before the fall reached its sender, and is dropped
  // without an error.
  assign empty     = count == 4'd0;
  assign full      = count == 4'(DEPTH);
  assign arriving  = port_valid & link_up;
  assign bypass    = empty & arriving & word_take;
  assign push      = arriving & ~bypass & ~full;
  assign pop_entry = word_take & ~empty;

  assign word_valid = ~empty | arriving;
  assign word_data  = empty ? port_data : entry[read_pointer];

  assign overflow_error = arriving & full;

  assign count_next = count + {3'd0, push} - {3'd0, pop_entry};

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WORD_BITS-1:0] held;

    assign entry_write[e] = push & (write_pointer == 3'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      held <= port_data;
    end

    assign entry[e] = held;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // At each link restart the pending count is loaded with the free entries.
  // Words that leave while the link is down are counted by that load. The
  // link stays down until an abort has emptied the FIFO. A credit waits while
  // the receiver level is low, because the port level falls one cycle later
  // and no credit may leave while it is low.
  assign link_up     = sender_up & chain_in_receiver_up & frame_rst_n;
  assign credit_send = link_up & link_was_up & receiver_level & (pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      link_was_up <= 1'b0;
      pending     <= 4'd0;
    end else begin
      link_was_up <= link_up;
      if (!link_up) begin
        pending <= 4'd0;
      end else if (!link_was_up) begin
        pending <= 4'(DEPTH) - count_next;
      end else begin
        pending <= pending + {3'd0, word_take} - {3'd0, credit_send};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait for a known reset level, because the registers start unknown
  // until the first reset has passed the synchronizer.

  a_take_valid: assert property (@(posedge clk) disable iff (frame_rst_n !== 1'b1)
    word_take |-> word_valid);

  a_credit_bound: assert property (@(posedge clk) disable iff (frame_rst_n !== 1'b1)
    link_up && link_was_up |-> 5'(pending) + 5'(count) <= 5'(DEPTH));

endmodule

// ============================================================================
// load_port.sv  Load port handshake and packet-open tracking
// ============================================================================

module load_port (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic load_tvalid,
  output logic load_tready,
  input  logic load_tlast,
  input  logic fifo_room,
  output logic fifo_write
);

  logic ready;
  logic transfer;
  logic packet_open;
  logic discard;

  assign transfer   = load_tvalid & load_tready;
  assign fifo_write = transfer & ~discard;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------
  // Only a fabric reset or a last beat closes a packet. A core reset during
  // an open packet turns the rest of that packet into discarded beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      discard     <= 1'b0;
    end else begin
      if (transfer) begin
        packet_open <= ~load_tlast;
      end

      if (!core_rst_n) begin
        discard <= discard | packet_open;
      end else if (transfer && load_tlast) begin
        discard <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= fifo_room;
    end
  end

  // The reset terms drop ready in the first cycle of either reset
  assign load_tready = ready & rst_n & core_rst_n;

endmodule

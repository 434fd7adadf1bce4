// ============================================================================
// load_cdc_fifo.sv  Eight-entry load FIFO from fabric to core clock
// ============================================================================

module load_cdc_fifo (
  // Write side (fabric_clk)
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_test_enable,
  input  logic         write,
  input  logic [128:0] write_data,
  output logic         write_room,
  // Read side (core_clk)
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read,
  output logic         read_valid,
  output logic [128:0] read_data
);

  logic [128:0] entry [8];

  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_seen;
  logic [3:0]   read_pointer_seen;
  logic [3:0]   used_next;

  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign write_pointer_next = write_pointer + {3'd0, write};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Entries are written straight from the load port
  for (genvar i = 0; i < 8; i++) begin : storage
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write && write_pointer[2:0] == i),
      .test_enable (write_test_enable),
      .gated_clk   (entry_clk)
    );

    logic [128:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  for (genvar i = 0; i < 4; i++) begin : read_gray_sync
    sync_bit u_sync (
      .clk      (write_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  // Room counts the write of this cycle against the stale read pointer, so
  // it never overstates the free entries.
  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  assign used_next  = write_pointer_next - read_pointer_seen;
  assign write_room = used_next != 4'd8;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : write_gray_sync
    sync_bit u_sync (
      .clk      (read_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  assign read_valid        = read_gray != write_gray_seen;
  assign read_pointer_next = read_pointer + {3'd0, read};

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // An entry is stable for two read clocks before its pointer is seen
  assign read_data = entry[read_pointer[2:0]];

endmodule

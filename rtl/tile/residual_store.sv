// ============================================================================
// residual_store.sv  Final residuals held for the matched filter
// ============================================================================

module residual_store
  import stilbite_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // RESID2 word in the ring entry register
  input  logic                           residual_valid,
  input  logic [3:0]                     residual_re,
  input  logic [239:0]                   residual_payload,

  // Filter job of an RE issued its last step
  input  logic                           residual_done,
  input  logic                           residual_done_index,

  output logic [1:0]                     residual_full,
  output logic [1:0][ANTENNAS-1:0][29:0] residual_data
);

  logic entry_index;

  assign entry_index = residual_re[0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = residual_valid && entry_index == 1'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [239:0] entry_data;

    always_ff @(posedge entry_clock) begin
      entry_data <= residual_payload;
    end

    assign residual_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_full <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (residual_valid && entry_index == 1'(entry)) begin
          residual_full[entry] <= 1'b1;
        end else if (residual_done && residual_done_index == 1'(entry)) begin
          residual_full[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(residual_valid && residual_full[entry_index]
                && !(residual_done && residual_done_index == entry_index)))
        else $error("residual_store: RESID2 of RE %0d arrived before the filter job of RE %0d issued",
                    residual_re, residual_re - 4'd2);
    end
  end

endmodule

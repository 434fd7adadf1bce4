// ============================================================================
// filter_sum_hold.sv  Filter sum outputs change only with a new result
// ============================================================================

module filter_sum_hold;

  localparam int UNITS = stilbite_units_pkg::MAC_UNITS;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  (* anyseq *) reg                rst_n_next;
  (* anyseq *) reg                last_valid_next;
  (* anyseq *) reg [3:0]          last_re_next;
  (* anyseq *) reg                last_parity_next;
  (* anyseq *) reg [62*UNITS-1:0] partial_next;

  reg                rst_n = 1'b0;
  reg                last_valid;
  reg [3:0]          last_re;
  reg                last_parity;
  reg [62*UNITS-1:0] partial;

  always @(posedge clk) begin
    rst_n       <= rst_n_next;
    last_valid  <= last_valid_next;
    last_re     <= last_re_next;
    last_parity <= last_parity_next;
    partial     <= partial_next;
  end

  // --------------------------------------------------------------------------
  // Filter sum
  // --------------------------------------------------------------------------
  wire        filter_valid;
  wire [3:0]  filter_re;
  wire        filter_parity;
  wire [39:0] filter_value;

  filter_sum u_filter_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .last_valid    (last_valid),
    .last_re       (last_re),
    .last_parity   (last_parity),
    .partial       (partial),
    .filter_valid  (filter_valid),
    .filter_re     (filter_re),
    .filter_parity (filter_parity),
    .filter_value  (filter_value)
  );

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------
  reg        started = 1'b0;
  reg        rst_n_last;
  reg [3:0]  re_last;
  reg        parity_last;
  reg [39:0] value_last;

  always @(posedge clk) begin
    started     <= 1'b1;
    rst_n_last  <= rst_n;
    re_last     <= filter_re;
    parity_last <= filter_parity;
    value_last  <= filter_value;
  end

  always @(*) begin
    if (started && rst_n_last && !filter_valid) begin
      assert (filter_re == re_last);
      assert (filter_parity == parity_last);
      assert (filter_value == value_last);
    end
  end

  always @(*) begin
    cover (started && filter_valid && filter_value != value_last);
  end

endmodule

// ============================================================================
// complex_mac.sv  Four-stage complex multiply-accumulate unit
// ============================================================================

module complex_mac
  import stilbite_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Issue
  input  logic        issue_valid,
  input  logic [3:0]  issue_job,
  input  logic [2:0]  issue_step,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [3:0]  issue_item,
  input  logic        issue_parity,
  input  logic        issue_conj,
  input  logic [23:0] issue_a,
  input  logic [39:0] issue_b,

  // Stage 4 results
  output logic        result_valid,
  output logic [3:0]  result_job,
  output logic [2:0]  result_step,
  output logic        result_last,
  output logic [3:0]  result_item,
  output logic        result_parity,
  output logic [29:0] share_value,
  output logic [39:0] weight_value,
  output logic [61:0] filter_partial
);

  // Job one-hot positions
  localparam int JOB_GRAM   = 0;
  localparam int JOB_SHARE  = 1;
  localparam int JOB_WEIGHT = 2;
  localparam int JOB_FILTER = 3;

  localparam int ACC_BITS = 31;
  localparam int PRODUCT_BITS = 33;
  localparam int PARTIAL_BITS = 27;
  // One accumulator for each user of the unit, k = UNIT + M i
  localparam int ENTRIES = (USERS - UNIT + MAC_UNITS - 1) / MAC_UNITS;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // The Gram and weighting jobs visit the users of the unit in order, and
  // the head pointer steps by one entry for each of their operations, so
  // the entry at the head is always the one in use. A Gram accumulation
  // steps in stage 4, a weighting read at issue. After a full row or the
  // whole weighting job the head is back in place, and the filter job uses
  // the head entry without a step. Only the entry written is clocked.
  localparam int HEAD_BITS = $clog2(ENTRIES);

  logic signed [ACC_BITS-1:0] acc_real [ENTRIES];
  logic signed [ACC_BITS-1:0] acc_imag [ENTRIES];
  logic        [HEAD_BITS-1:0] head;
  logic signed [ACC_BITS-1:0] head_real;
  logic signed [ACC_BITS-1:0] head_imag;

  // The head is read through an AND-OR select over the entries that exist.
  // An indexed read of an array of five or six entries with a 3-bit head
  // left the equivalence check of the three-unit tile without a verdict
  // after 20 minutes, and this form is proved in half a minute.
  always_comb begin
    head_real = '0;
    head_imag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_real = head_real | (acc_real[entry] & {ACC_BITS{head == HEAD_BITS'(entry)}});
      head_imag = head_imag | (acc_imag[entry] & {ACC_BITS{head == HEAD_BITS'(entry)}});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: operand registers
  // --------------------------------------------------------------------------
  logic        op_valid;
  logic [3:0]  op_job;
  logic [2:0]  op_step;
  logic        op_first;
  logic        op_last;
  logic [3:0]  op_item;
  logic        op_parity;
  logic        op_conj;
  logic [23:0] op_a;
  logic [39:0] op_b;
  logic [1:0]  op_borrow;
  logic [39:0] operand_b;
  logic        op_clock;

  // The weighting job multiplies the unit's own rounded Gram value
  logic signed [ACC_BITS-1:0] weight_real;
  logic signed [ACC_BITS-1:0] weight_imag;
  logic        [19:0]         gram_real;
  logic        [19:0]         gram_imag;
  logic                       borrow_real;
  logic                       borrow_imag;

  assign weight_real = head_real;
  assign weight_imag = head_imag;

  gram_round u_gram_round_real (
    .value    (weight_real),
    .quotient (gram_real),
    .borrow   (borrow_real)
  );

  gram_round u_gram_round_imag (
    .value    (weight_imag),
    .quotient (gram_imag),
    .borrow   (borrow_imag)
  );

  assign operand_b = issue_job[JOB_WEIGHT] ? {gram_imag, gram_real} : issue_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_job <= issue_job;
    op_step <= issue_step;
    op_first <= issue_first;
    op_last <= issue_last;
    op_item <= issue_item;
    op_parity <= issue_parity;
    op_conj <= issue_conj;
    op_a <= issue_a;
    op_b <= operand_b;
    op_borrow <= issue_job[JOB_WEIGHT] ? {borrow_imag, borrow_real} : 2'b00;
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products
  // --------------------------------------------------------------------------
  // Each real product is split at bit 6 of the 12-bit operand, so that one
  // cycle holds a 7 x 20 and a 6 x 20 multiply and the sum waits for stage 3.
  logic signed [19:0] b_real;
  logic signed [19:0] b_imag;
  logic signed [6:0]  a_real_low;
  logic signed [6:0]  a_imag_low;
  logic signed [5:0]  a_real_high;
  logic signed [5:0]  a_imag_high;

  assign b_real = op_b[19:0];
  assign b_imag = op_b[39:20];
  assign a_real_low = {1'b0, op_a[5:0]};
  assign a_imag_low = {1'b0, op_a[17:12]};
  assign a_real_high = op_a[11:6];
  assign a_imag_high = op_a[23:18];

  logic                           partial_valid;
  logic [3:0]                     partial_job;
  logic [2:0]                     partial_step;
  logic                           partial_first;
  logic                           partial_last;
  logic [3:0]                     partial_item;
  logic                           partial_parity;
  logic                           partial_conj;
  logic signed [12:0]             correction_real;
  logic signed [12:0]             correction_imag;
  logic signed [PARTIAL_BITS-1:0] rr_low;
  logic signed [PARTIAL_BITS-1:0] rr_high;
  logic signed [PARTIAL_BITS-1:0] ii_low;
  logic signed [PARTIAL_BITS-1:0] ii_high;
  logic signed [PARTIAL_BITS-1:0] ri_low;
  logic signed [PARTIAL_BITS-1:0] ri_high;
  logic signed [PARTIAL_BITS-1:0] ir_low;
  logic signed [PARTIAL_BITS-1:0] ir_high;
  logic                           partial_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= op_valid;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_job <= op_job;
    partial_step <= op_step;
    partial_first <= op_first;
    partial_last <= op_last;
    partial_item <= op_item;
    partial_parity <= op_parity;
    partial_conj <= op_conj;
    correction_real <= (op_conj ? 13'sd0 : 13'sd65) - (op_borrow[0] ? signed'({2'b00, op_a[10:0]}) : 13'sd0);
    correction_imag <= (op_conj ? 13'sd65 : 13'sd0) - (op_borrow[1] ? signed'({2'b00, op_a[10:0]}) : 13'sd0);
    rr_low <= a_real_low * b_real;
    rr_high <= a_real_high * b_real;
    ii_low <= a_imag_low * b_imag;
    ii_high <= a_imag_high * b_imag;
    ri_low <= a_real_low * b_imag;
    ri_high <= a_real_high * b_imag;
    ir_low <= a_imag_low * b_real;
    ir_high <= a_imag_high * b_real;
  end

  // --------------------------------------------------------------------------
  // Stage 3: complex product
  // --------------------------------------------------------------------------
  // A negated term is added as its complement, with 64 + 1 for the two
  // carries, so that the sign choice stays in one adder tree. The weighting
  // job also takes borrow * vbar off here. Both sit in the correction term,
  // which stage 2 forms beside the multiplies.
  logic                           negate_ii;
  logic                           negate_ir;
  logic [PRODUCT_BITS-1:0]        ii_mask;
  logic [PRODUCT_BITS-1:0]        ir_mask;
  logic signed [PRODUCT_BITS-1:0] product_real_next;
  logic signed [PRODUCT_BITS-1:0] product_imag_next;

  assign negate_ii = !partial_conj;
  assign negate_ir = partial_conj;
  assign ii_mask = {PRODUCT_BITS{negate_ii}};
  assign ir_mask = {PRODUCT_BITS{negate_ir}};

  assign product_real_next = (PRODUCT_BITS'(rr_high) <<< 6)
                           + PRODUCT_BITS'(rr_low)
                           + ((PRODUCT_BITS'(ii_high) ^ ii_mask) <<< 6)
                           + (PRODUCT_BITS'(ii_low) ^ ii_mask)
                           + PRODUCT_BITS'(correction_real);

  assign product_imag_next = (PRODUCT_BITS'(ri_high) <<< 6)
                           + PRODUCT_BITS'(ri_low)
                           + ((PRODUCT_BITS'(ir_high) ^ ir_mask) <<< 6)
                           + (PRODUCT_BITS'(ir_low) ^ ir_mask)
                           + PRODUCT_BITS'(correction_imag);

  logic                           product_valid;
  logic [3:0]                     product_job;
  logic [2:0]                     product_step;
  logic                           product_first;
  logic                           product_last;
  logic [3:0]                     product_item;
  logic                           product_parity;
  logic signed [PRODUCT_BITS-1:0] product_real;
  logic signed [PRODUCT_BITS-1:0] product_imag;
  logic                           product_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_job <= partial_job;
    product_step <= partial_step;
    product_first <= partial_first;
    product_last <= partial_last;
    product_item <= partial_item;
    product_parity <= partial_parity;
    product_real <= product_real_next;
    product_imag <= product_imag_next;
  end

  // --------------------------------------------------------------------------
  // Stage 4: accumulate or round
  // --------------------------------------------------------------------------
  logic                           accumulate;
  logic signed [PRODUCT_BITS-1:0] addend_real;
  logic signed [PRODUCT_BITS-1:0] addend_imag;
  logic signed [PRODUCT_BITS-1:0] sum_real;
  logic signed [PRODUCT_BITS-1:0] sum_imag;
  logic signed [PRODUCT_BITS-1:0] shifted_real;
  logic signed [PRODUCT_BITS-1:0] shifted_imag;

  assign accumulate = product_job[JOB_GRAM] || product_job[JOB_FILTER];

  // Gram sums start at 128, the rounding half of G20. Rounding of a share
  // or weight is floor((x + 2^(s-1) - sign) / 2^s).
  always_comb begin
    if (accumulate && product_first) begin
      addend_real = product_job[JOB_GRAM] ? PRODUCT_BITS'(128) : '0;
      addend_imag = product_job[JOB_GRAM] ? PRODUCT_BITS'(128) : '0;
    end else if (accumulate) begin
      addend_real = PRODUCT_BITS'(head_real);
      addend_imag = PRODUCT_BITS'(head_imag);
    end else if (product_job[JOB_SHARE]) begin
      addend_real = PRODUCT_BITS'(512) - PRODUCT_BITS'(product_real[PRODUCT_BITS-1]);
      addend_imag = PRODUCT_BITS'(512) - PRODUCT_BITS'(product_imag[PRODUCT_BITS-1]);
    end else begin
      addend_real = PRODUCT_BITS'(1024) - PRODUCT_BITS'(product_real[PRODUCT_BITS-1]);
      addend_imag = PRODUCT_BITS'(1024) - PRODUCT_BITS'(product_imag[PRODUCT_BITS-1]);
    end
  end

  assign sum_real = addend_real + product_real;
  assign sum_imag = addend_imag + product_imag;

  always_comb begin
    if (product_job[JOB_SHARE]) begin
      shifted_real = sum_real >>> 10;
      shifted_imag = sum_imag >>> 10;
    end else begin
      shifted_real = sum_real >>> 11;
      shifted_imag = sum_imag >>> 11;
    end
  end

  // Neither rounded value can reach its saturation bound, so none is built.
  // |xs| <= 1099 gives |s| < 2^13 against 15 bits, and |G20| <= 2^18 with
  // vbar <= 2047 gives |W| < 2^18 against 20 bits.
  assign share_value = {shifted_imag[14:0], shifted_real[14:0]};
  assign weight_value = {shifted_imag[19:0], shifted_real[19:0]};

  assign result_valid = product_valid;
  assign result_job = product_job;
  assign result_step = product_step;
  assign result_last = product_last;
  assign result_item = product_item;
  assign result_parity = product_parity;

  // --------------------------------------------------------------------------
  // Accumulator write
  // --------------------------------------------------------------------------
  logic gram_step;
  logic weight_step;
  logic filter_write;
  logic head_write;

  assign gram_step = product_valid && product_job[JOB_GRAM];
  assign weight_step = issue_valid && issue_job[JOB_WEIGHT];
  assign filter_write = product_valid && product_job[JOB_FILTER];
  assign head_write = gram_step || filter_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (gram_step || weight_step) begin
      head <= head >= HEAD_BITS'(ENTRIES - 1) ? '0 : head + 1'b1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                       entry_clock;
    logic signed [ACC_BITS-1:0] entry_real;
    logic signed [ACC_BITS-1:0] entry_imag;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (head_write && head == HEAD_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_real <= sum_real[ACC_BITS-1:0];
      entry_imag <= sum_imag[ACC_BITS-1:0];
    end

    assign acc_real[entry] = entry_real;
    assign acc_imag[entry] = entry_imag;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(weight_step && (product_valid && (product_job[JOB_GRAM] || product_job[JOB_FILTER]))))
        else $error("complex_mac: weighting read while an accumulation is in stage 4");
    end
  end

  assign filter_partial = {head_imag, head_real};

endmodule

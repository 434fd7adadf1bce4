// ============================================================================
// block_start_tb.sv  Start of block b + 3 against the chain
// ============================================================================

`timescale 1ns/1ps

module block_start_tb;

  import stilbite_pkg::*;

  // ==========================================================================
  // Figures
  // ==========================================================================
  // Every cycle counts from the CONFIG word of block 0 on the ring of the node
  // under test. The figures are those of the specification for the unit
  // count of the package.
  localparam int BLOCKS       = 4;
  localparam int CHAIN_CYCLES = 35;
  localparam int RUN_LIMIT    = 3000;

  int period;
  int issue_last;
  int tile_exit;
  int slot_free;
  int bound;
  int margin;
  int missed_delay;
  int downstream_margin;
  int exit_after_take;
  int downstream_example;
  int downstream_example_delay;

  function automatic bit set_figures(int units);
    case (units)
      2: begin
        period                   = 184;
        issue_last               = 291;
        tile_exit                = 323;
        slot_free                = 324;
        bound                    = 512;
        margin                   = 223;
        missed_delay             = 1;
        downstream_margin        = 260;
        exit_after_take          = 75;
        downstream_example       = -1;
        downstream_example_delay = 0;
      end
      3: begin
        period                   = 128;
        issue_last               = 249;
        tile_exit                = 281;
        slot_free                = 282;
        bound                    = 344;
        margin                   = 97;
        missed_delay             = 7;
        downstream_margin        = 134;
        exit_after_take          = 75;
        downstream_example       = 150;
        downstream_example_delay = 16;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   core_clk     = 1'b0;
  logic   fabric_clk   = 1'b0;
  logic   core_rst_n   = 1'b0;
  logic   fabric_rst_n = 1'b0;
  longint cycle        = 0;

  always #0.5 core_clk = ~core_clk;

  // The fabric edges fall between the core edges
  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Node under test and the node downstream of it
  // ==========================================================================
  logic         chain_in_valid = 1'b0;
  logic [255:0] chain_in_data  = '0;
  wire          chain_in_credit;
  wire          chain_in_receiver_up;

  wire          link_valid;
  wire  [255:0] link_data;
  wire          link_credit;
  wire          link_sender_up;
  wire          link_receiver_up;

  wire          chain_out_valid;
  wire  [255:0] chain_out_data;
  logic         chain_out_credit = 1'b0;
  wire          chain_out_sender_up;

  wire          load_tvalid  [2];
  wire          load_tready  [2];
  wire  [127:0] load_tdata   [2];
  wire          load_tlast   [2];
  wire          prior_tvalid [2];
  wire          prior_tready [2];
  wire  [127:0] prior_tdata  [2];
  wire          prior_tlast  [2];
  wire          status_error [2];
  wire  [15:0]  scan_out     [2];
  logic         hold_prior   = 1'b0;

  stilbite_node dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (16'h0000),
    .scan_out              (scan_out[0]),
    .chain_in_valid        (chain_in_valid),
    .chain_in_data         (chain_in_data),
    .chain_in_credit       (chain_in_credit),
    .chain_in_sender_up    (1'b1),
    .chain_in_receiver_up  (chain_in_receiver_up),
    .load_tvalid           (load_tvalid[0]),
    .load_tready           (load_tready[0]),
    .load_tdata            (load_tdata[0]),
    .load_tlast            (load_tlast[0]),
    .prior_tvalid          (prior_tvalid[0]),
    .prior_tready          (prior_tready[0]),
    .prior_tdata           (prior_tdata[0]),
    .prior_tlast           (prior_tlast[0]),
    .chain_out_valid       (link_valid),
    .chain_out_data        (link_data),
    .chain_out_credit      (link_credit),
    .chain_out_sender_up   (link_sender_up),
    .chain_out_receiver_up (link_receiver_up),
    .status_error          (status_error[0])
  );

  stilbite_node downstream (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (16'h0000),
    .scan_out              (scan_out[1]),
    .chain_in_valid        (link_valid),
    .chain_in_data         (link_data),
    .chain_in_credit       (link_credit),
    .chain_in_sender_up    (link_sender_up),
    .chain_in_receiver_up  (link_receiver_up),
    .load_tvalid           (load_tvalid[1]),
    .load_tready           (load_tready[1]),
    .load_tdata            (load_tdata[1]),
    .load_tlast            (load_tlast[1]),
    .prior_tvalid          (prior_tvalid[1]),
    .prior_tready          (prior_tready[1]),
    .prior_tdata           (prior_tdata[1]),
    .prior_tlast           (prior_tlast[1]),
    .chain_out_valid       (chain_out_valid),
    .chain_out_data        (chain_out_data),
    .chain_out_credit      (chain_out_credit),
    .chain_out_sender_up   (chain_out_sender_up),
    .chain_out_receiver_up (1'b1),
    .status_error          (status_error[1])
  );

  for (genvar n = 0; n < 2; n++) begin : g_source
    block_start_source #(.BLOCKS(BLOCKS)) u_source (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .fabric_clk      (fabric_clk),
      .fabric_rst_n    (fabric_rst_n),
      .hold_last_prior (n == 1 && hold_prior),
      .load_tvalid     (load_tvalid[n]),
      .load_tready     (load_tready[n]),
      .load_tdata      (load_tdata[n]),
      .load_tlast      (load_tlast[n]),
      .prior_tvalid    (prior_tvalid[n]),
      .prior_tready    (prior_tready[n]),
      .prior_tdata     (prior_tdata[n]),
      .prior_tlast     (prior_tlast[n])
    );
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  // last_word is the cycle of the last chain word of block 0 on chain_in, or
  // -1 for as early as the credits allow. release_cycle is the cycle from
  // which the downstream node may take its last prior beat of block 0, or -1.
  bit     running        = 1'b0;
  int     last_word      = -1;
  int     release_cycle  = -1;
  longint origin         = -1;
  longint start          [BLOCKS];
  longint downstream_start;
  longint issued;
  longint drained;
  longint freed;
  longint word_in;
  longint word_out;
  longint first_take;
  bit     error_seen;

  function automatic longint since_origin(longint at);
    return at < 0 || origin < 0 ? -1 : at - origin;
  endfunction

  // ==========================================================================
  // Upstream sender and downstream receiver (core_clk)
  // ==========================================================================
  // Credits are used with the node's own sender timing: a credit on the link
  // in cycle c can carry a word on the link in cycle c + 3.
  int   credits;
  int   next_word;
  logic credit_late [2] = '{1'b0, 1'b0};
  int   sink_pending;
  bit   sink_was_up;

  function automatic logic [255:0] chain_word(int position);
    return {240'd0, 4'd0, 5'd0, 4'(position / 5), 3'(position % 5)};
  endfunction

  always @(posedge core_clk) begin
    bit send;
    bit credit;

    // Upstream sender
    if (chain_in_receiver_up !== 1'b1) begin
      credits = 0;
    end else begin
      credits += credit_late[1];
    end
    credit_late[1] = credit_late[0];
    credit_late[0] = chain_in_credit === 1'b1;

    send = running && credits > 0 && next_word < 80
           && (next_word < 79 || last_word < 0 || (origin >= 0 && cycle + 1 - origin >= last_word));
    chain_in_valid <= send;
    chain_in_data  <= chain_word(send ? next_word : 0);
    if (send) begin
      next_word++;
      credits--;
    end

    // Downstream receiver, which takes every word at once
    credit = 1'b0;
    if (chain_out_sender_up !== 1'b1) begin
      sink_pending = 0;
      sink_was_up  = 1'b0;
    end else if (!sink_was_up) begin
      sink_pending = 8;
      sink_was_up  = 1'b1;
    end else begin
      if (chain_out_valid === 1'b1) sink_pending++;
      if (sink_pending > 0) begin
        credit = 1'b1;
        sink_pending--;
      end
    end
    chain_out_credit <= credit;

    hold_prior <= release_cycle >= 0 && !(origin >= 0 && cycle + 1 - origin >= release_cycle);
  end

  // ==========================================================================
  // Monitors (core_clk)
  // ==========================================================================
  always @(posedge core_clk) begin
    int block;
    if (running) begin
      if (dut.u_injector.ring_valid === 1'b1 && dut.u_injector.ring_data[15:13] == KIND_CONFIG) begin
        block = dut.u_injector.ring_data[12:8];
        if (block == 0 && origin < 0) origin = cycle;
        if (block < BLOCKS && start[block] < 0) start[block] = cycle;
      end
      if (downstream.u_injector.ring_valid === 1'b1 && downstream.u_injector.ring_data[15:13] == KIND_CONFIG
          && downstream.u_injector.ring_data[12:8] == 5'd0 && downstream_start < 0) begin
        downstream_start = cycle;
      end

      // The last word enters the issue register one cycle after its take
      if (dut.u_issue.block_issued === 1'b1 && issued < 0) issued = cycle + 1;
      if (dut.u_sender.block_drained === 1'b1 && drained < 0) drained = cycle;
      if (dut.u_accounting.drain_pointer !== 2'd0 && freed < 0) freed = cycle;

      if (chain_in_valid && chain_in_data[6:0] == {4'd15, 3'd4}) word_in = cycle;
      if (link_valid === 1'b1 && link_data[6:0] == {4'd15, 3'd4} && word_out < 0) word_out = cycle;
      if (downstream.u_issue.word_take === 1'b1 && first_take < 0) first_take = cycle;

      if (status_error[0] === 1'b1 || status_error[1] === 1'b1) error_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run(int last, int release_at);
    @(negedge core_clk);
    running      = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);

    last_word        = last;
    release_cycle    = release_at;
    origin           = -1;
    downstream_start = -1;
    issued           = -1;
    drained          = -1;
    freed            = -1;
    word_in          = -1;
    word_out         = -1;
    first_take       = -1;
    error_seen       = 1'b0;
    next_word        = 0;
    for (int b = 0; b < BLOCKS; b++) start[b] = -1;

    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    running      = 1'b1;
    $asserton;

    fork
      begin : limit
        repeat (RUN_LIMIT) @(negedge core_clk);
      end
      wait (start[BLOCKS - 1] >= 0);
    join_any
    disable fork;
    repeat (4) @(negedge core_clk);
    running = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void verdict(string name, bit good, string fault, string figures);
    if (good && fault == "") begin
      passed++;
      $display("PASS  %s  %s", name, figures);
    end else begin
      failed++;
      $display("FAIL  %s  %s%s", name, fault == "" ? "" : {fault, ", "}, figures);
    end
  endfunction

  // Blocks 1 and 2 must keep the period, or block 3 shows nothing
  function automatic string run_fault();
    if (start[BLOCKS - 1] < 0) return "block 3 never started";
    if (error_seen) return "status_error set";
    if (since_origin(start[1]) != period || since_origin(start[2]) != 2 * period)
      return $sformatf("blocks 1 and 2 in cycles %0d and %0d, not %0d and %0d",
                       since_origin(start[1]), since_origin(start[2]), period, 2 * period);
    return "";
  endfunction

  function automatic int expected_start(int lateness);
    if (lateness <= 0) return 3 * period;
    return 3 * period + (lateness > missed_delay ? lateness : missed_delay);
  endfunction

  task automatic case_early();
    int measured_margin;
    run(-1, -1);
    measured_margin = bound - int'(since_origin(issued) - 2);
    verdict("early",
            since_origin(issued) == issue_last && since_origin(drained) == tile_exit
            && since_origin(freed) == slot_free && since_origin(start[3]) == 3 * period
            && measured_margin == margin,
            run_fault(),
            $sformatf("last word in issue register %0d (%0d), out of tile 15 %0d (%0d), slot free %0d (%0d), block 3 %0d (%0d), margin %0d (%0d)",
                      since_origin(issued), issue_last, since_origin(drained), tile_exit,
                      since_origin(freed), slot_free, since_origin(start[3]), 3 * period,
                      measured_margin, margin));
  endtask

  task automatic case_upstream(string name, int lateness);
    run(bound + lateness, -1);
    verdict(name,
            since_origin(word_in) == bound + lateness && word_out - word_in == CHAIN_CYCLES
            && since_origin(start[3]) == expected_start(lateness),
            run_fault(),
            $sformatf("last word on chain_in %0d (%0d), on chain_out %0d, block 3 %0d (%0d)",
                      since_origin(word_in), bound + lateness, since_origin(word_out),
                      since_origin(start[3]), expected_start(lateness)));
  endtask

  // The downstream node starts block 0 only once it has taken its last prior
  // beat of block 0, so holding that beat back delays the start. The latest
  // start that keeps block 3 here at the period is found by bisection over
  // the release cycle.
  task automatic case_downstream();
    int    low;
    int    high;
    int    middle;
    int    latest;
    int    take_to_exit;
    int    late_start;
    int    late_block;
    string fault;

    low  = 0;
    high = downstream_margin + 100;
    run(-1, low);
    fault = run_fault();
    if (fault == "" && since_origin(start[3]) != 3 * period) fault = "block 3 late with no release";
    while (fault == "" && high - low > 1) begin
      middle = (low + high) / 2;
      run(-1, middle);
      fault = run_fault();
      if (since_origin(start[3]) == 3 * period) begin
        low = middle;
      end else begin
        high = middle;
      end
    end

    run(-1, low);
    latest       = int'(since_origin(downstream_start));
    take_to_exit = int'(drained - first_take);
    run(-1, high);
    late_start = int'(since_origin(downstream_start));
    late_block = int'(since_origin(start[3]));
    if (fault == "") fault = run_fault();
    verdict("downstream",
            latest == downstream_margin && take_to_exit == exit_after_take
            && late_start == latest + 1 && late_block == expected_start(1),
            fault,
            $sformatf("latest start downstream %0d (%0d), first take to out of tile 15 %0d (%0d), block 3 %0d with a start of %0d (%0d)",
                      latest, downstream_margin, take_to_exit, exit_after_take,
                      late_block, late_start, expected_start(1)));

    if (downstream_example > 0) begin
      run(-1, low + downstream_example - latest);
      verdict($sformatf("downstream_%0d", downstream_example),
              since_origin(downstream_start) == downstream_example
              && since_origin(start[3]) == 3 * period + downstream_example_delay,
              run_fault(),
              $sformatf("start downstream %0d (%0d), block 3 %0d (%0d)",
                        since_origin(downstream_start), downstream_example,
                        since_origin(start[3]), 3 * period + downstream_example_delay));
    end
  endtask

  initial begin
    int shift;

    // The design's assertions see unknown state until the first reset
    $assertoff;
    if (!set_figures(MAC_UNITS)) begin
      $display("FAIL  figures  no figures for %0d MAC units", MAC_UNITS);
      $error("block_start_tb: no figures for %0d MAC units", MAC_UNITS);
      $finish;
    end
    if ($value$plusargs("bound_shift=%d", shift)) bound += shift;
    $display("block_start_tb: %0d MAC units, period %0d, bound %0d, expected figures in parentheses",
             MAC_UNITS, period, bound);

    case_early();
    case_upstream("bound", 0);
    case_upstream("late_1", 1);
    case_upstream("late_4", 4);
    case_upstream("late_7", 7);
    case_upstream("late_8", 8);
    case_downstream();

    if (failed == 0) begin
      $display("BENCH PASS  %0d cases", passed);
    end else begin
      $display("BENCH FAIL  %0d of %0d cases", failed, passed + failed);
      $error("block_start_tb: %0d cases failed", failed);
    end
    $finish;
  end

endmodule

// ============================================================================
// node_tb.sv  Self-checking testbench of the Stilbite-DET node
// ============================================================================

`timescale 1ns/1ps

module node_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int     LOAD_DEPTH    = 4096;
  localparam int     PRIOR_DEPTH   = 16384;
  localparam int     CHAIN_DEPTH   = 16384;
  localparam int     MAX_FRAMES    = 8;
  localparam int     BLOCK_WORDS   = 80;
  localparam int     BLOCK_BEATS   = 48;
  localparam int     LINK_CREDITS  = 8;
  localparam int     RESET_SETTLE  = 8;
  localparam int     FABRIC_SETTLE = 6;
  localparam int     CREDIT_WINDOW = 4;
  localparam int     LEVEL_DELAY   = 3;
  localparam int     ABORT_CYCLES  = 4;
  localparam int     HOLD_LIMIT    = 64;
  localparam int     SWEEP_POINTS  = 12;
  localparam int     STALL_LIMIT   = 6000;
  localparam int     ERROR_LINES   = 12;
  localparam int     END_WAIT      = 45;
  localparam int     WATCH_CYCLES  = 2048;
  localparam int     LEVEL_EDGES   = 8;
  localparam int     CONFIG_SLACK  = 2;
  localparam longint RUN_CYCLES    = 70000;

  localparam int     POP_FREE      = 0;
  localparam int     POP_RANDOM    = 1;
  localparam int     POP_FROZEN    = 2;

  localparam int     LEAVE_UPSTREAM   = 0;
  localparam int     LEAVE_NODE       = 1;
  localparam int     LEAVE_DOWNSTREAM = 2;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  string  start_mode;
  string  case_root;
  int     seed;
  real    period_ns;
  real    fabric_offset_ns;
  real    reset_ns;

  bit     clocks_on        = 1'b0;
  bit     checks_on        = 1'b0;
  longint cycle            = 0;

  bit     finished         = 1'b0;
  int     error_count      = 0;
  int     fail_countdown   = 0;
  bit     status_allowed   = 1'b0;
  bit     status_loose     = 1'b0;
  bit     status_reported  = 1'b0;
  bit     unknown_reported = 1'b0;
  bit     neighbours_late  = 1'b0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock runs at twice the core period with a phase that is a
  // non-integer fraction of a core period, so no rising edges coincide.
  initial begin
    wait (clocks_on);
    #(fabric_offset_ns);
    forever #(period_ns) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         chain_in_valid        = 1'b0;
  logic [255:0] chain_in_data         = '0;
  wire          chain_in_credit;
  logic         chain_in_sender_up    = 1'b0;
  wire          chain_in_receiver_up;

  logic         load_tvalid           = 1'b0;
  wire          load_tready;
  logic [127:0] load_tdata            = '0;
  logic         load_tlast            = 1'b0;

  logic         prior_tvalid          = 1'b0;
  wire          prior_tready;
  logic [127:0] prior_tdata           = '0;
  logic         prior_tlast           = 1'b0;

  wire          chain_out_valid;
  wire  [255:0] chain_out_data;
  logic         chain_out_credit      = 1'b0;
  wire          chain_out_sender_up;
  logic         chain_out_receiver_up = 1'b0;

  wire          status_error;
  wire  [15:0]  scan_out;

  stilbite_node dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (16'h0000),
    .scan_out              (scan_out),
    .chain_in_valid        (chain_in_valid),
    .chain_in_data         (chain_in_data),
    .chain_in_credit       (chain_in_credit),
    .chain_in_sender_up    (chain_in_sender_up),
    .chain_in_receiver_up  (chain_in_receiver_up),
    .load_tvalid           (load_tvalid),
    .load_tready           (load_tready),
    .load_tdata            (load_tdata),
    .load_tlast            (load_tlast),
    .prior_tvalid          (prior_tvalid),
    .prior_tready          (prior_tready),
    .prior_tdata           (prior_tdata),
    .prior_tlast           (prior_tlast),
    .chain_out_valid       (chain_out_valid),
    .chain_out_data        (chain_out_data),
    .chain_out_credit      (chain_out_credit),
    .chain_out_sender_up   (chain_out_sender_up),
    .chain_out_receiver_up (chain_out_receiver_up),
    .status_error          (status_error)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : $urandom % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void finish_fail();
    if (!finished) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void error(string message);
    if (finished) return;
    error_count++;
    if (error_count <= ERROR_LINES)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (fail_countdown == 0)
      fail_countdown = 200;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Let a few more errors show after the first one, then stop
  always @(posedge core_clk) begin
    if (fail_countdown > 0) begin
      fail_countdown--;
      if (fail_countdown == 0) finish_fail();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [31:0]  params          [0:7];
  logic [128:0] load_beats      [0:LOAD_DEPTH-1];
  logic [128:0] prior_beats     [0:PRIOR_DEPTH-1];
  logic [255:0] chain_in_words  [0:CHAIN_DEPTH-1];
  logic [255:0] chain_out_words [0:CHAIN_DEPTH-1];
  longint       in_cycle        [0:CHAIN_DEPTH-1];
  longint       out_cycle       [0:CHAIN_DEPTH-1];

  string case_name;
  int    mac_units;
  int    load_count;
  int    prior_count;
  int    chain_in_count;
  int    chain_out_count;

  int    frame_count;
  int    frame_blocks      [MAX_FRAMES];
  int    frame_iterations  [MAX_FRAMES];
  int    frame_head        [MAX_FRAMES];
  int    frame_load_start  [MAX_FRAMES];
  int    frame_prior_start [MAX_FRAMES];
  int    frame_in_start    [MAX_FRAMES];
  int    frame_out_start   [MAX_FRAMES];

  int    resend_frame;

  int    first_bad_load;
  int    first_bad_prior;
  int    first_bad_chain;
  int    block0_load_end;

  function automatic bit packet_good(logic [127:0] header, int length, bit closed);
    case (header[3:0])
      4'd1:    return closed && length == 1 && header[8:4] >= 1 && header[8:4] <= 21 && header[12:9] >= 1;
      4'd2:    return closed && length == 25;
      4'd3:    return closed && length == 19 && header[8:4] <= 20;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int packet_end(int index);
    int last = index;
    while (last < load_count - 1 && !load_beats[last][128]) last++;
    return last;
  endfunction

  function automatic int first_packet_of_type(int kind, int from);
    int position = 0;
    for (int i = 0; i < load_count; i++) begin
      if (position == 0 && i >= from && load_beats[i][3:0] == kind[3:0]) return i;
      position = load_beats[i][128] ? 0 : position + 1;
    end
    return -1;
  endfunction

  // Last beat of the first frame's CHANNEL and SAMPLES packets of block 0
  function automatic int block0_packets_end();
    int last = 0;
    int position = 0;
    bit found [2] = '{1'b0, 1'b0};
    for (int i = 0; i < load_count; i++) begin
      if (position == 0 && load_beats[i][8:4] == 5'd0 && (load_beats[i][3:0] == 4'd2 || load_beats[i][3:0] == 4'd3)) begin
        int kind = (load_beats[i][3:0] == 4'd2) ? 0 : 1;
        if (!found[kind]) begin
          found[kind] = 1'b1;
          if (packet_end(i) > last) last = packet_end(i);
        end
      end
      position = load_beats[i][128] ? 0 : position + 1;
    end
    return last;
  endfunction

  // Frames, packet checks and expected errors from the load stream
  function automatic void parse_case();
    int           position = 0;
    int           header_index = 0;
    logic [127:0] header = '0;
    int           prior_total = 0;
    int           in_total = 0;
    int           out_total = 0;

    frame_count = 0;
    first_bad_load = -1;
    for (int i = 0; i < load_count; i++) begin
      if (position == 0) begin
        header = load_beats[i][127:0];
        header_index = i;
      end
      position++;
      if (load_beats[i][128] || i == load_count - 1) begin
        if (!packet_good(header, position, load_beats[i][128])) begin
          if (first_bad_load < 0) first_bad_load = header_index;
        end else if (header[3:0] == 4'd1 && frame_count < MAX_FRAMES) begin
          frame_blocks[frame_count]     = int'(header[8:4]);
          frame_iterations[frame_count] = int'(header[12:9]);
          frame_head[frame_count]       = int'(header[13]);
          frame_load_start[frame_count] = header_index;
          frame_count++;
        end
        position = 0;
      end
    end

    for (int f = 0; f < frame_count; f++) begin
      frame_prior_start[f] = prior_total;
      frame_in_start[f]    = in_total;
      frame_out_start[f]   = out_total;
      prior_total += frame_blocks[f] * frame_iterations[f] * BLOCK_BEATS;
      out_total   += frame_blocks[f] * frame_iterations[f] * BLOCK_WORDS;
      if (frame_head[f] == 0)
        in_total += frame_blocks[f] * frame_iterations[f] * BLOCK_WORDS;
    end
    if (frame_count == 0 || prior_total != prior_count || in_total != chain_in_count || out_total != chain_out_count) begin
      error($sformatf("case %s holds %0d frames whose counts (%0d priors, %0d in, %0d out) disagree with params.hex",
                      case_name, frame_count, prior_total, in_total, out_total));
      finish_fail();
    end

    block0_load_end = block0_packets_end();

    first_bad_prior = -1;
    for (int i = 0; i < prior_count; i++) begin
      if (prior_beats[i][128] != (i % BLOCK_BEATS == BLOCK_BEATS - 1) && first_bad_prior < 0)
        first_bad_prior = i;
    end

    first_bad_chain = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_head[f] == 0) begin
        for (int w = 0; w < frame_blocks[f] * frame_iterations[f] * BLOCK_WORDS; w++) begin
          int         block    = (w / BLOCK_WORDS) % frame_blocks[f];
          int         position_in_block = w % BLOCK_WORDS;
          logic [4:0] tag_block   = block[4:0];
          logic [3:0] tag_user    = 4'(position_in_block / 5);
          logic [2:0] tag_segment = 3'(position_in_block % 5);
          if (chain_in_words[frame_in_start[f] + w][11:0] != {tag_block, tag_user, tag_segment} && first_bad_chain < 0)
            first_bad_chain = frame_in_start[f] + w;
        end
      end
    end
  endfunction

  function automatic bit case_expects_error();
    return first_bad_load >= 0 || first_bad_prior >= 0 || first_bad_chain >= 0;
  endfunction

  task automatic read_case(string name);
    string dir;

    dir = {case_root, "/node_", name};
    case_name = name;
    for (int i = 0; i < 8; i++) params[i] = '0;
    $readmemh({dir, "/params.hex"}, params);
    if (params[3] == 0) begin
      error($sformatf("case %s cannot be read", dir));
      finish_fail();
      return;
    end
    mac_units       = int'(params[3]);
    load_count      = int'(params[4]);
    prior_count     = int'(params[5]);
    chain_in_count  = int'(params[6]);
    chain_out_count = int'(params[7]);
    if (load_count > LOAD_DEPTH || prior_count > PRIOR_DEPTH || chain_in_count > CHAIN_DEPTH || chain_out_count > CHAIN_DEPTH) begin
      error($sformatf("case %s is larger than the testbench storage", dir));
      finish_fail();
      return;
    end

    $readmemh({dir, "/load.hex"}, load_beats);
    $readmemh({dir, "/prior.hex"}, prior_beats);
    $readmemh({dir, "/chain_in.hex"}, chain_in_words);
    $readmemh({dir, "/chain_out.hex"}, chain_out_words);
    parse_case();
    resend_frame = 0;
  endtask

  function automatic int frame_of_output(int index);
    int f = 0;
    while (f + 1 < frame_count && index >= frame_out_start[f + 1]) f++;
    return f;
  endfunction

  // Frame, iteration, block and position of an output word
  function automatic string describe_word(int index);
    int f = frame_of_output(index);
    int local_index;
    int sequence_number;
    int position_in_block;
    local_index = index - frame_out_start[f];
    sequence_number = local_index / BLOCK_WORDS;
    position_in_block = local_index % BLOCK_WORDS;
    return $sformatf("frame %0d iteration %0d block %0d position %0d user %0d segment %0d",
                     f, sequence_number / frame_blocks[f], sequence_number % frame_blocks[f],
                     position_in_block, position_in_block / 5, position_in_block % 5);
  endfunction

  function automatic void report_mismatch(int index, logic [255:0] actual);
    logic [255:0] expected = chain_out_words[index];
    string        fields = "";
    if (expected[15:0] !== actual[15:0])
      fields = {fields, $sformatf(" header %h/%h", expected[15:0], actual[15:0])};
    for (int j = 0; j < 6; j++) begin
      if (expected[16 + 40*j +: 40] !== actual[16 + 40*j +: 40])
        fields = {fields, $sformatf(" value%0d I %h/%h Q %h/%h", j,
                                    expected[16 + 40*j +: 20], actual[16 + 40*j +: 20],
                                    expected[36 + 40*j +: 20], actual[36 + 40*j +: 20])};
    end
    error($sformatf("chain_out word %0d of case %s (%s) differs:%s\n  expected %h\n  actual   %h",
                    index, case_name, describe_word(index), fields, expected, actual));
  endfunction

  // ==========================================================================
  // Load master (fabric_clk)
  // ==========================================================================

  // Every master computes at the rising edge and drives at the falling edge,
  // so no input of the node changes at an edge of its own clock, gated or not.

  int           load_next        = 0;
  int           load_limit       = 0;
  int           load_gap_percent = 0;
  int           load_gap_max     = 1;
  int           load_gap_left    = 0;
  bit           load_closed      = 1'b1;
  logic         load_valid_next  = 1'b0;
  logic [127:0] load_data_next   = '0;
  logic         load_last_next   = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      load_valid_next = 1'b0;
      load_gap_left   = 0;
      load_closed     = 1'b1;
    end else begin
      if (load_tvalid && load_tready) begin
        if (load_next == first_bad_load) status_allowed = 1'b1;
        load_closed = load_tlast;
        load_next++;
      end
      if (!load_tvalid || load_tready) begin
        if (load_gap_left > 0) begin
          load_gap_left--;
          load_valid_next = 1'b0;
          load_data_next  = {$urandom, $urandom, $urandom, $urandom};
        end else if (load_beat_due()) begin
          load_valid_next = 1'b1;
          load_data_next  = load_beats[load_next][127:0];
          load_last_next  = load_beats[load_next][128];
          if (chance(load_gap_percent)) load_gap_left = 1 + random_below(load_gap_max);
        end else begin
          load_valid_next = 1'b0;
          load_data_next  = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  always @(negedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      load_tvalid <= 1'b0;
      load_tlast  <= 1'b0;
    end else begin
      load_tvalid <= load_valid_next;
      load_tdata  <= load_data_next;
      load_tlast  <= load_last_next;
    end
  end

  // ==========================================================================
  // Prior master (core_clk)
  // ==========================================================================

  int           prior_next        = 0;
  int           prior_limit       = 0;
  int           prior_gap_percent = 0;
  int           prior_gap_max     = 1;
  int           prior_gap_left    = 0;
  int           prior_watch       = -1;
  longint       prior_watch_cycle = 0;
  bit           prior_withdraw    = 1'b0;
  longint       prior_withdrawn   = -100;
  logic         prior_valid_next  = 1'b0;
  logic [127:0] prior_data_next   = '0;
  logic         prior_last_next   = 1'b0;

  // The controller resets the priors source after an abort
  always @(posedge core_clk) begin
    if (!core_rst_n || prior_withdraw) begin
      if (prior_withdraw) prior_withdrawn = cycle;
      prior_withdraw   = 1'b0;
      prior_valid_next = 1'b0;
      prior_gap_left   = 0;
    end else begin
      if (prior_tvalid && prior_tready) begin
        if (prior_next == first_bad_prior) status_allowed = 1'b1;
        if (prior_next == prior_watch) prior_watch_cycle = cycle;
        prior_next++;
      end
      if (!prior_tvalid || prior_tready) begin
        if (prior_gap_left > 0) begin
          prior_gap_left--;
          prior_valid_next = 1'b0;
          prior_data_next  = {$urandom, $urandom, $urandom, $urandom};
        end else if (prior_next < prior_limit) begin
          prior_valid_next = 1'b1;
          prior_data_next  = prior_beats[prior_next][127:0];
          prior_last_next  = prior_beats[prior_next][128];
          if (chance(prior_gap_percent)) prior_gap_left = 1 + random_below(prior_gap_max);
        end else begin
          prior_valid_next = 1'b0;
          prior_data_next  = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prior_tvalid <= 1'b0;
      prior_tlast  <= 1'b0;
    end else begin
      prior_tvalid <= prior_valid_next;
      prior_tdata  <= prior_data_next;
      prior_tlast  <= prior_last_next;
    end
  end

  // Beat on offer when prior_tready last fell
  logic prior_ready_seen   = 1'b0;
  bit   prior_fall_offered = 1'b0;
  int   prior_fall_beat    = -1;
  bit   prior_hold_due     = 1'b0;

  always @(posedge core_clk) begin
    if (prior_ready_seen === 1'b1 && prior_tready !== 1'b1) begin
      prior_fall_offered = prior_tvalid === 1'b1;
      prior_fall_beat    = prior_next;
    end
    prior_ready_seen = prior_tready;
  end

  // ==========================================================================
  // Upstream sender (core_clk)
  // ==========================================================================

  bit           us_up          = 1'b0;
  int           us_count       = 0;
  int           us_next        = 0;
  int           us_limit       = 0;
  int           us_gap_percent = 0;
  int           us_gap_max     = 1;
  int           us_gap_left    = 0;
  int           us_down_cycles = 0;
  bit           us_force_word  = 1'b0;
  logic         us_valid_next  = 1'b0;
  logic [255:0] us_data_next   = '0;
  logic         us_up_next     = 1'b0;
  bit           us_link        = 1'b0;
  longint       credit_total   = 0;
  longint       credit_mark    = 0;

  always @(posedge core_clk) begin
    // Credits since the link last came up, for the issue count
    if (chain_in_sender_up === 1'b1 && chain_in_receiver_up === 1'b1) begin
      if (!us_link) credit_mark = credit_total;
      if (chain_in_credit === 1'b1) credit_total++;
      us_link = 1'b1;
    end else begin
      us_link = 1'b0;
    end

    us_down_cycles = chain_in_sender_up ? 0 : us_down_cycles + 1;
    if (checks_on && chain_in_credit === 1'b1 && (chain_in_receiver_up !== 1'b1 || us_down_cycles > CREDIT_WINDOW))
      error($sformatf("chain_in_credit pulse with chain_in_receiver_up %b and chain_in_sender_up low for %0d cycles",
                      chain_in_receiver_up, us_down_cycles));

    if (chain_in_sender_up !== 1'b1 || chain_in_receiver_up !== 1'b1)
      us_count = 0;
    else if (chain_in_credit === 1'b1)
      us_count++;
    if (checks_on && us_count > LINK_CREDITS)
      error($sformatf("upstream credit count is %0d, above eight", us_count));

    us_valid_next = 1'b0;
    us_data_next  = random_word();
    if (us_force_word && us_next < us_limit) begin
      us_valid_next = 1'b1;
      us_data_next  = chain_in_words[us_next];
      us_next++;
      us_force_word = 1'b0;
    end else if (us_gap_left > 0) begin
      us_gap_left--;
    end else if (us_up && chain_in_sender_up && chain_in_receiver_up === 1'b1 && us_count > 0 && us_next < us_limit) begin
      us_valid_next = 1'b1;
      us_data_next  = chain_in_words[us_next];
      in_cycle[us_next] = cycle + 1;
      if (us_next == first_bad_chain) status_allowed = 1'b1;
      us_next++;
      us_count--;
      if (chance(us_gap_percent)) us_gap_left = 1 + random_below(us_gap_max);
    end
    us_up_next = us_up;
  end

  always @(negedge core_clk) begin
    chain_in_valid     <= us_valid_next;
    chain_in_data      <= us_data_next;
    chain_in_sender_up <= us_up_next;
  end

  // ==========================================================================
  // Downstream receiver and chain_out checker (core_clk)
  // ==========================================================================

  bit     ds_up             = 1'b0;
  int     ds_occupancy      = 0;
  int     ds_pending        = 0;
  int     ds_outstanding    = 0;
  int     ds_down_cycles    = 0;
  bit     ds_link           = 1'b0;
  int     ds_mode           = POP_FREE;
  int     ds_stall_percent  = 0;
  int     ds_stall_max      = 1;
  int     ds_stall_left     = 0;
  int     ds_pop_requests   = 0;
  bit     ds_extra_credit   = 1'b0;
  logic   ds_credit_next    = 1'b0;
  logic   ds_up_next        = 1'b0;
  logic [1:0] ds_up_seen    = 2'b00;

  // As the controller's receiver behind the last node, the model keeps its
  // own word position, drops a partly received block when
  // chain_out_sender_up falls and keeps the words of finished blocks.
  bit     ds_controller     = 1'b0;
  logic   ds_sender_seen    = 1'b0;
  int     ds_sequence       = -1;
  int     ds_dropped        = -1;
  int     ds_kept           = -1;
  int     ds_reload         = -1;
  bit     ds_freeze_due     = 1'b0;
  int     ds_freeze_word    = 0;
  int     ds_queue          [$];
  int     ds_delivered      = 0;
  bit     ds_waiting        = 1'b0;
  int     ds_entries        = LINK_CREDITS;

  bit     out_check         = 1'b0;
  int     out_next          = 0;
  int     out_limit         = 0;
  bit     out_abandoned     = 1'b0;
  longint out_grace_end     = 0;

  function automatic bit ds_pop_now();
    case (ds_mode)
      POP_FREE: return 1'b1;
      POP_RANDOM: begin
        if (ds_stall_left > 0) begin
          ds_stall_left--;
          return 1'b0;
        end
        if (chance(ds_stall_percent)) begin
          ds_stall_left = random_below(ds_stall_max);
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        if (ds_pop_requests > 0) begin
          ds_pop_requests--;
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit         link;
    int         frame;
    int         handed;
    int         position;
    logic [4:0] block;
    int         partial;
    link = chain_out_receiver_up === 1'b1 && chain_out_sender_up === 1'b1;

    if (ds_controller && ds_sequence < 0) begin
      ds_sequence  = out_next;
      ds_delivered = out_next;
      ds_queue.delete();
    end

    // Sender's count at zero while its registered receiver level is low
    if (checks_on && chain_out_valid === 1'b1 && ds_up_seen[1] !== 1'b1)
      error("chain_out word sent on a credit taken while the registered chain_out_receiver_up was low");
    ds_up_seen = {ds_up_seen[0], chain_out_receiver_up === 1'b1};

    // Arrival
    if (checks_on && chain_out_valid !== 1'b0) begin
      if (chain_out_sender_up !== 1'b1)
        error("chain_out_valid while chain_out_sender_up is low");
      if (ds_outstanding == 0)
        error("chain_out_valid without a credit");
      else
        ds_outstanding--;
      if (chain_out_receiver_up === 1'b1) begin
        ds_occupancy++;
        if (ds_occupancy > ds_entries) error("downstream FIFO overflow");
        if (ds_controller) ds_queue.push_back(ds_sequence);
      end
      if (ds_controller) begin
        frame    = frame_of_output(ds_sequence);
        position = (ds_sequence - frame_out_start[frame]) % BLOCK_WORDS;
        block    = 5'(((ds_sequence - frame_out_start[frame]) / BLOCK_WORDS) % frame_blocks[frame]);
        if (chain_out_data[11:0] !== {block, 4'(position / 5), 3'(position % 5)})
          error($sformatf("controller receiver: word %0d of block %0d carries tag %h", position, block, chain_out_data[11:0]));
        ds_sequence++;
      end
      if (out_abandoned) begin
        if (cycle > out_grace_end)
          error($sformatf("chain_out word %h of the abandoned frame after the node left it", chain_out_data));
      end else if (out_check) begin
        if (out_next >= out_limit) begin
          error($sformatf("chain_out word beyond the %0d expected words of case %s: %h", out_limit, case_name, chain_out_data));
        end else begin
          if (chain_out_data !== chain_out_words[out_next]) report_mismatch(out_next, chain_out_data);
          out_cycle[out_next] = cycle;
          out_next++;
        end
      end
    end

    // Link levels
    if (chain_out_receiver_up !== 1'b1) begin
      ds_occupancy = 0;
      ds_down_cycles++;
      if (ds_down_cycles > CREDIT_WINDOW) ds_outstanding = 0;
    end else begin
      ds_down_cycles = 0;
    end

    // The controller's receiver drops the words of the frame that will be
    // resent and keeps those of finished frames
    if (ds_controller && ds_sender_seen === 1'b1 && chain_out_sender_up !== 1'b1) begin
      frame        = frame_of_output(ds_sequence);
      partial      = ds_sequence - frame_out_start[frame];
      ds_dropped   = (partial < ds_occupancy) ? partial : ds_occupancy;
      ds_occupancy = ds_occupancy - ds_dropped;
      ds_kept      = ds_occupancy;
      ds_sequence  = frame_out_start[frame];
      repeat (ds_dropped) void'(ds_queue.pop_back());
      if (ds_kept == 0) ds_delivered = frame_out_start[frame];
    end
    ds_sender_seen = chain_out_sender_up;

    // A fall of chain_out_sender_up makes the downstream node abandon its
    // frame, which flushes its FIFO.
    if (chain_out_sender_up !== 1'b1) begin
      ds_outstanding = 0;
      if (!ds_controller) ds_occupancy = 0;
    end

    // Stop popping with a given word the oldest held
    if (ds_freeze_due && ds_controller && ds_sequence >= 0 && ds_sequence - ds_occupancy == ds_freeze_word) begin
      ds_mode       = POP_FROZEN;
      ds_freeze_due = 1'b0;
    end

    // Pop, then restart, so a pop in the restart cycle is counted once. The
    // controller's receiver hands every word of a frame on once and in order.
    ds_waiting = 1'b0;
    if (ds_occupancy > 0 && ds_pop_now()) begin
      ds_occupancy--;
      if (ds_controller) begin
        handed = ds_queue.pop_front();
        if (handed != ds_delivered)
          error($sformatf("controller's receiver handed on word %0d where word %0d was due", handed, ds_delivered));
        ds_delivered = handed + 1;
      end
      if (link && ds_link && ds_pending + ds_outstanding < LINK_CREDITS) ds_pending++;
    end else if (ds_occupancy > 0) begin
      ds_waiting = ds_controller;
    end
    if (link && !ds_link) begin
      ds_pending = ds_entries - ds_occupancy;
      if (ds_pending > LINK_CREDITS) ds_pending = LINK_CREDITS;
      ds_outstanding = 0;
      if (ds_controller) ds_reload = ds_pending;
    end
    ds_link = link;

    // Credit
    ds_credit_next = 1'b0;
    if (ds_extra_credit) begin
      ds_credit_next  = 1'b1;
      ds_extra_credit = 1'b0;
    end else if (link && ds_pending > 0) begin
      ds_credit_next = 1'b1;
      ds_pending--;
      ds_outstanding++;
    end
    if (ds_pending + ds_outstanding > LINK_CREDITS || ds_occupancy + ds_pending + ds_outstanding > ds_entries)
      error("downstream model holds more than eight credits or more than its free entries");
    ds_up_next = ds_up;
  end

  always @(negedge core_clk) begin
    chain_out_credit      <= ds_credit_next;
    chain_out_receiver_up <= ds_up_next;
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // Status
  always @(posedge core_clk) begin
    if (checks_on && status_error === 1'b1 && !status_allowed && !status_reported) begin
      status_reported = 1'b1;
      if (status_loose)
        note("status_error set after a fabric reset alone");
      else
        error("status_error set with no error cause in the stimulus");
    end
  end

  // Control outputs known
  always @(posedge core_clk) begin
    if (checks_on && !unknown_reported &&
        $isunknown({load_tready, prior_tready, chain_out_valid, chain_in_credit,
                    chain_in_receiver_up, chain_out_sender_up, status_error})) begin
      unknown_reported = 1'b1;
      error($sformatf("unknown control output: load_tready %b prior_tready %b chain_out_valid %b chain_in_credit %b chain_in_receiver_up %b chain_out_sender_up %b status_error %b",
                      load_tready, prior_tready, chain_out_valid, chain_in_credit,
                      chain_in_receiver_up, chain_out_sender_up, status_error));
    end
  end

  // Outputs at rest during a core reset
  int core_low_cycles = 0;

  always @(posedge core_clk) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    if (checks_on && core_low_cycles > RESET_SETTLE &&
        {prior_tready, chain_out_valid, chain_in_credit, chain_in_receiver_up, chain_out_sender_up, status_error} !== 6'b0)
      error($sformatf("core reset: prior_tready %b chain_out_valid %b chain_in_credit %b chain_in_receiver_up %b chain_out_sender_up %b status_error %b",
                      prior_tready, chain_out_valid, chain_in_credit, chain_in_receiver_up, chain_out_sender_up, status_error));
  end

  // Link levels high while the core is out of reset, except for the drop
  // that a neighbour's fall causes on the far side
  int     core_high_cycles  = 0;
  bit     abort_checks      = 1'b0;
  logic   upstream_seen     = 1'b0;
  logic   downstream_seen   = 1'b0;
  longint upstream_fall     = -1000;
  longint downstream_fall   = -1000;
  bit     out_drop_due      = 1'b0;
  bit     in_drop_due       = 1'b0;
  longint out_low_since     = -1;
  longint in_low_since      = -1;

  function automatic void measure_hold(string name, logic level, ref longint low_since);
    int length;
    if (level !== 1'b1) begin
      if (low_since < 0) low_since = cycle;
      return;
    end
    if (low_since < 0) return;
    length = int'(cycle - low_since);
    low_since = -1;
    if (length != ABORT_CYCLES)
      error($sformatf("%s low for %0d cycles after a neighbour left, expected %0d", name, length, ABORT_CYCLES));
  endfunction

  always @(posedge core_clk) begin
    core_high_cycles = core_rst_n ? core_high_cycles + 1 : 0;

    if (upstream_seen === 1'b1 && chain_in_sender_up !== 1'b1) begin
      upstream_fall = cycle;
      out_drop_due  = abort_checks && core_high_cycles > 20;
    end
    if (downstream_seen === 1'b1 && chain_out_receiver_up !== 1'b1) begin
      downstream_fall = cycle;
      in_drop_due     = abort_checks && core_high_cycles > 20;
    end
    upstream_seen   = chain_in_sender_up;
    downstream_seen = chain_out_receiver_up;

    if (!checks_on || core_high_cycles <= 20) begin
      out_low_since = -1;
      in_low_since  = -1;
    end else begin
      if (chain_out_sender_up !== 1'b1) begin
        if (out_drop_due && cycle - upstream_fall != LEVEL_DELAY)
          error($sformatf("chain_out_sender_up fell %0d cycles after chain_in_sender_up, expected %0d",
                          cycle - upstream_fall, LEVEL_DELAY));
        out_drop_due = 1'b0;
        if (cycle - upstream_fall > LEVEL_DELAY + HOLD_LIMIT)
          error($sformatf("chain_out_sender_up %b with the core out of reset and chain_in_sender_up high since cycle %0d",
                          chain_out_sender_up, upstream_fall));
      end
      if (chain_in_receiver_up !== 1'b1) begin
        if (in_drop_due && cycle - downstream_fall != LEVEL_DELAY)
          error($sformatf("chain_in_receiver_up fell %0d cycles after chain_out_receiver_up, expected %0d",
                          cycle - downstream_fall, LEVEL_DELAY));
        in_drop_due = 1'b0;
        if (cycle - downstream_fall > LEVEL_DELAY + HOLD_LIMIT)
          error($sformatf("chain_in_receiver_up %b with the core out of reset and chain_out_receiver_up high since cycle %0d",
                          chain_in_receiver_up, downstream_fall));
      end
      if (out_drop_due && cycle - upstream_fall > LEVEL_DELAY) begin
        out_drop_due = 1'b0;
        error($sformatf("chain_in_sender_up fell in cycle %0d and chain_out_sender_up stayed high", upstream_fall));
      end
      if (in_drop_due && cycle - downstream_fall > LEVEL_DELAY) begin
        in_drop_due = 1'b0;
        error($sformatf("chain_out_receiver_up fell in cycle %0d and chain_in_receiver_up stayed high", downstream_fall));
      end
      measure_hold("chain_out_sender_up", chain_out_sender_up, out_low_since);
      measure_hold("chain_in_receiver_up", chain_in_receiver_up, in_low_since);
    end
  end

  // load_tready low during either reset
  int fabric_low_cycles = 0;

  always @(posedge fabric_clk) begin
    fabric_low_cycles = (core_rst_n && fabric_rst_n) ? 0 : fabric_low_cycles + 1;
    if (checks_on && fabric_low_cycles > FABRIC_SETTLE && load_tready !== 1'b0)
      error($sformatf("load_tready %b during reset (core_rst_n %b fabric_rst_n %b)", load_tready, core_rst_n, fabric_rst_n));
  end

  // AXI4-Stream rules of the two masters
  bit           load_waiting  = 1'b0;
  logic [128:0] load_offered  = '0;
  bit           prior_waiting = 1'b0;
  logic [128:0] prior_offered = '0;

  always @(posedge fabric_clk) begin
    if (checks_on && fabric_rst_n && load_waiting && (load_tvalid !== 1'b1 || {load_tlast, load_tdata} !== load_offered))
      error("load master withdrew or changed a beat before its transfer");
    load_waiting = fabric_rst_n && load_tvalid === 1'b1 && load_tready !== 1'b1;
    load_offered = {load_tlast, load_tdata};
  end

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n && prior_waiting && cycle - prior_withdrawn > 2 &&
        (prior_tvalid !== 1'b1 || {prior_tlast, prior_tdata} !== prior_offered))
      error("prior master withdrew or changed a beat before its transfer");
    prior_waiting = core_rst_n && prior_tvalid === 1'b1 && prior_tready !== 1'b1;
    prior_offered = {prior_tlast, prior_tdata};
  end

  // Link levels after a core reset, at the port from the eighth core edge
  // after core_rst_n rises: four synchronizer stages, the two registers of
  // the tile reset tree, the level and the port register. A release in the
  // time step of a clock edge may be taken at either edge, so it is skipped.
  realtime core_fall_time = 0;
  realtime core_edge_time = 0;
  int      rise_edges     = -1;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    rise_edges     = -1;
  end

  always @(posedge core_rst_n) begin
    real held;
    real phase;
    held  = $realtime - core_fall_time;
    phase = ($realtime - core_edge_time) / period_ns;
    if ($realtime > 0 && held >= 16.0 * period_ns - 0.001 && phase > 0.0005 && phase < 0.9995)
      rise_edges = 0;
  end

  // Load port after the levels. A node that took a CONFIG beat before its
  // levels rose could be reset again without a fall, so after a core reset
  // load_tready must wait for the link levels.
  bit levels_pending = 1'b0;

  always @(posedge core_rst_n) levels_pending = 1'b1;

  always @(negedge core_clk) begin
    if (levels_pending && core_rst_n === 1'b1) begin
      if (chain_out_sender_up === 1'b1 || chain_in_receiver_up === 1'b1)
        levels_pending = 1'b0;
      else if (load_tready === 1'b1 && checks_on)
        error("load_tready high after a core reset before the link levels");
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (rise_edges >= 0) rise_edges++;
  end

  always @(negedge core_clk) begin
    if (rise_edges >= 0) begin
      if (chain_out_sender_up === 1'b1 || chain_in_receiver_up === 1'b1) begin
        if (rise_edges != LEVEL_EDGES || chain_out_sender_up !== 1'b1 || chain_in_receiver_up !== 1'b1)
          error($sformatf("chain_out_sender_up %b chain_in_receiver_up %b after core edge %0d of the release, expected both high from edge %0d",
                          chain_out_sender_up, chain_in_receiver_up, rise_edges, LEVEL_EDGES));
        rise_edges = -1;
      end else if (rise_edges > LEVEL_EDGES) begin
        error($sformatf("both link levels low %0d core edges after the release of core_rst_n", rise_edges));
        rise_edges = -1;
      end
    end
  end

  // ==========================================================================
  // Controller
  // ==========================================================================

  // Watch on block 0 after power-up and after every resend. It counts from
  // the resend and starts again whenever a node takes a beat of the frame:
  // a load or prior beat at the node, or the neighbours' data, which they
  // take when they come up. It ends when block 0 has left.
  bit     watch_armed    = 1'b0;
  bit     watch_expected = 1'b0;
  bit     watch_expired  = 1'b0;
  longint watch_start    = -1;
  int     watch_load     = 0;
  int     watch_prior    = 0;
  bit     watch_us_up    = 1'b0;
  bit     watch_ds_up    = 1'b0;

  function automatic bit frame_transfer();
    bit taken = load_next != watch_load || prior_next != watch_prior
                || (us_up && !watch_us_up) || (ds_up && !watch_ds_up);
    watch_load  = load_next;
    watch_prior = prior_next;
    watch_us_up = us_up;
    watch_ds_up = ds_up;
    return taken;
  endfunction

  // After power-up and after every resend no later frame's CONFIG is
  // presented until block 0 has left
  bit     config_hold    = 1'b0;
  int     hold_beat      = 0;

  function automatic bit load_beat_due();
    return load_next < load_limit && !(config_hold && load_next >= hold_beat);
  endfunction

  function automatic void hold_next_config();
    config_hold = resend_frame + 1 < frame_count;
    if (config_hold) hold_beat = frame_load_start[resend_frame + 1];
  endfunction

  function automatic void arm_watch();
    watch_armed   = 1'b1;
    watch_expired = 1'b0;
    watch_start   = cycle;
    void'(frame_transfer());
    hold_next_config();
  endfunction

  always @(posedge core_clk) begin
    if (watch_armed) begin
      if (out_check && !out_abandoned && out_next >= frame_out_start[resend_frame] + BLOCK_WORDS) begin
        watch_armed = 1'b0;
        config_hold = 1'b0;
      end else if (frame_transfer()) begin
        watch_start = cycle;
      end else if (ds_waiting) begin
        // Held while a word waits at the controller's own receiver
        watch_start++;
      end else if (cycle - watch_start >= WATCH_CYCLES) begin
        watch_armed   = 1'b0;
        watch_expired = 1'b1;
        if (watch_expected)
          note($sformatf("block 0 has not left %0d cycles after the last beat that a node took", WATCH_CYCLES));
        else
          error($sformatf("controller watch: block 0 has not left %0d cycles after the last beat that a node took", WATCH_CYCLES));
      end
    end
  end

  // Cycles from the CONFIG beat to prior_tready. The first frame of a run
  // sets the reference, and a frame after an abort must open as fast.
  bit     config_timing    = 1'b0;
  longint config_taken     = -1;
  int     config_reference = -1;

  function automatic void time_config();
    config_timing = 1'b1;
    config_taken  = -1;
  endfunction

  always @(posedge core_clk) begin
    if (config_timing) begin
      if (config_taken < 0) begin
        if (load_next > frame_load_start[resend_frame]) config_taken = cycle;
      end else if (prior_tready === 1'b1) begin
        int latency;
        latency = int'(cycle - config_taken);
        config_timing = 1'b0;
        if (config_reference < 0)
          config_reference = latency;
        else if (latency > config_reference + CONFIG_SLACK)
          error($sformatf("CONFIG opened the frame %0d cycles after its beat, %0d after the first reset",
                          latency, config_reference));
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  function automatic void dump_state();
    $display("  case %s: load %0d/%0d (tvalid %b tready %b), prior %0d/%0d (tvalid %b tready %b)",
             case_name, load_next, load_limit, load_tvalid, load_tready,
             prior_next, prior_limit, prior_tvalid, prior_tready);
    $display("  upstream: sent %0d/%0d, credits %0d, sender_up %b, receiver_up %b",
             us_next, us_limit, us_count, chain_in_sender_up, chain_in_receiver_up);
    $display("  downstream: received %0d/%0d, occupancy %0d, pending %0d, outstanding %0d, receiver_up %b, sender_up %b, status_error %b",
             out_next, out_limit, ds_occupancy, ds_pending, ds_outstanding,
             chain_out_receiver_up, chain_out_sender_up, status_error);
  endfunction

  initial begin
    wait (clocks_on);
    wait (cycle >= RUN_CYCLES);
    error($sformatf("watchdog: the run exceeded %0d core cycles", RUN_CYCLES));
    dump_state();
    finish_fail();
  end

  function automatic int activity();
    return out_next + load_next + prior_next + us_next;
  endfunction

  task automatic wait_output(int target);
    longint quiet_since = cycle;
    int     progress = activity();
    if (target > out_limit) target = out_limit;
    while (out_next < target) begin
      @(posedge core_clk);
      if (activity() != progress) begin
        progress = activity();
        quiet_since = cycle;
      end else if (cycle - quiet_since > STALL_LIMIT) begin
        error($sformatf("no progress for %0d cycles while waiting for chain_out word %0d of case %s",
                        STALL_LIMIT, out_next, case_name));
        dump_state();
        finish_fail();
      end
    end
  endtask

  // Returns in the time step of the transfer's edge
  task automatic wait_load_transfer(int index);
    longint start = cycle;
    while (load_next <= index) begin
      @(load_next or posedge fabric_clk);
      if (cycle - start > STALL_LIMIT) begin
        error($sformatf("load beat %0d of case %s was never taken", index, case_name));
        dump_state();
        finish_fail();
      end
    end
  endtask

  task automatic wait_load_idle();
    longint start = cycle;
    while (load_beat_due() || load_tvalid === 1'b1) begin
      @(posedge fabric_clk);
      if (cycle - start > STALL_LIMIT) begin
        error($sformatf("load beats up to %0d of case %s were never taken", load_limit, case_name));
        dump_state();
        finish_fail();
      end
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic init_models();
    load_next  = 0;
    load_limit = 0;
    prior_next  = 0;
    prior_limit = 0;
    us_up    = !neighbours_late;
    us_count = 0;
    us_next  = 0;
    us_limit = 0;
    ds_up          = !neighbours_late;
    ds_occupancy   = 0;
    ds_pending     = 0;
    ds_outstanding = 0;
    ds_link        = 1'b0;
    ds_mode        = POP_FREE;
    out_check = 1'b0;
    out_next  = 0;
    out_limit = 0;
  endtask

  // Both resets are low from time zero and end at a random point, or, with
  // +start, each is held for exactly its minimum length: both together, or
  // one alone while the other domain keeps its start state, then the other.
  task automatic initial_reset();
    init_models();
    case (start_mode)
      "together": begin
        #(reset_ns);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
      end
      "core_first": begin
        fabric_rst_n = 1'b1;
        #(reset_ns);
        core_rst_n = 1'b1;
        #(period_ns * (2 + random_below(8) + random_fraction()));
        fabric_rst_n = 1'b0;
        #(reset_ns);
        fabric_rst_n = 1'b1;
      end
      "fabric_first": begin
        core_rst_n = 1'b1;
        #(reset_ns);
        fabric_rst_n = 1'b1;
        #(period_ns * (2 + random_below(8) + random_fraction()));
        core_rst_n = 1'b0;
        #(reset_ns);
        core_rst_n = 1'b1;
      end
      default: begin
        #(reset_ns + period_ns * (random_below(8) + random_fraction()));
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
      end
    endcase
    checks_on = 1'b1;
    $asserton;
    arm_watch();
    wait_cycles(4);
  endtask

  task automatic start_case();
    config_hold = 1'b0;
    if (watch_armed) hold_next_config();
    load_next   = 0;
    load_limit  = load_count;
    prior_next  = 0;
    prior_limit = prior_count;
    us_next     = 0;
    us_limit    = chain_in_count;
    out_next    = 0;
    out_limit   = chain_out_count;
    out_check   = 1'b1;
  endtask

  // CONFIG alone first, so that it has been applied before the data starts
  task automatic start_case_config_first();
    start_case();
    load_limit = 1;
    wait_load_idle();
    wait_cycles(60);
    load_limit = load_count;
  endtask

  task automatic finish_case();
    wait_output(out_limit);
    wait_cycles(40);
    if (us_limit > 0 && us_next != us_limit)
      error($sformatf("upstream sent %0d of %0d words of case %s", us_next, us_limit, case_name));
    if (us_limit > 0 && us_up && us_count != LINK_CREDITS)
      error($sformatf("upstream holds %0d credits at rest after case %s, expected eight", us_count, case_name));
    if (prior_next != prior_limit)
      error($sformatf("prior master delivered %0d of %0d beats of case %s", prior_next, prior_limit, case_name));
    if (case_expects_error() && status_error !== 1'b1)
      error($sformatf("status_error is %b after case %s, whose stimulus holds an error", status_error, case_name));
    if (!case_expects_error() && !status_allowed && !status_loose && status_error !== 1'b0)
      error($sformatf("status_error is %b after case %s", status_error, case_name));
    $display("node_tb %s: case %s done, %0d chain_out words compared, cycle %0d", test_name, case_name, out_limit, cycle);
  endtask

  task automatic play_case(string name);
    read_case(name);
    start_case();
    finish_case();
  endtask

  task automatic play_load(int first, int last);
    load_next  = first;
    load_limit = last;
    wait_load_idle();
  endtask

  // Core reset alone for its minimum length
  task automatic own_core_reset();
    status_allowed = 1'b1;
    core_rst_n     = 1'b0;
    #(reset_ns);
    core_rst_n      = 1'b1;
    status_allowed  = 1'b0;
    status_reported = 1'b0;
  endtask

  // Core reset with every source idle
  task automatic quiet_core_reset();
    load_limit     = load_next;
    prior_limit    = prior_next;
    us_limit       = us_next;
    out_check      = 1'b0;
    own_core_reset();
    status_loose   = 1'b0;
    wait_cycles(40);
  endtask

  task automatic expect_status(string cause);
    for (int count = 0; count < 200 && status_error !== 1'b1; count++) @(posedge core_clk);
    if (status_error !== 1'b1) error($sformatf("%s did not set status_error", cause));
  endtask

  // Extra packets are built behind the case's own beats
  function automatic int put_packet(int at, logic [127:0] header, int length);
    load_beats[at] = {length == 1, header};
    for (int i = 1; i < length; i++) load_beats[at + i] = {i == length - 1, 128'(random_word())};
    return at + length;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Core reset alone, or both resets together. The load master is reset
  // only with the fabric, so after a core reset alone it finishes its open
  // packet, which the node must discard, and then sends the case again.
  task automatic pulse_core_reset(bit with_fabric);
    core_rst_n = 1'b0;
    if (with_fabric) fabric_rst_n = 1'b0;
    out_check      = 1'b0;
    status_allowed = 1'b1;
    us_limit       = us_next;
    prior_next     = frame_prior_start[resend_frame];
    prior_limit    = prior_count;
    if (with_fabric) begin
      load_next  = frame_load_start[resend_frame];
      load_limit = load_count;
    end else if (load_tvalid === 1'b1 || !load_closed) begin
      load_limit = packet_end(load_next) + 1;
    end else begin
      load_limit = load_next;
    end

    #(reset_ns);
    core_rst_n     = 1'b1;
    fabric_rst_n   = 1'b1;
    prior_gap_left = 0;
    status_allowed = 1'b0;
    status_loose   = 1'b0;
    status_reported = 1'b0;
    us_next   = frame_in_start[resend_frame];
    us_limit  = chain_in_count;
    out_next  = frame_out_start[resend_frame];
    out_limit = chain_out_count;
    out_check = 1'b1;

    if (!with_fabric) begin
      wait_load_idle();
      load_next  = frame_load_start[resend_frame];
      load_limit = load_count;
    end
  endtask

  // Fabric reset alone: the load master is reset with it and sends the
  // frame's data packets again from resume, because the node drops every
  // beat that was still in its load FIFO.
  task automatic pulse_fabric_reset(int resume);
    fabric_rst_n = 1'b0;
    status_loose = 1'b1;
    load_next    = resume;
    load_limit   = load_count;
    #(reset_ns);
    fabric_rst_n = 1'b1;
  endtask

  // The controller's answer to a fabric reset of the node alone. A prior
  // beat of the frame whose CONFIG was presented last shows that the CONFIG
  // has been applied, and the source then sends every packet after it
  // again. Otherwise the CONFIG may have been lost at the parser, so both
  // resets of every node are pulsed and the case is sent again.
  task automatic fabric_reset_alone(output bit resent);
    int last = 0;
    for (int f = 1; f < frame_count; f++)
      if (load_next > frame_load_start[f] || (load_next == frame_load_start[f] && load_tvalid === 1'b1)) last = f;
    resent = prior_next > frame_prior_start[last];
    if (resent) begin
      pulse_fabric_reset(frame_load_start[last] + 1);
    end else begin
      note($sformatf("fabric reset alone before a prior beat of frame %0d was taken, so every node is reset", last));
      fabric_rst_n = 1'b0;
      us_up = 1'b0;
      ds_up = 1'b0;
      pulse_core_reset(1'b1);
      us_up = 1'b1;
      ds_up = 1'b1;
      arm_watch();
    end
  endtask

  // Middle of each interval between rising edges of the two clocks, in
  // core periods from a fabric edge, with delta the distance to the next
  // core edge. Three intervals fall in each fabric cycle.
  function automatic real sweep_offset(int point, real delta);
    real base = 2.0 * (point / 3);
    case (point % 3)
      0:       return base + delta / 2.0;
      1:       return base + delta + 0.5;
      default: return base + 1.5 + delta / 2.0;
    endcase
  endfunction

  function automatic real next_core_edge_delta();
    real phase = $realtime / period_ns;
    return $floor(phase - 0.5) + 1.5 - phase;
  endfunction

  // A beat in the middle of the first CHANNEL packet
  function automatic int middle_channel_beat();
    int header = first_packet_of_type(2, 0);
    return header + 3 + random_below(12);
  endfunction

  task automatic run_resets();
    int beat;
    bit resent;

    read_case("small");
    load_gap_percent  = 10;
    prior_gap_percent = 10;
    beat = middle_channel_beat();

    // Reset edge swept over every interval between clock edges while a load
    // beat crosses, from its write until its read pointer is back in the
    // fabric domain. Odd seeds sweep the core reset alone and even seeds the
    // fabric reset alone, and both together take every other point.
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      for (int together = 0; together < 2; together++) begin
        real delta;
        real offset;
        if (together == 1 && point % 2 != seed % 2) continue;
        if (together == 0 && seed % 2 == 0) start_case_config_first();
        else start_case();
        wait_load_transfer(beat);
        delta  = next_core_edge_delta();
        offset = sweep_offset(point, delta);
        #(period_ns * offset);
        if (together == 1) begin
          pulse_core_reset(1'b1);
        end else if (seed % 2 == 1) begin
          pulse_core_reset(1'b0);
        end else begin
          fabric_reset_alone(resent);
          if (!resent)
            error("the fabric reset case needs a frame that the node has opened");
        end
        finish_case();
      end
    end

    // The other reset alone once, in mid-packet
    if (seed % 2 == 1) begin
      start_case_config_first();
      wait_load_transfer(middle_channel_beat());
      #(period_ns * (4.0 * random_fraction()));
      fabric_reset_alone(resent);
      if (!resent)
        error("the fabric reset case needs a frame that the node has opened");
      finish_case();
    end else begin
      start_case();
      wait_load_transfer(middle_channel_beat());
      #(period_ns * (4.0 * random_fraction()));
      pulse_core_reset(1'b0);
      finish_case();
    end

    // Core reset alone while chain words leave the node
    start_case();
    wait_output(BLOCK_WORDS / 2);
    #(period_ns * random_fraction());
    pulse_core_reset(1'b0);
    finish_case();
  endtask

  // --------------------------------------------------------------------------
  // A neighbour or the node itself leaves in mid-block
  // --------------------------------------------------------------------------

  // Words issued into tile 0 in this frame, counted as the credits that
  // their FIFO entries return after the reload of eight
  function automatic int issued_words();
    return int'(credit_total - credit_mark) - LINK_CREDITS;
  endfunction

  task automatic wait_issued(int count);
    longint start = cycle;
    @(posedge core_clk);
    while (issued_words() < count) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error($sformatf("the node issued %0d of %0d words", issued_words(), count));
        dump_state();
        finish_fail();
      end
    end
  endtask

  function automatic bit levels_up();
    return {chain_in_sender_up, chain_in_receiver_up, chain_out_sender_up, chain_out_receiver_up} === 4'b1111;
  endfunction

  // The sources of the abandoned frame stop. The load master ends its open
  // packet and the upstream node sends nothing more of its own frame once it
  // has seen the fall. The priors source knows nothing of the abort, so it
  // holds the beat that it offers until the controller resets it. The watch
  // stops at the fall and starts again at the resend.
  task automatic abandon_sources();
    out_check          = 1'b0;
    out_abandoned      = 1'b1;
    out_grace_end      = cycle + LEVEL_DELAY + 3;
    watch_armed        = 1'b0;
    prior_fall_offered = 1'b0;
    prior_fall_beat    = -1;
    load_gap_left      = 0;
    if (load_tvalid === 1'b1 || !load_closed) load_limit = packet_end(load_next) + 1;
    else load_limit = load_next;
  endtask

  // The controller resets the priors source and then resends, so every
  // source starts the next frame from its first beat or word and offers a
  // transfer in the first cycle after the restart.
  task automatic restart_sources();
    if (prior_fall_offered) begin
      if (prior_next != prior_fall_beat)
        error($sformatf("prior beat %0d, offered when prior_tready fell, was taken with no frame open", prior_fall_beat));
      else
        note($sformatf("prior beat %0d of block %0d, iteration %0d, held from the fall of prior_tready to the source reset",
                       prior_fall_beat % BLOCK_BEATS, (prior_fall_beat / BLOCK_BEATS) % frame_blocks[0],
                       prior_fall_beat / (BLOCK_BEATS * frame_blocks[0])));
    end else if (prior_hold_due) begin
      error("no prior beat was on offer when prior_tready fell");
    end
    prior_hold_due = 1'b0;
    prior_withdraw = 1'b1;
    prior_gap_left = 0;
    prior_next     = frame_prior_start[resend_frame];
    prior_limit    = prior_count;
    us_gap_left    = 0;
    us_next        = frame_in_start[resend_frame];
    us_limit       = chain_in_count;
    out_abandoned  = 1'b0;
    out_next       = frame_out_start[resend_frame];
    out_limit      = chain_out_count;
    out_check      = 1'b1;
    if (load_next < load_limit || load_tvalid === 1'b1) begin
      note("load master still in its interrupted packet at the restart");
      wait_load_idle();
    end
    load_gap_left  = 0;
    load_next      = frame_load_start[resend_frame];
    load_limit     = load_count;
    arm_watch();
    if (config_reference >= 0) time_config();
  endtask

  // Both end levels high for END_WAIT cycles in a row, then the resend. The
  // node's own outer levels stand in for the two ends of the chain, which
  // the falls at the neighbours have already reached.
  task automatic await_resend(longint start);
    int high = 0;
    while (out_abandoned) begin
      @(posedge core_clk);
      if (core_rst_n && cycle > start + LEVEL_DELAY + 2 && prior_tready !== 1'b0)
        error($sformatf("prior_tready %b after the node abandoned its frame", prior_tready));
      high = (chain_in_receiver_up === 1'b1 && chain_out_sender_up === 1'b1) ? high + 1 : 0;
      if (high >= END_WAIT) restart_sources();
      if (cycle - start > HOLD_LIMIT + 200) begin
        error("the node's levels did not stay high after the abort");
        dump_state();
        finish_fail();
      end
    end
  endtask

  task automatic depart(int kind);
    longint start;
    int     down;

    // The leaving node stays away for at least its own minimum reset
    down = 20 + random_below(24);
    start = cycle;
    abandon_sources();
    case (kind)
      LEAVE_UPSTREAM: begin
        us_limit = us_next;
        us_up = 1'b0;
        wait_cycles(down);
        us_up = 1'b1;
      end
      LEAVE_DOWNSTREAM: begin
        ds_up = 1'b0;
        for (int i = 0; i < down; i++) begin
          @(posedge core_clk);
          if (chain_in_receiver_up !== 1'b1) us_limit = us_next;
        end
        ds_up = 1'b1;
      end
      default: begin
        #(period_ns * random_fraction());
        us_limit       = us_next;
        own_core_reset();
      end
    endcase

    // No frame is open until the next CONFIG, so prior_tready stays low
    await_resend(start);
    while (!levels_up()) begin
      @(posedge core_clk);
      if (cycle - start > HOLD_LIMIT + 200) begin
        error("link levels did not come back after the abort");
        dump_state();
        finish_fail();
      end
    end
    note($sformatf("link up again and the frame resent %0d cycles after the leave", cycle - start));

    // The next frame cannot pop a word this early, so every credit since the
    // link came up is part of the reload.
    wait_cycles(30);
    if (credit_total - credit_mark != LINK_CREDITS)
      error($sformatf("%0d credits granted after the restart, expected eight with the FIFO empty", credit_total - credit_mark));
  endtask

  task automatic leave(int kind, int target, bit between);
    string who;
    wait_issued(target);
    if (between) begin
      wait_cycles(40);
      if (issued_words() != target)
        note($sformatf("issue went on to word %0d between blocks", issued_words()));
    end
    case (kind)
      LEAVE_UPSTREAM: who = "upstream node";
      LEAVE_NODE:     who = "node";
      default:        who = "downstream node";
    endcase
    note($sformatf("%s leaves after %0d issued words, %0d compared on chain_out", who, issued_words(), out_next));
    depart(kind);
  endtask

  task automatic run_aborts();
    load_gap_percent  = 10;
    prior_gap_percent = 10;
    us_gap_percent    = 0;
    ds_mode           = POP_FREE;
    abort_checks      = 1'b1;
    late_power_up();

    read_case("late_load");
    if (frame_count != 1 || frame_blocks[0] < 3 || frame_head[0] != 0 || case_expects_error()) begin
      error("the abort run needs one frame of three or more blocks with chain input and no error");
      finish_fail();
    end

    // Each kind at words 0, 40 and 79 of block 1 and between blocks 1 and 2,
    // then the frame after the last abort runs to its end. Block 0 has left
    // the downstream node by then, so an abort and not a core reset of the
    // whole chain restarts the frame.
    for (int kind = 0; kind < 3; kind++) begin
      int order = (kind == 0) ? LEAVE_UPSTREAM : (kind == 1) ? LEAVE_DOWNSTREAM : LEAVE_NODE;
      credit_mark = credit_total - LINK_CREDITS;
      start_case();
      if (kind == 0) time_config();
      leave(order, BLOCK_WORDS + 1, 1'b0);
      leave(order, BLOCK_WORDS + 41, 1'b0);
      leave(order, 2 * BLOCK_WORDS, 1'b0);
      leave(order, 2 * BLOCK_WORDS, 1'b1);
      finish_case();
    end

    absorbed_reset(1'b0);
    absorbed_reset(1'b1);
    held_prior_abort();
    slow_load_resend();
    presented_config_abort();
    held_config_fabric_reset();
    resent_config_fabric_reset();
    second_frame_abort();
    hidden_fall_resend();
    held_reset_during_watch();
  endtask

  // Both neighbours go into reset and stay there while the controller
  // resends. The node takes its CONFIG and either all of block 0 or only
  // part of its prior beats, and is then reset itself.
  task automatic absorbed_reset(bit before_priors);
    longint start;

    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    note("both neighbours enter reset");
    start = cycle;
    abandon_sources();
    us_limit = us_next;
    us_up    = 1'b0;
    ds_up    = 1'b0;
    await_resend(start);
    watched_stall(before_priors ? 8 + random_below(24) : BLOCK_BEATS);
  endtask

  // Both neighbours leave their power-up reset late. After power-up the
  // controller waits for both end levels as after a fall and sends the
  // first frame as a resend, with its watch. The second frame's CONFIG
  // waits until block 0 has left, so the node, which comes up without a
  // frame after its reset, cannot apply it.
  task automatic late_power_up();
    longint start = cycle;
    int     high  = 0;

    read_case("next_frame");
    if (frame_count < 2 || frame_head[0] != 0 || frame_head[1] != 0) begin
      error("the late power-up case needs two frames with chain input");
      finish_fail();
    end

    while (high < END_WAIT) begin
      @(posedge core_clk);
      high = (chain_in_receiver_up === 1'b1 && chain_out_sender_up === 1'b1) ? high + 1 : 0;
      if (cycle - start > HOLD_LIMIT + 200) begin
        error("the node's levels did not rise after power-up");
        dump_state();
        finish_fail();
      end
    end
    if (us_up || ds_up) begin
      error("the late power-up case needs both neighbours in reset from power-up on");
      finish_fail();
    end
    note("first frame sent with both neighbours still in their power-up reset");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    arm_watch();
    watched_stall(20);
  endtask

  // The node has taken its CONFIG and target prior beats of block 0 while
  // both neighbours are held in reset, and is then reset itself. Its falls
  // meet levels that are already low, so it comes up without a frame and
  // stalls the chain once the neighbours are up. Only the controller's
  // watch on block 0 can end the stall, by resetting every node and
  // resending.
  task automatic watched_stall(int target);
    longint start;
    longint last_beat;
    int     beats;
    bit     before_priors = target < BLOCK_BEATS;

    watch_expected = 1'b1;
    start = cycle;
    while (load_next <= frame_load_start[0] || prior_next < target
           || (!before_priors && load_next <= block0_load_end)) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("the node did not take its CONFIG and block 0's beats with both neighbours in reset");
        dump_state();
        finish_fail();
      end
    end
    #(period_ns * random_fraction());
    own_core_reset();
    if (before_priors && prior_next >= BLOCK_BEATS)
      error($sformatf("the node took all %0d prior beats of block 0 before its reset", BLOCK_BEATS));
    note($sformatf("node reset alone after its CONFIG, %0d prior beats and %0d load beats, both neighbours in reset",
                   prior_next, load_next));
    wait_cycles(40);

    // Eight words of block 0 fill the chain FIFO, and nothing more moves
    us_up = 1'b1;
    ds_up = 1'b1;
    wait_cycles(200);
    if (credit_total - credit_mark != LINK_CREDITS || us_next != LINK_CREDITS || out_next != 0)
      error($sformatf("node without a frame granted %0d credits, took %0d words and sent %0d, expected 8, 8 and none",
                      credit_total - credit_mark, us_next, out_next));
    // The node may still take load beats here, each of which restarts the
    // watch, so the bound also runs from the last beat. The extra cycle
    // covers the order of this loop and the watch at one clock edge.
    start     = cycle;
    last_beat = cycle;
    beats     = load_next + prior_next;
    while (!watch_expired) begin
      @(posedge core_clk);
      if (load_next + prior_next != beats) begin
        beats     = load_next + prior_next;
        last_beat = cycle;
      end
      if (prior_tready !== 1'b0)
        error($sformatf("prior_tready %b on a node that came up without a frame", prior_tready));
      if (cycle - start > WATCH_CYCLES && cycle - last_beat > WATCH_CYCLES + 1) begin
        error("the controller's watch on block 0 did not expire on the stalled chain");
        dump_state();
        finish_fail();
      end
    end
    if (credit_total - credit_mark != LINK_CREDITS || us_next != LINK_CREDITS || out_next != 0 || status_error !== 1'b0)
      error($sformatf("stalled chain moved: %0d credits, %0d words in, %0d out, status_error %b",
                      credit_total - credit_mark, us_next, out_next, status_error));
    watch_expected = 1'b0;

    // Both resets of every node, with the load sources, then the frame again
    us_up = 1'b0;
    ds_up = 1'b0;
    pulse_core_reset(1'b1);
    us_up = 1'b1;
    ds_up = 1'b1;
    arm_watch();
    time_config();
    finish_case();
  endtask

  // The next frame's CONFIG is presented while the node is in its own core
  // reset, so the port cannot take it, and the node's falls reach the
  // controller. The controller cannot withdraw the beat, so it pulses both
  // resets of every node, which resets the load sources too, and resends
  // the frame and then the next one.
  task automatic presented_config_abort();
    longint start;

    read_case("next_frame");
    if (frame_count < 2 || frame_head[0] != 0 || frame_head[1] != 0) begin
      error("the presented CONFIG case needs two frames with chain input");
      finish_fail();
    end
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    load_limit = frame_load_start[1];
    wait_output(BLOCK_WORDS + 1);
    wait_load_idle();

    #(period_ns * random_fraction());
    status_allowed = 1'b1;
    core_rst_n     = 1'b0;
    start = cycle;
    while (load_tready !== 1'b0) begin
      @(posedge fabric_clk);
      if (cycle - start > 20) begin
        error("load_tready stayed high in the node's core reset");
        finish_fail();
      end
    end
    load_limit = frame_load_start[1] + 1;
    while (load_tvalid !== 1'b1) begin
      @(posedge fabric_clk);
      if (cycle - start > 40) begin
        error("the load source did not present the next CONFIG");
        finish_fail();
      end
    end
    note($sformatf("node reset with the next frame's CONFIG presented, %0d chain_out words compared", out_next));

    // The node's falls reach the controller, which pulses at once
    wait_cycles(4);
    us_up = 1'b0;
    ds_up = 1'b0;
    pulse_core_reset(1'b1);
    us_up = 1'b1;
    ds_up = 1'b1;
    arm_watch();
    time_config();
    finish_case();
  endtask

  // The priors source offers a beat in mid-block when the abort drops
  // prior_tready, holds it until the controller resets it, and the frame
  // after the abort must still be bit exact.
  task automatic held_prior_abort();
    longint start;

    read_case("workload");
    if (frame_iterations[0] < 2 || frame_head[0] != 0) begin
      error("the held prior case needs a frame of two iterations with chain input");
      finish_fail();
    end
    prior_gap_percent = 0;
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    start = cycle;
    while (!(prior_tvalid === 1'b1 && prior_tready === 1'b1 && prior_next % BLOCK_BEATS >= 16 && prior_next % BLOCK_BEATS < 32)) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("no prior beat in mid-block after block 0 had left");
        dump_state();
        finish_fail();
      end
    end
    prior_hold_due = 1'b1;
    depart(LEAVE_UPSTREAM);
    finish_case();
    prior_gap_percent = 10;
  endtask

  // A resend with a slow load source. Block 0's samples come after the
  // channel packets of the other blocks, more than a watch period after
  // block 0's channel packet, while the node keeps taking beats. The watch
  // must not expire, because the chain would finish.
  task automatic slow_load_resend();
    longint start;
    int     channel_end;
    int     samples_start;
    longint channel_taken;
    int     gap_percent = load_gap_percent;
    int     gap_max     = load_gap_max;

    read_case("late_load");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    load_gap_percent = 100;
    load_gap_max     = 80;
    depart(LEAVE_UPSTREAM);

    channel_end   = packet_end(first_packet_of_type(2, 0));
    samples_start = first_packet_of_type(3, 0);
    start = cycle;
    while (load_next <= channel_end) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("the slow load source did not deliver block 0's channel packet");
        dump_state();
        finish_fail();
      end
    end
    channel_taken = cycle;
    while (load_next <= samples_start) begin
      @(posedge core_clk);
      if (cycle - channel_taken > 4 * WATCH_CYCLES) begin
        error("the slow load source did not reach block 0's samples");
        dump_state();
        finish_fail();
      end
    end
    if (cycle - channel_taken <= WATCH_CYCLES)
      error($sformatf("block 0's samples came %0d cycles after its channel packet, expected more than %0d",
                      cycle - channel_taken, WATCH_CYCLES));
    note($sformatf("block 0's samples taken %0d cycles after its channel packet", cycle - channel_taken));
    load_gap_percent = gap_percent;
    load_gap_max     = gap_max;
    finish_case();
  endtask

  // The node takes the next frame's CONFIG while its frame still takes
  // priors, so prior_tready is high after the CONFIG was taken although the
  // CONFIG waits at the parser. A fabric reset of the node alone loses it.
  // No prior beat of the next frame has been taken, so the controller
  // pulses both resets of every node and sends both frames again.
  task automatic held_config_fabric_reset();
    longint start;
    int     beats;
    bit     resent;

    read_case("next_frame");
    if (frame_count < 2 || frame_head[0] != 0 || frame_head[1] != 0) begin
      error("the held CONFIG case needs two frames with chain input");
      finish_fail();
    end
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_load_transfer(frame_load_start[1]);
    beats = prior_next;
    start = cycle;
    while (prior_next == beats) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("no prior beat of the first frame after the node took the second CONFIG");
        dump_state();
        finish_fail();
      end
    end
    if (prior_next > frame_prior_start[1])
      error("the first frame's priors had all been taken when the second CONFIG was");
    note($sformatf("fabric reset with the second CONFIG taken and prior beat %0d of the first frame taken after it", prior_next - 1));
    #(period_ns * random_fraction());
    fabric_reset_alone(resent);
    if (resent)
      error("the controller judged the second frame opened before any of its prior beats");
    time_config();
    finish_case();
  endtask

  // After an abort the node has taken prior beats of the frame, which is
  // resent. A fabric reset of the node alone comes while the resent CONFIG
  // crosses the load FIFO. Only prior beats taken since that CONFIG was
  // presented count, and there are none, so the controller pulses both
  // resets of every node.
  task automatic resent_config_fabric_reset();
    longint start;
    bit     resent;

    read_case("late_load");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    start = cycle;
    abandon_sources();
    us_limit = us_next;
    us_up    = 1'b0;
    wait_cycles(20 + random_below(24));
    us_up = 1'b1;
    await_resend(start);
    wait_load_transfer(frame_load_start[0]);
    #(period_ns * 2.0 * random_fraction());
    note($sformatf("fabric reset alone while the resent CONFIG crosses, %0d prior beats taken since the resend",
                   prior_next - frame_prior_start[0]));
    fabric_reset_alone(resent);
    if (resent)
      error("the controller judged the resent frame opened by prior beats taken before the resend");
    time_config();
    finish_case();
  endtask

  // The node has finished the first frame and sends the second when the
  // downstream node is reset. The first frame's last block may not have
  // reached the controller, and the second frame's CONFIG has been
  // presented, so the controller pulses both resets of every node and
  // resends from the first frame.
  task automatic second_frame_abort();
    read_case("next_frame");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(frame_out_start[1] + 1);
    #(period_ns * random_fraction());
    note($sformatf("downstream node reset with %0d words of the second frame sent", out_next - frame_out_start[1]));
    ds_up = 1'b0;
    wait_cycles(12);
    us_up = 1'b0;
    pulse_core_reset(1'b1);
    us_up = 1'b1;
    ds_up = 1'b1;
    arm_watch();
    time_config();
    finish_case();
  endtask

  // Block 0 has left when the downstream node is reset and held, so the
  // frame is resent without a pulse, and the node takes its CONFIG and part
  // of block 0's beats. A node beyond the held one is then reset. Its fall
  // reaches the controller but not this node, whose frame stays open.
  // Block 0 has not left since the resend, so the controller pulses both
  // resets of every node instead of sending the node its CONFIG again.
  task automatic hidden_fall_resend();
    longint start;

    read_case("late_load");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    note("downstream node held in reset after block 0 has left");
    start = cycle;
    abandon_sources();
    ds_up = 1'b0;
    await_resend(start);
    start = cycle;
    while (load_next <= frame_load_start[0] || prior_next < 8) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("the node did not take the resent CONFIG and block 0's priors");
        dump_state();
        finish_fail();
      end
    end
    note($sformatf("a node beyond the held one is reset, %0d prior beats taken since the resend", prior_next));
    us_up = 1'b0;
    pulse_core_reset(1'b1);
    us_up = 1'b1;
    arm_watch();
    wait_cycles(100);
    ds_up = 1'b1;
    time_config();
    finish_case();
  endtask

  // The node is held in core reset for 3,000 cycles while the watch runs
  // after a resend. The controller stops its watch at the fall, and block 0
  // has not left since the resend, so it pulses both resets of the other
  // nodes and the load sources at once and resends when the node is up.
  task automatic held_reset_during_watch();
    longint start;

    read_case("late_load");
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    wait_output(BLOCK_WORDS);
    depart(LEAVE_UPSTREAM);
    if (!watch_armed || out_next >= BLOCK_WORDS)
      error("the held reset case needs a watch that runs after a resend");
    note("node held in core reset for 3,000 cycles while the watch runs");
    status_allowed = 1'b1;
    core_rst_n     = 1'b0;
    us_limit       = us_next;
    abandon_sources();
    load_limit     = load_next;
    us_up          = 1'b0;
    ds_up          = 1'b0;
    fabric_rst_n   = 1'b0;
    #(reset_ns);
    fabric_rst_n   = 1'b1;
    us_up          = 1'b1;
    ds_up          = 1'b1;
    wait_cycles(3000);
    core_rst_n      = 1'b1;
    status_allowed  = 1'b0;
    status_reported = 1'b0;
    await_resend(cycle);
    time_config();
    finish_case();
  endtask

  // --------------------------------------------------------------------------
  // Credits and link levels
  // --------------------------------------------------------------------------

  task automatic wait_chain_in_quiet(int quiet);
    int     silent = 0;
    longint start = cycle;
    while (silent < quiet) begin
      @(posedge core_clk);
      silent = (chain_in_credit === 1'b1 || chain_out_valid === 1'b1) ? 0 : silent + 1;
      if (cycle - start > STALL_LIMIT) begin
        error("the chain never came to rest under a downstream stall");
        dump_state();
        finish_fail();
      end
    end
  endtask

  task automatic downstream_restart();
    int saved_mode = ds_mode;
    ds_up = 1'b0;
    wait_cycles(24);
    ds_mode = POP_FROZEN;
    ds_pop_requests = 0;
    ds_up = 1'b1;
    wait_cycles(100);
    ds_mode = saved_mode;
  endtask

  task automatic upstream_restart();
    us_up = 1'b0;
    wait_cycles(16 + random_below(16));
    us_up = 1'b1;
  endtask

  // The node as the last node, reset while the controller's receiver
  // holds the eight words from offset words after the start of the second
  // frame on and takes none. At the fall of chain_out_sender_up the receiver
  // keeps the words of finished frames and drops those of the frame that
  // will be resent, and it grants its free entries, eight at most, when the
  // level rises. The node must send exactly that many words while the
  // receiver pops nothing. The words then wait untaken, once for longer
  // than a watch period, which holds the controller's watch. Before block 0
  // of the frame has left, the controller pulses both resets of every node,
  // and otherwise the node's own reset aborts.
  task automatic last_node_reset(int offset, bit long_hold);
    longint start;
    int     first_word;
    int     frame;
    int     kept;
    int     reload;

    read_case("next_frame");
    if (frame_count < 2 || frame_head[0] != 0 || frame_head[1] != 0) begin
      error("the last node case needs two frames with chain input");
      finish_fail();
    end
    first_word = frame_out_start[1] + offset;
    frame      = frame_of_output(first_word + LINK_CREDITS);
    kept  = frame_out_start[frame] > first_word ? frame_out_start[frame] - first_word : 0;
    credit_mark = credit_total - LINK_CREDITS;
    start_case();
    ds_mode         = POP_FREE;
    ds_pop_requests = 0;
    ds_sequence     = -1;
    ds_controller   = 1'b1;
    ds_freeze_word  = first_word;
    ds_freeze_due   = 1'b1;
    start = cycle;
    while (ds_freeze_due || ds_occupancy < LINK_CREDITS) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        error("the controller's receiver never filled");
        dump_state();
        finish_fail();
      end
    end

    ds_dropped   = -1;
    ds_kept      = -1;
    ds_reload    = -1;
    resend_frame = frame;
    #(period_ns * random_fraction());
    note($sformatf("last node reset with words %0d to %0d in the receiver", first_word, first_word + LINK_CREDITS - 1));
    if (first_word + LINK_CREDITS < frame_out_start[frame] + BLOCK_WORDS) begin
      us_up = 1'b0;
      pulse_core_reset(1'b1);
      us_up = 1'b1;
      arm_watch();
      time_config();
    end else begin
      depart(LEAVE_NODE);
    end
    if (ds_dropped != LINK_CREDITS - kept || ds_kept != kept)
      error($sformatf("receiver dropped %0d words of the resent frame and kept %0d of finished frames, expected %0d and %0d",
                      ds_dropped, ds_kept, LINK_CREDITS - kept, kept));
    start = cycle;
    while (ds_reload < 0) begin
      @(posedge core_clk);
      if (cycle - start > HOLD_LIMIT + 200) begin
        error("the link to the controller's receiver did not come up after the reset");
        dump_state();
        finish_fail();
      end
    end
    reload = ds_entries - ds_kept;
    if (reload > LINK_CREDITS) reload = LINK_CREDITS;
    if (ds_reload != reload)
      error($sformatf("receiver loaded %0d credits with %0d entries free", ds_reload, ds_entries - ds_kept));
    note($sformatf("receiver dropped %0d words of the resent frame, kept %0d and loaded %0d credits",
                   ds_dropped, ds_kept, ds_reload));

    wait_output(frame_out_start[frame] + ds_reload);
    wait_cycles(long_hold ? WATCH_CYCLES + 500 : 100);
    if (out_next != frame_out_start[frame] + ds_reload)
      error($sformatf("node sent %0d words on the %0d credits of the reload", out_next - frame_out_start[frame], ds_reload));
    if (ds_occupancy != ds_kept + ds_reload)
      error($sformatf("controller's receiver holds %0d words, expected %0d", ds_occupancy, ds_kept + ds_reload));
    ds_mode = POP_FREE;
    finish_case();
    wait_cycles(20);
    if (ds_delivered != chain_out_count)
      error($sformatf("controller's receiver handed on %0d of %0d words", ds_delivered, chain_out_count));
    ds_controller = 1'b0;
  endtask

  task automatic run_credits();
    // Any frame of three blocks serves, as long as its stimulus holds no error
    read_case("late_load");
    us_gap_percent = 0;

    // Eight credits at the start, then none while the chain fills up
    ds_mode = POP_FROZEN;
    ds_pop_requests = 0;
    start_case();
    time_config();
    wait_output(LINK_CREDITS);
    wait_chain_in_quiet(120);
    if (out_next != LINK_CREDITS)
      error($sformatf("node sent %0d words on eight credits", out_next));
    if (us_count != 0 || us_next >= us_limit)
      note($sformatf("chain input FIFO not full under the stall: upstream holds %0d credits, sent %0d words", us_count, us_next));

    // Long downstream stalls and upstream gaps
    ds_mode = POP_RANDOM;
    ds_stall_percent = 4;
    ds_stall_max = 30;
    us_gap_percent = 10;
    us_gap_max = 12;
    wait_output(out_next + 40);
    ds_mode = POP_FROZEN;
    wait_cycles(160);
    ds_mode = POP_RANDOM;
    wait_output(out_next + 40);

    // Each neighbour leaves while the chain is stalled with words in the
    // FIFO. The abort empties it, so the reload grants exactly eight credits,
    // and the frame starts again.
    abort_checks = 1'b1;
    ds_mode = POP_FROZEN;
    ds_pop_requests = 0;
    wait_chain_in_quiet(40);
    depart(LEAVE_UPSTREAM);
    ds_mode = POP_RANDOM;
    wait_output(out_next + 60);
    depart(LEAVE_DOWNSTREAM);
    wait_output(out_next + 60);
    ds_mode = POP_FREE;
    us_gap_percent = 0;
    finish_case();
    last_node_reset(-LINK_CREDITS / 2, 1'b1);
    last_node_reset(BLOCK_WORDS - LINK_CREDITS / 2, 1'b0);

    // A controller's receiver of 16 entries loads no more than eight
    // credits, and its held words hold the watch with entries still free
    ds_entries = 2 * LINK_CREDITS;
    last_node_reset(-LINK_CREDITS / 2, 1'b1);
    ds_entries = LINK_CREDITS;

    // Restarts at either end with no frame open
    downstream_restart();
    upstream_restart();
    wait_cycles(40);
    if (us_count != LINK_CREDITS)
      error($sformatf("upstream holds %0d credits after restarts at rest, expected eight", us_count));

    // Ninth credit at rest
    wait_cycles(40);
    if (status_error !== 1'b0) error("status_error set before the ninth credit");
    status_allowed  = 1'b1;
    ds_extra_credit = 1'b1;
    wait_cycles(12);
    if (status_error !== 1'b1) error("a ninth credit on chain_out_credit did not set status_error");

    // A word beyond the credits, with no frame open so that nothing pops
    quiet_core_reset();
    us_next  = 0;
    us_limit = LINK_CREDITS + 1;
    wait_cycles(60);
    if (us_next != LINK_CREDITS || us_count != 0)
      error($sformatf("upstream sent %0d words on the credits after a core reset", us_next));
    if (status_error !== 1'b0) error("status_error set with eight words in the chain input FIFO");
    status_allowed = 1'b1;
    us_force_word  = 1'b1;
    wait_cycles(12);
    if (status_error !== 1'b1) error("a word at a full chain input FIFO did not set status_error");
  endtask

  // --------------------------------------------------------------------------
  // Workload and figures
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int  blocks;
    int  period;
    int  latency_index;
    int  latency;
    int  first;
    int  last;
    int  block_cycles;

    read_case("workload");
    load_gap_percent  = 10;
    load_gap_max      = 2;
    prior_gap_percent = 10;
    prior_gap_max     = 2;
    us_gap_percent    = 0;
    ds_mode           = POP_FREE;

    blocks = frame_blocks[0];
    if (frame_count != 1 || frame_iterations[0] < 2 || blocks < 2 || frame_head[0] != 0) begin
      error("the workload case needs one frame of two or more blocks and iterations with chain input");
      finish_fail();
    end

    // One word in the middle of the last block is held back until the
    // chain input FIFO has long been empty, and then timed alone.
    latency_index = chain_in_count - BLOCK_WORDS / 2;
    start_case();
    us_limit = latency_index;
    wait_output(latency_index);
    wait_cycles(120);
    if (us_count != LINK_CREDITS)
      error($sformatf("upstream holds %0d credits with the chain input FIFO empty", us_count));
    us_limit = latency_index + 1;
    wait_output(latency_index + 1);
    latency = int'(out_cycle[latency_index] - in_cycle[latency_index]);
    us_limit = chain_in_count;
    finish_case();

    // Mean distance of the first words of the second iteration's blocks
    period = 16 + 336 / mac_units;
    first  = blocks * BLOCK_WORDS;
    last   = (2 * blocks - 1) * BLOCK_WORDS;
    block_cycles = int'((out_cycle[last] - out_cycle[first] + blocks - 2) / (blocks - 1));
    for (int b = blocks; b < 2 * blocks; b++)
      $display("node_tb %s: block %0d first chain_out word in cycle %0d", test_name, b, out_cycle[b * BLOCK_WORDS]);

    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE mac_units %0d", mac_units);
    $display("FIGURE chain_latency_cycles %0d", latency);

    if (mac_units < 2 || mac_units > 4)
      error($sformatf("params.hex gives %0d MAC units", mac_units));
    if (out_cycle[last] - out_cycle[first] != longint'(period * (blocks - 1)))
      error($sformatf("blocks of the second iteration are %0d cycles apart in %0d gaps, expected %0d each",
                      out_cycle[last] - out_cycle[first], blocks - 1, period));
    if (latency != 35)
      error($sformatf("chain latency is %0d cycles, expected 35", latency));
  endtask

  // --------------------------------------------------------------------------
  // Ordering cases
  // --------------------------------------------------------------------------

  task automatic run_late_load();
    longint quiet_since;
    int     seen;

    read_case("late_load");
    start_case();
    load_limit = 1;

    // Priors of the first iteration before any channel or sample beat
    quiet_since = cycle;
    seen = prior_next;
    while (prior_next < frame_blocks[0] * BLOCK_BEATS && cycle - quiet_since < 3000) begin
      @(posedge core_clk);
      if (prior_next != seen) begin
        seen = prior_next;
        quiet_since = cycle;
      end
    end
    if (prior_next < frame_blocks[0] * BLOCK_BEATS)
      note($sformatf("node took %0d of %0d first-iteration prior beats before the channels", prior_next, frame_blocks[0] * BLOCK_BEATS));
    wait_cycles(200);
    if (out_next != 0)
      error("chain_out words before any channel or sample was loaded");
    load_limit = load_count;
    finish_case();
  endtask

  task automatic run_next_frame();
    int trigger;

    read_case("next_frame");
    if (frame_count < 2) begin
      error("the next_frame case holds one frame");
      finish_fail();
    end

    // Second CONFIG once the first frame's last iteration is under way
    start_case();
    load_limit = frame_load_start[1];
    trigger = frame_out_start[0] + (frame_blocks[0] * (frame_iterations[0] - 1) - 1) * BLOCK_WORDS + 1;
    if (trigger < 1) trigger = 1;
    prior_watch = frame_prior_start[1];
    wait_output(trigger);
    load_limit = load_count;

    // While the first frame's last block drains, the held CONFIG and a full
    // load FIFO keep the port from taking more beats.
    wait_output(frame_out_start[1] - BLOCK_WORDS + 1);
    if (load_next - frame_load_start[1] > 12)
      error($sformatf("load port took %0d beats from the second CONFIG on before the first frame ended",
                      load_next - frame_load_start[1]));
    else
      $display("node_tb %s: %0d load beats taken from the second CONFIG on while the first frame ran",
               test_name, load_next - frame_load_start[1]);
    finish_case();

    // The second frame's priors wait for its CONFIG, which waits for the
    // first frame's last chain word to leave tile 15.
    trigger = frame_out_start[1] - 1;
    if (prior_watch_cycle < out_cycle[trigger] - 4)
      error($sformatf("first prior beat of the second frame taken in cycle %0d, before the first frame ended in cycle %0d",
                      prior_watch_cycle, out_cycle[trigger]));
    else
      $display("node_tb %s: first frame ended in cycle %0d, second frame's first prior beat taken in cycle %0d",
               test_name, out_cycle[trigger], prior_watch_cycle);
  endtask

  task automatic run_stalls();
    read_case("workload");
    load_gap_percent  = 25;
    load_gap_max      = 4;
    prior_gap_percent = 25;
    prior_gap_max     = 4;
    us_gap_percent    = 10;
    us_gap_max        = 12;
    ds_mode           = POP_RANDOM;
    ds_stall_percent  = 2;
    ds_stall_max      = 40;
    start_case();
    finish_case();
  endtask

  task automatic run_head();
    logic [127:0] config_header;
    logic [127:0] samples_header;
    int           extra;
    int           extra_end;
    int           channel;
    int           channel_end;

    read_case("head");
    us_up = 1'b0;
    config_header  = load_beats[frame_load_start[0]][127:0];
    samples_header = load_beats[first_packet_of_type(3, 0)][127:0];
    extra = load_count;

    // Bad load packets, each after a core reset
    for (int kind = 0; kind < 5; kind++) begin
      quiet_core_reset();
      case (kind)
        0: extra_end = put_packet(extra, 128'h7, 3);
        1: extra_end = put_packet(extra, {samples_header[127:9], 5'd25, samples_header[3:0]}, 19);
        2: extra_end = put_packet(extra, {config_header[127:9], 5'd0, config_header[3:0]}, 1);
        3: extra_end = put_packet(extra, config_header, 2);
        default: extra_end = put_packet(extra, {config_header[127:4], 4'd2}, 26);
      endcase
      status_allowed = 1'b1;
      play_load(extra, extra_end);
      expect_status($sformatf("bad load packet %0d (header %h, %0d beats)", kind, load_beats[extra][127:0], extra_end - extra));
    end

    // A short CHANNEL packet marks nothing as written: block 1 waits for
    // the full packet, which is held back until block 0 is long done. The
    // priors carry prior_tlast on beat 10 and none on beat 47, and the count
    // of 48 beats still makes the block.
    quiet_core_reset();
    read_case("head");
    channel     = first_packet_of_type(2, first_packet_of_type(2, 0) + 1);
    channel_end = packet_end(channel) + 1;
    for (int i = 0; i < 10; i++) load_beats[extra + i] = {i == 9, load_beats[channel + i][127:0]};
    prior_beats[10][128] = 1'b1;
    prior_beats[47][128] = 1'b0;
    first_bad_prior = 10;
    start_case();
    play_load(0, channel);
    for (int count = 0; count < 2000 && prior_next <= 10; count++) @(posedge core_clk);
    expect_status("prior_tlast on beat 10");
    first_bad_load = extra;
    play_load(extra, extra + 10);
    play_load(channel_end, load_count);
    wait_output(BLOCK_WORDS);
    wait_cycles(300);
    if (out_next != BLOCK_WORDS)
      error($sformatf("%0d chain_out words before the full CHANNEL packet of block 1", out_next));
    play_load(channel, channel_end);
    finish_case();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("start=%s", start_mode)) start_mode = "";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    void'($urandom(seed));

    reset_ns         = 16.0 * period_ns;
    fabric_offset_ns = period_ns * (0.15 + 0.7 * random_fraction());
    load_gap_percent  = 20;
    load_gap_max      = 4;
    prior_gap_percent = 20;
    prior_gap_max     = 4;
    $display("node_tb %s: seed %0d, core period %0.3f ns, fabric offset %0.3f ns, start %s",
             test_name, seed, period_ns, fabric_offset_ns, start_mode == "" ? "random length" : start_mode);

    // The design's own assertions see random state until the first reset
    // has passed its synchronizers and the tile reset tree.
    // Run aborts starts with both neighbours still in their power-up reset
    $assertoff;
    clocks_on = 1'b1;
    neighbours_late = test_name == "aborts";
    initial_reset();

    case (test_name)
      "workload":   run_workload();
      "resets":     run_resets();
      "credits":    run_credits();
      "late_load":  run_late_load();
      "next_frame": run_next_frame();
      "bad_tag":    play_case("bad_tag");
      "saturation": play_case("saturation");
      "long_frame": play_case("long_frame");
      "head":       run_head();
      "stalls":     run_stalls();
      "aborts":     run_aborts();
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    endcase

    wait_cycles(20);
    if (error_count != 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

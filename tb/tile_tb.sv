// ============================================================================
// tile_tb.sv  Self-checking testbench of stilbite_tile
// ============================================================================

`timescale 1ns/1ps

module tile_tb;

  localparam int MAX_CYCLES = 4096;
  localparam int MAX_WORDS  = 1024;
  localparam int MAX_BLOCKS = MAX_WORDS / 80;
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 8;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string case_name;
  string stall_name;
  real   period_ns;
  int    seed;
  int    restart_at;

  // none 0, random 1, burst 2
  int    stall_mode;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0]  params        [0:3];
  logic [256:0] ring_in_mem   [0:MAX_CYCLES-1];
  logic [256:0] ring_out_mem  [0:MAX_CYCLES-1];
  logic [255:0] chain_in_mem  [0:MAX_WORDS-1];
  logic [255:0] chain_out_mem [0:MAX_WORDS-1];

  int ring_cycles;
  int chain_words;
  int blocks;
  int config_cycle [0:MAX_BLOCKS-1];

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  logic         running;
  logic         restarted;
  int           reset_left;
  int           errors;
  int           cycle;
  int           ends_seen;
  int           feed_index;
  int           feed_cycle [0:MAX_WORDS-1];
  int           receive_index;
  int           latency_min;
  int           latency_max;
  int           latency_count;
  logic         word_seen;
  int           burst_left;
  logic         burst_level;
  logic         relief;
  int           quiet_cycles;
  logic         out_held;
  logic [255:0] out_held_data;
  logic         in_held;
  logic [255:0] in_held_data;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [3:0]   tile_user;
  logic         ring_in_valid;
  logic [255:0] ring_in_data;
  logic         ring_out_valid;
  logic [255:0] ring_out_data;
  logic         chain_in_valid;
  logic [255:0] chain_in_data;
  logic         chain_in_stop;
  logic         chain_out_valid;
  logic [255:0] chain_out_data;
  logic         chain_out_stop;

  stilbite_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tile_user       (tile_user),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_stop   (chain_in_stop),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_stop  (chain_out_stop)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Setup and reset
  // --------------------------------------------------------------------------
  initial begin
    running = 1'b0;
    restarted = 1'b0;
    reset_left = RESET_CYCLES;
    errors = 0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    core_rst_n = 1'b0;
    tile_user = 4'd0;

    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("stall=%s", stall_name)) stall_name = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("restart=%d", restart_at)) restart_at = -1;
    case (stall_name)
      "none":   stall_mode = 0;
      "random": stall_mode = 1;
      "burst":  stall_mode = 2;
      default: begin
        $display("BENCH FAIL unknown stall pattern %s", stall_name);
        $error("unknown stall pattern");
        $finish;
      end
    endcase

    $readmemh({"tests/cases/tile_", case_name, "/params.hex"}, params);
    $readmemh({"tests/cases/tile_", case_name, "/ring_in.hex"}, ring_in_mem);
    $readmemh({"tests/cases/tile_", case_name, "/ring_out.hex"}, ring_out_mem);
    $readmemh({"tests/cases/tile_", case_name, "/chain_in.hex"}, chain_in_mem);
    $readmemh({"tests/cases/tile_", case_name, "/chain_out.hex"}, chain_out_mem);
    if (int'(params[1]) != stilbite_pkg::MAC_UNITS) begin
      $display("BENCH FAIL case %s is for MAC_UNITS %0d, the package has %0d", case_name, params[1], stilbite_pkg::MAC_UNITS);
      $error("case does not match MAC_UNITS");
      $finish;
    end
    tile_user = params[0][3:0];
    ring_cycles = int'(params[2]);
    chain_words = int'(params[3]);
    blocks = chain_words / 80;
    if (^params[3] === 1'bx || ring_cycles > MAX_CYCLES || chain_words > MAX_WORDS || chain_words % 80 != 0) begin
      $display("BENCH FAIL case %s is missing or too large", case_name);
      $error("bad case files");
      $finish;
    end

    // CONFIG cycle of every block, for the chain deadline
    begin
      int found;
      found = 0;
      for (int t = 0; t < ring_cycles; t++) begin
        if (ring_in_mem[t][256] && ring_in_mem[t][15:13] == 3'd1 && found < MAX_BLOCKS) begin
          config_cycle[found] = t;
          found++;
        end
      end
      for (int b = found; b < MAX_BLOCKS; b++) config_cycle[b] = 1 << 30;
    end

    random_state = 32'h9e37_79b9 ^ seed;
    $display("tile_tb: case %s, tile_user %0d, MAC_UNITS %0d, %0d ring cycles, %0d chain words, stall %s, seed %0d",
             case_name, params[0], params[1], ring_cycles, chain_words, stall_name, seed);
  end

  // --------------------------------------------------------------------------
  // Reset, and the optional reset in mid-run after which the case starts again
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        core_rst_n <= 1'b1;
        running <= 1'b1;
      end
    end else if (running && !restarted && cycle == restart_at) begin
      $display("tile_tb: reset in cycle %0d, the case starts again", cycle);
      core_rst_n <= 1'b0;
      running <= 1'b0;
      restarted <= 1'b1;
      reset_left <= RESET_CYCLES;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------
  // At each edge, cycle numbers the cycle that ends there. Outputs sampled at
  // the edge belong to that cycle, and inputs driven at it to the next one.
  always @(posedge core_clk) begin
    if (!running) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring input
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    int next;
    next = running ? cycle + 1 : 0;
    if (next < ring_cycles) begin
      ring_in_valid <= ring_in_mem[next][256];
      ring_in_data <= ring_in_mem[next][255:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring output check
  // --------------------------------------------------------------------------
  task automatic report_ring(int line, logic [256:0] expected, logic actual_valid, logic [255:0] actual);
    if (actual_valid !== expected[256]) begin
      $display("ERROR ring_out cycle %0d (ring_in line %0d): valid expected %0b actual %0b",
               line + 2, line, expected[256], actual_valid);
    end else if (actual[15:0] !== expected[15:0]) begin
      $display("ERROR ring_out cycle %0d (ring_in line %0d): header expected %h actual %h",
               line + 2, line, expected[15:0], actual[15:0]);
    end else begin
      for (int field = 0; field < 8; field++) begin
        if (actual[16 + 30 * field +: 30] !== expected[16 + 30 * field +: 30]) begin
          $display("ERROR ring_out cycle %0d (ring_in line %0d, kind %0d, index %0d): payload field %0d expected %h actual %h (RESID: antenna %0d I %0d/%0d Q %0d/%0d)",
                   line + 2, line, expected[15:13], expected[7:4], field,
                   expected[16 + 30 * field +: 30], actual[16 + 30 * field +: 30], field,
                   $signed(expected[16 + 30 * field +: 15]), $signed(actual[16 + 30 * field +: 15]),
                   $signed(expected[31 + 30 * field +: 15]), $signed(actual[31 + 30 * field +: 15]));
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!running) begin
      ends_seen <= 0;
    end else begin
      logic [256:0] expected;
      int line;
      line = cycle - 2;
      expected = '0;
      if (line >= 0 && line < ring_cycles) expected = ring_out_mem[line];

      if (ring_out_valid !== expected[256] || (expected[256] && ring_out_data !== expected[255:0])) begin
        errors++;
        if (errors <= ERROR_LIMIT) report_ring(line, expected, ring_out_valid, ring_out_data);
      end

      if (ring_out_valid === 1'b1 && ring_out_data[15:13] == 3'd6) ends_seen <= ends_seen + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Chain input
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!running) begin
      feed_index <= 0;
      chain_in_valid <= 1'b0;
      chain_in_data <= '0;
    end else begin
      int next;
      logic bubble;
      next = feed_index;
      if (chain_in_valid && !chain_in_stop) begin
        feed_cycle[feed_index] = cycle;
        next = feed_index + 1;
      end
      feed_index <= next;

      // Hold a word that was not taken
      if (!(chain_in_valid && chain_in_stop)) begin
        bubble = stall_mode == 1 && random_state[7:0] < 8'd40;
        if (next < chain_words && next / 80 < ends_seen && !bubble) begin
          chain_in_valid <= 1'b1;
          chain_in_data <= chain_in_mem[next];
        end else begin
          chain_in_valid <= 1'b0;
          chain_in_data <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chain output stop
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!running) begin
      chain_out_stop <= 1'b0;
      burst_left <= 0;
      burst_level <= 1'b0;
    end else begin
      random_state <= next_random(random_state);

      // The node starts block s + 3 only once block s has left the chain, so
      // stalls end early enough for the 80 words to pass before that CONFIG.
      relief = 1'b0;
      if (receive_index < chain_words && receive_index / 80 + 3 < MAX_BLOCKS) begin
        if (config_cycle[receive_index / 80 + 3] - cycle < 80 - receive_index % 80 + 24) relief = 1'b1;
      end

      case (stall_mode)
        1: chain_out_stop <= !relief && random_state[15:8] < 8'd77;
        2: begin
          if (burst_left == 0) begin
            burst_level <= !burst_level;
            burst_left <= burst_level ? 8 + int'(random_state[20:16]) * 2 : 6 + int'(random_state[20:16]);
          end else begin
            burst_left <= burst_left - 1;
          end
          chain_out_stop <= !relief && burst_level;
        end
        default: chain_out_stop <= 1'b0;
      endcase
      if (receive_index >= chain_words) chain_out_stop <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Chain output check
  // --------------------------------------------------------------------------
  task automatic report_chain(int index, logic [255:0] expected, logic [255:0] actual);
    if (actual[15:0] !== expected[15:0]) begin
      $display("ERROR chain_out word %0d (block %0d position %0d) cycle %0d: tag expected %h actual %h",
               index, index / 80, index % 80, cycle, expected[15:0], actual[15:0]);
    end
    for (int j = 0; j < 6; j++) begin
      if (actual[16 + 40 * j +: 40] !== expected[16 + 40 * j +: 40]) begin
        $display("ERROR chain_out word %0d (block %0d position %0d) cycle %0d: value %0d I expected %0d actual %0d, Q expected %0d actual %0d",
                 index, index / 80, index % 80, cycle, j,
                 $signed(expected[16 + 40 * j +: 20]), $signed(actual[16 + 40 * j +: 20]),
                 $signed(expected[36 + 40 * j +: 20]), $signed(actual[36 + 40 * j +: 20]));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!running) begin
      receive_index <= 0;
      latency_min <= 1 << 30;
      latency_max <= 0;
      latency_count <= 0;
      word_seen <= 1'b0;
    end else begin
      if (chain_out_valid !== 1'b0 && chain_out_valid !== 1'b1) begin
        errors++;
        $display("ERROR chain_out_valid unknown in cycle %0d", cycle);
      end

      // Latency of every word from its chain_in cycle to its first cycle on chain_out
      if (chain_out_valid === 1'b1 && !word_seen && receive_index < feed_index) begin
        int latency;
        latency = cycle - feed_cycle[receive_index];
        if (latency < latency_min) latency_min <= latency;
        if (latency > latency_max) latency_max <= latency;
        latency_count <= latency_count + 1;
        if (stall_mode == 0 && latency != 2) begin
          errors++;
          if (errors <= ERROR_LIMIT) $display("ERROR chain word %0d took %0d cycles without a stall", receive_index, latency);
        end
      end
      word_seen <= chain_out_valid === 1'b1 && chain_out_stop;

      if (chain_out_valid === 1'b1 && !chain_out_stop) begin
        if (receive_index >= chain_words) begin
          errors++;
          if (errors <= ERROR_LIMIT) $display("ERROR chain_out word beyond the %0d expected in cycle %0d: %h", chain_words, cycle, chain_out_data);
        end else if (receive_index >= feed_index) begin
          errors++;
          if (errors <= ERROR_LIMIT) $display("ERROR chain_out word %0d in cycle %0d before its chain_in word", receive_index, cycle);
        end else if (chain_out_data !== chain_out_mem[receive_index]) begin
          errors++;
          if (errors <= ERROR_LIMIT) report_chain(receive_index, chain_out_mem[receive_index], chain_out_data);
        end
        receive_index <= receive_index + 1;
      end

      // Block s must have left the tile before block s + 3 starts
      for (int b = 0; b + 3 < MAX_BLOCKS; b++) begin
        if (cycle == config_cycle[b + 3] && receive_index < (b + 1) * 80 && b < blocks) begin
          errors++;
          if (errors <= ERROR_LIMIT) $display("ERROR chain words of block %0d still in the tile at the CONFIG of block %0d (cycle %0d, %0d of 80 out)",
                                              b, b + 3, cycle, receive_index - b * 80);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol assertions
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!running) begin
      out_held <= 1'b0;
      in_held <= 1'b0;
    end else begin
      if (out_held) begin
        assert (chain_out_valid === 1'b1 && chain_out_data === out_held_data)
          else begin
            errors++;
            $error("chain_out dropped or changed a stopped word in cycle %0d", cycle);
          end
      end
      if (in_held) begin
        assert (chain_in_valid === 1'b1 && chain_in_data === in_held_data)
          else begin
            errors++;
            $error("chain_in dropped or changed a stopped word in cycle %0d", cycle);
          end
      end
      assert (chain_in_stop === 1'b0 || chain_in_stop === 1'b1)
        else begin
          errors++;
          $error("chain_in_stop unknown in cycle %0d", cycle);
        end
      out_held <= chain_out_valid === 1'b1 && chain_out_stop;
      out_held_data <= chain_out_data;
      in_held <= chain_in_valid && chain_in_stop === 1'b1;
      in_held_data <= chain_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // End of run and watchdog
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!running) begin
      quiet_cycles <= 0;
    end else begin
      if (cycle >= ring_cycles + 2 && receive_index >= chain_words) quiet_cycles <= quiet_cycles + 1;

      if (quiet_cycles == 16 || cycle > ring_cycles + 8 * chain_words + 2000 || errors > 4 * ERROR_LIMIT) begin
        if (receive_index < chain_words) begin
          errors++;
          $display("ERROR watchdog: %0d of %0d chain words received, %0d fed, cycle %0d",
                   receive_index, chain_words, feed_index, cycle);
        end
        if (latency_count > 0) begin
          $display("tile_tb: chain latency %0d to %0d cycles over %0d words", latency_min, latency_max, latency_count);
          if (stall_mode == 0) $display("FIGURE tile_chain_latency_cycles %0d", latency_min);
        end
        $display("tile_tb: %0d cycles, %0d chain words, %0d errors", cycle, receive_index, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
          $error("tile_tb failed with %0d errors", errors);
        end
        $finish;
      end
    end
  end

endmodule

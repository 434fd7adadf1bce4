// ============================================================================
// tile_scheduler.sv  Job sequencer and operand selection of the MAC units
// ============================================================================

module tile_scheduler
  import stilbite_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Captured data
  input  logic [1:0]                            row_full,
  input  logic [1:0][USERS-1:0][23:0]           row_data,
  input  logic [1:0][ANTENNAS-1:0][23:0]        column_data,
  input  logic [1:0][BLOCK_RES-1:0]             symbol_ready,
  input  logic [1:0][BLOCK_RES-1:0][23:0]       symbol_data,
  input  logic [1:0]                            vbar_ready,
  input  logic [1:0][VBAR_BITS-1:0]             vbar_data,
  input  logic [1:0]                            residual_full,
  input  logic [1:0][ANTENNAS-1:0][29:0]        residual_data,

  // Job completion
  output logic                                  row_done,
  output logic                                  row_done_index,
  output logic                                  residual_done,
  output logic                                  residual_done_index,

  // Issue to the MAC units
  output logic [MAC_UNITS-1:0]                  issue_valid,
  output logic [3:0]                            issue_job,
  output logic [2:0]                            issue_step,
  output logic                                  issue_first,
  output logic                                  issue_last,
  output logic [3:0]                            issue_item,
  output logic                                  issue_parity,
  output logic                                  issue_conj,
  output logic [MAC_UNITS-1:0][23:0]            issue_a,
  output logic [MAC_UNITS-1:0][39:0]            issue_b
);

  localparam logic [1:0] PHASE_GRAM   = 2'd0;
  localparam logic [1:0] PHASE_SHARE  = 2'd1;
  localparam logic [1:0] PHASE_WEIGHT = 2'd2;
  localparam logic [1:0] PHASE_FILTER = 2'd3;

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  logic [1:0] phase;
  logic [3:0] job;
  logic [2:0] step;
  logic       parity;

  logic       ready;
  logic       fire;
  logic       final_step;
  logic       wide_job;

  assign wide_job = phase == PHASE_GRAM || phase == PHASE_WEIGHT;
  assign final_step = wide_job ? step == 3'(GRAM_CYCLES - 1) : step == 3'(ANT_CYCLES - 1);

  logic symbol_ready_now;

  always_comb begin
    symbol_ready_now = 1'b0;
    for (int re = 0; re < BLOCK_RES; re++) begin
      if (job == 4'(re)) begin
        symbol_ready_now = symbol_ready[parity][re];
      end
    end
  end

  always_comb begin
    case (phase)
      PHASE_GRAM:   ready = row_full[job[0]];
      PHASE_SHARE:  ready = symbol_ready_now;
      PHASE_WEIGHT: ready = vbar_ready[parity];
      default:      ready = residual_full[job[0]];
    endcase
  end

  // A job in progress never waits
  assign fire = step != 3'd0 || ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_GRAM;
      job <= 4'd0;
      step <= 3'd0;
      parity <= 1'b0;
    end else if (fire) begin
      if (!final_step) begin
        step <= step + 3'd1;
      end else begin
        step <= 3'd0;
        case (phase)
          PHASE_GRAM: begin
            if (job == 4'(ANTENNAS - 1)) begin
              phase <= PHASE_SHARE;
              job <= 4'd0;
            end else begin
              job <= job + 4'd1;
            end
          end
          PHASE_SHARE: begin
            if (job == 4'(BLOCK_RES - 1)) begin
              phase <= PHASE_WEIGHT;
              job <= 4'd0;
            end else begin
              job <= job + 4'd1;
            end
          end
          PHASE_WEIGHT: begin
            phase <= PHASE_FILTER;
            job <= 4'd0;
          end
          default: begin
            if (job == 4'(BLOCK_RES - 1)) begin
              phase <= PHASE_GRAM;
              job <= 4'd0;
              parity <= !parity;
            end else begin
              job <= job + 4'd1;
            end
          end
        endcase
      end
    end
  end

  assign row_done = fire && final_step && phase == PHASE_GRAM;
  assign row_done_index = job[0];
  assign residual_done = fire && final_step && phase == PHASE_FILTER;
  assign residual_done_index = job[0];

  // --------------------------------------------------------------------------
  // Issue controls
  // --------------------------------------------------------------------------
  always_comb begin
    issue_job = 4'd0;
    issue_job[phase] = 1'b1;
  end

  assign issue_step = step;
  assign issue_first = phase == PHASE_GRAM ? job == 4'd0 : step == 3'd0;
  assign issue_last = final_step;
  assign issue_item = job;
  assign issue_parity = parity;
  assign issue_conj = phase == PHASE_GRAM || phase == PHASE_FILTER;

  // --------------------------------------------------------------------------
  // Operands of each unit
  // --------------------------------------------------------------------------
  // Unit m takes users m + M i in Gram and weighting jobs and antennas
  // m + M i in share and filter jobs, i being the step.
  function automatic logic [19:0] extend12(input logic [11:0] value);
    return {{8{value[11]}}, value};
  endfunction

  function automatic logic [19:0] extend15(input logic [14:0] value);
    return {{5{value[14]}}, value};
  endfunction

  logic [23:0] own_gram;
  logic [23:0] symbol;

  always_comb begin
    own_gram = column_data[parity][0];
    for (int antenna = 1; antenna < ANTENNAS; antenna++) begin
      if (job[2:0] == 3'(antenna)) begin
        own_gram = column_data[parity][antenna];
      end
    end
  end

  always_comb begin
    symbol = symbol_data[parity][0];
    for (int re = 1; re < BLOCK_RES; re++) begin
      if (job == 4'(re)) begin
        symbol = symbol_data[parity][re];
      end
    end
  end

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_unit
    logic        user_active;
    logic        antenna_active;
    logic [23:0] user_entry;
    logic [23:0] own_entry;
    logic [29:0] residual_entry;

    always_comb begin
      user_active = 1'b0;
      antenna_active = 1'b0;
      user_entry = '0;
      own_entry = '0;
      residual_entry = '0;
      for (int s = 0; s < GRAM_CYCLES; s++) begin
        if (step == 3'(s) && unit + MAC_UNITS * s < USERS) begin
          user_active = 1'b1;
          user_entry = row_data[job[0]][unit + MAC_UNITS * s];
        end
      end
      for (int s = 0; s < ANT_CYCLES; s++) begin
        if (step == 3'(s) && unit + MAC_UNITS * s < ANTENNAS) begin
          antenna_active = 1'b1;
          own_entry = column_data[parity][unit + MAC_UNITS * s];
          residual_entry = residual_data[job[0]][unit + MAC_UNITS * s];
        end
      end
    end

    always_comb begin
      case (phase)
        PHASE_GRAM: begin
          issue_valid[unit] = fire && user_active;
          issue_a[unit] = own_gram;
          issue_b[unit] = {extend12(user_entry[23:12]), extend12(user_entry[11:0])};
        end
        PHASE_SHARE: begin
          issue_valid[unit] = fire && antenna_active;
          issue_a[unit] = own_entry;
          issue_b[unit] = {extend12(symbol[23:12]), extend12(symbol[11:0])};
        end
        PHASE_WEIGHT: begin
          issue_valid[unit] = fire && user_active;
          issue_a[unit] = {12'd0, 1'b0, vbar_data[parity]};
          issue_b[unit] = '0;
        end
        default: begin
          issue_valid[unit] = fire && antenna_active;
          issue_a[unit] = own_entry;
          issue_b[unit] = {extend15(residual_entry[29:15]), extend15(residual_entry[14:0])};
        end
      endcase
    end
  end

endmodule

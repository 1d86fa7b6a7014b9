// =============================================================================
// acs_compare_tb.sv
// ACS decisions of one lane against the trellis arithmetic
// =============================================================================

`timescale 1ns / 1ps

module acs_compare_tb;

  localparam real PERIOD       = 10.0;
  localparam int  WARMUP       = 8;
  localparam int  REPORT_LIMIT = 10;

  // Each state must see at least these counts, or the run fails
  localparam int  MIN_COMPARES  = 10000;
  localparam int  MIN_OUTCOME   = 1000;
  localparam int  MIN_TIES      = 10;
  localparam int  MIN_NEAR_ZERO = 50;
  localparam int  MIN_NEAR_WRAP = 50;
  localparam int  MIN_MASKED    = 100;

  // ===========================================================================
  // Clock and pins
  // ===========================================================================

  logic             clk = 1'b0;
  logic             busy;
  logic [2:0][11:0] lag_re;
  logic [2:0][11:0] lag_im;
  logic [4:0]       bin;
  logic             factor_load;
  logic             acs_step;
  logic             swap;
  logic             step_mask;
  logic             step_sign;
  logic [15:0]      ref_metric;
  logic [7:0]       search_valid;
  logic [1:0]       search_step;
  logic             offset_shift;
  logic             final_take;
  logic             load_en;
  logic             load_high;
  logic             load_zero;
  logic [63:0]      load_data;
  logic             write_high;
  wire  [63:0]      write_data;
  wire  [63:0]      survivors;
  wire  [15:0]      final_metric;
  wire  [2:0]       final_state;

  always #(PERIOD / 2) clk = ~clk;

  bte_acs_lane dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .busy         (busy),
    .lag_re       (lag_re),
    .lag_im       (lag_im),
    .bin          (bin),
    .factor_load  (factor_load),
    .acs_step     (acs_step),
    .swap         (swap),
`ifdef AIDED
    .step_mask    (step_mask),
    .step_sign    (step_sign),
    .search_valid (search_valid),
`endif
    .ref_metric   (ref_metric),
    .search_step  (search_step),
    .offset_shift (offset_shift),
    .final_take   (final_take),
    .load_en      (load_en),
    .load_high    (load_high),
    .load_zero    (load_zero),
    .load_data    (load_data),
    .write_high   (write_high),
    .write_data   (write_data),
    .survivors    (survivors),
    .final_metric (final_metric),
    .final_state  (final_state)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  bit [63:0] state;

  function automatic bit [63:0] random_word();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic logic [15:0] edge_value();
    case (below(8))
      0:       return 16'h7FFF;
      1:       return 16'h8000;
      2:       return 16'h7FFE;
      3:       return 16'h8001;
      4:       return 16'h0000;
      5:       return 16'hFFFF;
      6:       return 16'h0001;
      default: return 16'hFFFE;
    endcase
  endfunction

  // ===========================================================================
  // Metric patterns
  // ===========================================================================

  // Candidates x0 = 2p and x1 = 2p + 1 form pair p. Close and wrapped pairs
  // put the difference near 0 or near -2^15, where the carry runs through
  // every bit.
  function automatic logic [7:0][15:0] metric_pattern();
    logic [7:0][15:0] metric;
    logic [15:0]      common;
    int               kind;
    int               delta;
    kind   = below(10);
    common = random_word();
    for (int p = 0; p < 4; p++) begin
      metric[2 * p] = random_word();
      delta         = below(2201) - 1100;
      case (kind)
        0, 1, 2: metric[2 * p + 1] = random_word();
        3, 4:    metric[2 * p + 1] = metric[2 * p] + 16'(delta);
        5:       metric[2 * p + 1] = metric[2 * p] + 16'(below(5) - 2);
        6:       metric[2 * p + 1] = metric[2 * p] + 16'h8000 + 16'(delta);
        7: begin
          metric[2 * p]     = common;
          metric[2 * p + 1] = common;
        end
        8: begin
          metric[2 * p]     = edge_value();
          metric[2 * p + 1] = edge_value();
        end
        default: begin
          metric[2 * p]     = edge_value() + 16'(below(5) - 2);
          metric[2 * p + 1] = metric[2 * p] + 16'h8000 + 16'(below(2049) - 1024);
        end
      endcase
    end
    return metric;
  endfunction

  // Zero lags give R3 = 0, so equal candidates meet as a tie
  function automatic logic [11:0] lag_value(input int kind);
    case (kind)
      0:       return 12'd0;
      1:       return 12'(below(33) - 16);
      default: return random_word();
    endcase
  endfunction

  // ===========================================================================
  // Reference
  // ===========================================================================

  function automatic int sign_of(input int bit_value);
    return bit_value ? -1 : 1;
  endfunction

  // New state y = {u, b1, b2} takes x0 = {b1, b2, 0} or x1 = {b1, b2, 1}. Both
  // branch metrics share u s1 R1 and u s2 R2 (u as a sign), so m0 - m1 is
  // PM[x0] - PM[x1] + u (s3(0) - s3(1)) R3, taken modulo 2^16.
  function automatic logic [15:0] difference_of(input int y, input logic [7:0][15:0] metric,
                                                input logic [9:0] third);
    int x0;
    int x1;
    int u;
    int r3;
    int difference;
    x0         = 2 * (y % 4);
    x1         = x0 + 1;
    u          = sign_of((y >> 2) & 1);
    r3         = int'($signed(third));
    difference = int'(metric[x0]) - int'(metric[x1]) + u * (sign_of(0) - sign_of(1)) * r3;
    return 16'(difference);
  endfunction

  // ===========================================================================
  // Counts
  // ===========================================================================

  longint     compares;
  longint     survivor_compares;
  longint     mismatches;
  longint     cycle;
  int         state_compares [8];
  int         state_negative [8];
  int         state_ties     [8];
  int         state_near_zero[8];
  int         state_near_wrap[8];
  int         state_masked   [8];
  int         state_mismatch [8];
  logic       mask_applied;
  logic       sign_applied;
  logic [7:0] expected_previous;
  logic       previous_valid;

  // The mask and sign are registered ahead of the step, as in the lane
  always @(posedge clk) begin
    mask_applied <= step_mask;
    sign_applied <= step_sign;
  end

  task automatic report_mismatch(input string what, input int y, input logic [15:0] difference,
                                 input logic expected, input logic actual);
    mismatches++;
    state_mismatch[y]++;
    if (mismatches <= REPORT_LIMIT)
      $display("mismatch cycle %0d %s state %0d: PM[x0] %h PM[x1] %h third %h difference %h mask %b sign %b, expected %b, got %b",
               cycle, what, y, dut.path_metric[2 * (y % 4)], dut.path_metric[2 * (y % 4) + 1],
               dut.third, difference, mask_applied, sign_applied, expected, actual);
  endtask

  // ===========================================================================
  // Check and stimulus
  // ===========================================================================

  int               cycles;
  int               seed;
  int               load_phase;
  int               lag_kind;
  logic [7:0][15:0] pattern;

  // Decisions are checked in the low phase, when the registers have settled,
  // and new inputs are driven then for the next rising edge
  always @(negedge clk) begin
    logic [7:0]  expected;
    logic [15:0] difference;
    logic        negative;

    if (cycle >= WARMUP) begin
      for (int y = 0; y < 8; y++) begin
        difference = difference_of(y, dut.path_metric, dut.third);
        negative   = difference[15];
`ifdef AIDED
        expected[y] = mask_applied ? sign_applied : negative;
`else
        expected[y] = negative;
`endif
        if ($isunknown({dut.path_metric, dut.third, mask_applied, sign_applied})
            || dut.decision[y] !== expected[y])
          report_mismatch("decision", y, difference, expected[y], dut.decision[y]);
        compares++;

`ifdef AIDED
        if (mask_applied) begin
          state_masked[y]++;
          continue;
        end
`endif
        state_compares[y]++;
        if (negative)
          state_negative[y]++;
        if (difference == 16'h0000)
          state_ties[y]++;
        if (difference >= 16'hFFFE || difference <= 16'h0002)
          state_near_zero[y]++;
        if (difference >= 16'h7FFE && difference <= 16'h8001)
          state_near_wrap[y]++;
      end

      // The survivor word shifts in the previous step's decisions at the top
      if (previous_valid) begin
        for (int y = 0; y < 8; y++)
          if (survivors[56 + y] !== expected_previous[y])
            report_mismatch("survivor", y, 16'hxxxx, expected_previous[y], survivors[56 + y]);
        survivor_compares += 8;
      end
      expected_previous = expected;
      previous_valid    = 1'b1;
    end
    cycle++;

    // Load the shadow low and high, then swap it into the path metrics
    if (load_phase == 0)
      pattern = metric_pattern();
    load_en    <= load_phase != 2;
    load_high  <= load_phase == 1;
    swap       <= load_phase == 2;
    load_data  <= load_phase == 0 ? pattern[3:0] : pattern[7:4];
    load_phase  = (load_phase + 1) % 3;

    lag_kind = below(10);
    for (int k = 0; k < 3; k++) begin
      lag_re[k] <= lag_value(lag_kind);
      lag_im[k] <= lag_value(lag_kind);
    end
    factor_load  <= below(64) == 0;
    bin          <= random_word();
    step_mask    <= below(8) == 0;
    step_sign    <= random_word();
    search_valid <= random_word();
    search_step  <= random_word();
    write_high   <= random_word();
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    bit coverage_met;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    compares          = 0;
    survivor_compares = 0;
    mismatches        = 0;
    cycle             = 0;
    previous_valid    = 1'b0;
    load_phase        = 0;
    busy              = 1'b1;
    acs_step          = 1'b1;
    factor_load       = 1'b1;
    bin               = 5'd3;
    swap              = 1'b0;
    load_en           = 1'b0;
    load_high         = 1'b0;
    load_zero         = 1'b0;
    load_data         = '0;
    step_mask         = 1'b0;
    step_sign         = 1'b0;
    search_valid      = 8'hFF;
    search_step       = 2'd0;
    ref_metric        = 16'd0;
    offset_shift      = 1'b0;
    final_take        = 1'b0;
    write_high        = 1'b0;
    lag_re            = '0;
    lag_im            = '0;
    for (int y = 0; y < 8; y++) begin
      state_compares[y]  = 0;
      state_negative[y]  = 0;
      state_ties[y]      = 0;
      state_near_zero[y] = 0;
      state_near_wrap[y] = 0;
      state_masked[y]    = 0;
      state_mismatch[y]  = 0;
    end

    wait (cycle == longint'(cycles) + WARMUP);

    // Coverage
    coverage_met = 1'b1;
    $display("seed %0d, %0d cycles", seed, cycles);
    $display("state  compares  negative  positive  ties  near_zero  near_wrap  masked  mismatches");
    for (int y = 0; y < 8; y++) begin
      $display("%5d  %8d  %8d  %8d  %4d  %9d  %9d  %6d  %10d", y, state_compares[y],
               state_negative[y], state_compares[y] - state_negative[y], state_ties[y],
               state_near_zero[y], state_near_wrap[y], state_masked[y], state_mismatch[y]);
      if (state_compares[y] < MIN_COMPARES || state_negative[y] < MIN_OUTCOME
          || state_compares[y] - state_negative[y] < MIN_OUTCOME || state_ties[y] < MIN_TIES
          || state_near_zero[y] < MIN_NEAR_ZERO || state_near_wrap[y] < MIN_NEAR_WRAP)
        coverage_met = 1'b0;
`ifdef AIDED
      if (state_masked[y] < MIN_MASKED)
        coverage_met = 1'b0;
`endif
    end
    $display("compares %0d decisions, %0d survivor bits", compares, survivor_compares);

    if (mismatches != 0) begin
      $display("ACS COMPARE FAIL: %0d mismatches in %0d compares", mismatches,
               compares + survivor_compares);
      $fatal(1, "decision mismatch");
    end
    if (!coverage_met) begin
      $display("ACS COMPARE FAIL: coverage below the minimum per state");
      $fatal(1, "coverage");
    end
    $display("ACS COMPARE PASS: %0d compares, 0 mismatches", compares + survivor_compares);
    $finish;
  end

endmodule

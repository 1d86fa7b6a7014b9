// =============================================================================
// bte_sched.sv
// Update sequencing, ACS lanes and memory arbitration
// =============================================================================

module bte_sched #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,
  input  logic              scan_en,

  input  logic              upd_valid,
  input  logic [3:0]        upd_chan,
  input  logic              upd_half,
  input  logic              upd_first,
  output logic              upd_pop,
  input  logic              queue_live,
  output logic              first_end_valid,
  output logic [3:0]        first_end_chan,

  input  logic [3:0]        win_wr_en,
  input  logic [7:0]        win_wr_addr,
  input  logic [63:0]       win_wr_data,
  output logic [3:0]        win_wr_allow,

  output logic [3:0]        smp_chan,
  input  logic              smp_system,
  input  logic [23:0]       smp_doppler,
  input  logic [23:0]       smp_code,
  output logic [15:0][7:0]  upd_count,
  output logic              status_queue,
  output logic              status_b_busy,

  output logic              c1_valid,
  input  logic              c1_ready,
  output logic [3:0]        c1_chan,
  output logic              c1_half,
  output logic [4:0]        c1_bin,
  output logic [2:0]        c1_state,
  output logic              c1_system,
  output logic [23:0]       c1_doppler,
  output logic [23:0]       c1_code,
  output logic [7:0]        c1_count,

  input  logic              tb_sv_req,
  input  logic [1:0]        tb_sv_bank,
  input  logic [7:0]        tb_sv_addr,
  output logic              tb_sv_gnt,
  input  logic              tb_win_req,
  input  logic [7:0]        tb_win_addr,
  output logic              tb_win_gnt,

  output logic [11:0]       sram_en,
  output logic [11:0]       sram_write,
  output logic [11:0][7:0]  sram_addr,
  output logic [11:0][63:0] sram_wdata,
  // The traceback takes its window and survivor data straight from the
  // memories, so only the prompt and metric banks are read here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0][63:0] sram_rdata
  // verilator lint_on UNUSEDSIGNAL
);

  // ===========================================================================
  // Schedule constants
  // ===========================================================================

  // A period holds the eight steps of one group. While it runs, every lane
  // writes back its previous bin and loads its next one. With more than four
  // lanes two lanes of a group share a bank, so the second lane of a bank
  // takes its accesses four cycles later, and four bubbles start each period.
  localparam int          GROUPS       = (32 + LANES - 1) / LANES;
  localparam bit          SHARED       = LANES > 4;
  localparam int          BUBBLES      = SHARED ? 4 : 0;
  localparam int          PERIOD       = 8 + BUBBLES;
  localparam int          START        = 2 * PERIOD - 12;
  localparam logic [3:0]  START_COUNT  = 4'(START / PERIOD);
  localparam logic [3:0]  START_PHASE  = 4'(START % PERIOD);
  localparam logic [3:0]  LAST_PHASE   = 4'(PERIOD - 1);
  localparam logic [3:0]  FACTOR_PHASE = 4'((BUBBLES + PERIOD - 3) % PERIOD);
  localparam bit          FACTOR_AHEAD = BUBBLES < 3;
  localparam logic [7:0]  LANE_STEP    = 8'(LANES);

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("bte_sched supports LANES = 3 to 6");
  end

  // Modulo compare of a candidate against the best so far
  function automatic logic exceeds(input logic [15:0] candidate, input logic [15:0] best);
    logic [15:0] difference;
    difference = candidate - best;
    exceeds = !difference[15] && (difference != 16'd0);
  endfunction

  // ===========================================================================
  // Update start
  // ===========================================================================

  logic              busy;
  logic              finish;
  logic [3:0]        chan;
  logic              half;
  logic              first;
  logic              system_sample;
  logic [23:0]       doppler_sample;
  logic [23:0]       code_sample;
  logic [7:0]        count_sample;
  logic [15:0]       ref_metric;
  logic [15:0][15:0] ref_table;
  logic [15:0]       best_metric;
  logic [4:0]        best_bin;
  logic [2:0]        best_state;
  logic [7:0]        count_now;

  assign upd_pop   = upd_valid && !busy && !c1_valid;
  assign smp_chan  = upd_chan;
  assign count_now = upd_count[upd_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      chan  <= 4'd0;
      half  <= 1'b0;
      first <= 1'b0;
    end else if (upd_pop) begin
      busy  <= 1'b1;
      chan  <= upd_chan;
      half  <= upd_half;
      first <= upd_first;
    end else if (finish) begin
      busy  <= 1'b0;
    end
  end

  logic sample_clk;

  bte_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (upd_pop),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (upd_pop) begin
      system_sample  <= smp_system;
      doppler_sample <= smp_doppler;
      code_sample    <= smp_code;
      count_sample   <= count_now;
      ref_metric     <= upd_first ? 16'd0 : ref_table[upd_chan];
    end
  end

  // ===========================================================================
  // Update counts and status
  // ===========================================================================

  // The register file reads these on its own clock, so they reset through D.
  logic count_clk;

  bte_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (upd_pop || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_sync_n) begin
        upd_count[c] <= 8'd0;
      end else if (upd_pop && upd_chan == 4'(c)) begin
        upd_count[c] <= count_now + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_queue  <= 1'b0;
      status_b_busy <= 1'b0;
    end else begin
      status_queue  <= queue_live;
      // Stage B's bit also covers an update that waits for C1, so that
      // STATUS never reads 0 in the cycle of the hand-off
      status_b_busy <= busy || c1_valid;
    end
  end

  // ===========================================================================
  // Stage L prompt reads
  // ===========================================================================

  // Reads 0 to 2 fetch blocks 5 to 7 of the older half and reads 3 to 10 the
  // new half, one a cycle from the cycle after the pop. A first update skips
  // the older half and shifts zeros into the buffer in its place.
  logic [3:0] prompt_index;
  logic       prompt_read;
  logic [7:0] prompt_addr;
  logic [2:0] prompt_pending;
  logic [2:0] prompt_blank;
  logic [3:0] prompt_count;

  assign prompt_read = (prompt_index < 4'd11) && (prompt_index >= 4'd3 || !first);
  assign prompt_addr = (prompt_index < 4'd3) ? {chan, !half, 3'(prompt_index + 4'd5)}
                                             : {chan, half, 3'(prompt_index - 4'd3)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_index   <= 4'd11;
      prompt_pending <= 3'd0;
      prompt_blank   <= 3'd0;
      prompt_count   <= 4'd0;
    end else begin
      if (upd_pop) begin
        prompt_index <= 4'd0;
      end else if (prompt_index < 4'd11) begin
        prompt_index <= prompt_index + 4'd1;
      end

      prompt_pending <= {prompt_pending[1:0], prompt_index < 4'd11};
      prompt_blank   <= {prompt_blank[1:0], prompt_index < 4'd3 && first};

      if (upd_pop) begin
        prompt_count <= 4'd0;
      end else if (prompt_pending[2]) begin
        prompt_count <= prompt_count + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Period counter
  // ===========================================================================

  // Phases count at the ACS stage. Period p steps group p, prefetches group
  // p + 1 (fetch_base is its first bin) and writes back group p - 1
  // (store_base), so period -1 only prefetches and period GROUPS only writes
  // back. period_count holds p + 2.
  logic [3:0] period_count;
  logic [3:0] phase;
  logic [7:0] fetch_base;
  logic [7:0] group_base;
  logic [7:0] store_base;
  logic       period_end;

  assign period_end = phase == LAST_PHASE;
  assign group_base = fetch_base - LANE_STEP;
  assign store_base = fetch_base - 2 * LANE_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 4'd0;
      phase        <= 4'd0;
      fetch_base   <= 8'd0;
    end else if (upd_pop) begin
      period_count <= START_COUNT;
      phase        <= START_PHASE;
      fetch_base   <= (START_COUNT == 4'd0) ? 8'd0 - LANE_STEP : 8'd0;
    end else if (busy && period_end) begin
      period_count <= period_count + 4'd1;
      phase        <= 4'd0;
      fetch_base   <= fetch_base + LANE_STEP;
    end else if (busy) begin
      phase        <= phase + 4'd1;
    end
  end

  // ===========================================================================
  // Lane controls
  // ===========================================================================

  logic             stepping;
  logic             acs_step;
  logic             swap;
  logic             factor_load;
  logic [7:0]       factor_base;
  logic [4:0]       issue_sum;
  logic [3:0]       issue_phase;
  logic [2:0]       issue_step;
  logic [2:0]       window;
  logic [2:0][11:0] lag_re;
  logic [2:0][11:0] lag_im;

  assign stepping    = period_count >= 4'd2 && period_count <= 4'(GROUPS + 1);
  assign swap        = busy && period_end && period_count >= 4'd1 && period_count <= 4'(GROUPS + 1);
  assign factor_load = busy && phase == FACTOR_PHASE;
  assign factor_base = FACTOR_AHEAD ? fetch_base : group_base;

  if (SHARED) begin : g_bubbles
    assign acs_step = busy && stepping && phase >= 4'(BUBBLES);
  end else begin : g_no_bubbles
    assign acs_step = busy && stepping;
  end

  // The lag products of a step leave five cycles ahead of its ACS. While the
  // buffer still fills, the newest entries sit at its top.
  assign issue_sum   = 5'(phase) + 5'd5;
  assign issue_phase = (issue_sum >= 5'(PERIOD)) ? 4'(issue_sum - 5'(PERIOD)) : 4'(issue_sum);
  assign issue_step  = 3'(issue_phase - 4'(BUBBLES));
  assign window      = 3'(5'(issue_step) + 5'd11 - 5'(prompt_count));

  bte_lag u_lag (
    .clk         (clk),
    .scan_en     (scan_en),
    .prompt_load (prompt_pending[2]),
    .prompt_zero (prompt_blank[2]),
    .prompt_tap  (sram_rdata[1][63:32]),
    .window      (window),
    .lag_re      (lag_re),
    .lag_im      (lag_im)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Lane i takes bin base + i. Lanes 4 and 5 use bank slot 1, four cycles
  // after the slot of lanes 0 to 3.
  logic [LANES-1:0]        lane_read;
  logic [LANES-1:0]        lane_load;
  logic [LANES-1:0]        lane_zero;
  logic [LANES-1:0]        lane_write;
  logic [LANES-1:0]        lane_sv_write;
  logic [LANES-1:0][7:0]   fetch_bin;
  logic [LANES-1:0][7:0]   store_bin;
  logic [LANES-1:0][7:0]   lane_read_addr;
  logic [LANES-1:0][7:0]   lane_write_addr;
  logic [LANES-1:0][7:0]   lane_sv_addr;
  logic [LANES-1:0][63:0]  lane_load_data;
  logic [LANES-1:0][63:0]  lane_write_data;
  logic [LANES-1:0][63:0]  lane_survivors;
  logic [LANES-1:0][15:0]  lane_metric;
  logic [LANES-1:0][2:0]   lane_state;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam logic [3:0] SLOT     = (i >= 4) ? 4'd4 : 4'd0;
    localparam logic [3:0] SV_PHASE = (i >= 4) ? 4'd1 : 4'd0;
    localparam logic [7:0] INDEX    = 8'(i);

    logic [4:0] factor_bin;
    logic       fetch_valid;
    logic       store_valid;

    assign factor_bin   = 5'(factor_base + INDEX);
    assign fetch_bin[i] = fetch_base + INDEX;
    assign store_bin[i] = store_base + INDEX;
    assign fetch_valid  = fetch_bin[i] < 8'd32;
    assign store_valid  = store_bin[i] < 8'd32;

    assign lane_read[i]     = busy && fetch_valid && !first
                           && (phase == SLOT || phase == SLOT + 4'd1);
    assign lane_load[i]     = busy && fetch_base < 8'd32
                           && (phase == SLOT + 4'd3 || phase == SLOT + 4'd4);
    assign lane_zero[i]     = first || !fetch_valid;
    assign lane_write[i]    = busy && store_valid
                           && (phase == SLOT + 4'd2 || phase == SLOT + 4'd3);
    assign lane_sv_write[i] = busy && store_valid && phase == SV_PHASE;

    assign lane_read_addr[i]  = {chan, fetch_bin[i][4:2], phase[0]};
    assign lane_write_addr[i] = {chan, store_bin[i][4:2], phase[0]};
    assign lane_sv_addr[i]    = {chan, store_bin[i][4:2], half};

    bte_acs_lane #(
      .HOLD (SHARED)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .busy         (busy),
      .lag_re       (lag_re),
      .lag_im       (lag_im),
      .bin          (factor_bin),
      .factor_load  (factor_load),
      .acs_step     (acs_step),
      .swap         (swap),
      .ref_metric   (ref_metric),
      .search_step  (phase[1:0]),
      .offset_shift (phase == 4'd0),
      .final_take   (phase == 4'd4),
      .load_en      (lane_load[i]),
      .load_high    (!phase[0]),
      .load_zero    (lane_zero[i]),
      .load_data    (lane_load_data[i]),
      .write_high   (phase[0]),
      .write_data   (lane_write_data[i]),
      .survivors    (lane_survivors[i]),
      .final_metric (lane_metric[i]),
      .final_state  (lane_state[i])
    );
  end

  // ===========================================================================
  // Best bin
  // ===========================================================================

  // Bins are scanned in order, one lane a cycle, from the cycle after the
  // lanes latch their bin results.
  logic        scan_on;
  logic        scan_last;
  logic [2:0]  scan_lane;
  logic [7:0]  scan_base;
  logic [7:0]  scan_bin;
  logic        scan_take;
  logic        scan_start;
  logic [15:0] scan_metric;
  logic [2:0]  scan_state;

  always_comb begin
    scan_metric = 16'd0;
    scan_state  = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      if (scan_lane == 3'(i)) begin
        scan_metric = lane_metric[i];
        scan_state  = lane_state[i];
      end
    end
  end

  assign scan_start = busy && phase == 4'd4 && store_base < 8'd32;
  assign scan_bin   = scan_base + 8'(scan_lane);
  assign scan_take  = scan_bin < 8'd32
                   && (scan_bin == 8'd0 || exceeds(scan_metric, best_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_on   <= 1'b0;
      scan_last <= 1'b0;
      scan_lane <= 3'd0;
      scan_base <= 8'd0;
      finish    <= 1'b0;
    end else begin
      finish <= scan_on && scan_last && scan_lane == 3'(LANES - 1);
      if (scan_start) begin
        scan_on   <= 1'b1;
        scan_last <= store_base + LANE_STEP >= 8'd32;
        scan_lane <= 3'd0;
        scan_base <= store_base;
      end else if (scan_on && scan_lane == 3'(LANES - 1)) begin
        scan_on   <= 1'b0;
      end else if (scan_on) begin
        scan_lane <= scan_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_on && scan_take) begin
      best_metric <= scan_metric;
      best_bin    <= scan_bin[4:0];
      best_state  <= scan_state;
    end
  end

  // ===========================================================================
  // Update end
  // ===========================================================================

  logic table_clk;

  bte_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (finish) begin
      ref_table[chan] <= best_metric;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_end_valid <= 1'b0;
      first_end_chan  <= 4'd0;
    end else begin
      first_end_valid <= finish && first;
      first_end_chan  <= chan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (finish && !first) begin
      c1_valid <= 1'b1;
    end else if (c1_ready) begin
      c1_valid <= 1'b0;
    end
  end

  // The gate also opens in reset, so that simulation sees the clear at a
  // clock edge
  logic handoff_clk;

  bte_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      ((finish && !first) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_chan    <= 4'd0;
      c1_half    <= 1'b0;
      c1_bin     <= 5'd0;
      c1_state   <= 3'd0;
      c1_system  <= 1'b0;
      c1_doppler <= 24'd0;
      c1_code    <= 24'd0;
      c1_count   <= 8'd0;
    end else if (finish && !first) begin
      c1_chan    <= chan;
      c1_half    <= half;
      c1_bin     <= best_bin;
      c1_state   <= best_state;
      c1_system  <= system_sample;
      c1_doppler <= doppler_sample;
      c1_code    <= code_sample;
      c1_count   <= count_sample;
    end
  end

  // ===========================================================================
  // Window memories
  // ===========================================================================

  // Stage L reads come first and traceback reads, which take all four
  // memories together, second. Intake writes get the cycles left.
  logic       prompt_now;
  logic [3:0] corr_read;

  assign prompt_now = busy && prompt_read;
  assign tb_win_gnt = tb_win_req && !prompt_now;

  for (genvar k = 0; k < 4; k++) begin : g_corr
    if (k == 1) begin : g_prompt
      assign corr_read[k]    = prompt_now || tb_win_gnt;
      assign sram_addr[k]    = prompt_now ? prompt_addr : tb_win_gnt ? tb_win_addr : win_wr_addr;
    end else begin : g_window
      assign corr_read[k]    = tb_win_gnt;
      assign sram_addr[k]    = tb_win_gnt ? tb_win_addr : win_wr_addr;
    end
    assign win_wr_allow[k] = !corr_read[k];
    assign sram_en[k]      = corr_read[k] || win_wr_en[k];
    assign sram_write[k]   = !corr_read[k] && win_wr_en[k];
    assign sram_wdata[k]   = win_wr_data;
  end

  // ===========================================================================
  // Metric and survivor memories
  // ===========================================================================

  logic [3:0] sv_lane_write;
  logic [3:0] sv_tb_read;

  assign tb_sv_gnt = tb_sv_req && !sv_lane_write[tb_sv_bank];

  if (LANES == 4) begin : g_direct
    // Lane i only ever uses metric and survivor bank i.
    for (genvar i = 0; i < 4; i++) begin : g_bank
      assign lane_load_data[i]  = sram_rdata[4 + i];

      assign sram_en[4 + i]     = lane_read[i] || lane_write[i];
      assign sram_write[4 + i]  = lane_write[i];
      assign sram_addr[4 + i]   = lane_write[i] ? lane_write_addr[i] : lane_read_addr[i];
      assign sram_wdata[4 + i]  = lane_write_data[i];

      assign sv_lane_write[i]   = lane_sv_write[i];
      assign sv_tb_read[i]      = tb_sv_req && tb_sv_bank == 2'(i) && !sv_lane_write[i];
      assign sram_en[8 + i]     = sv_lane_write[i] || sv_tb_read[i];
      assign sram_write[8 + i]  = sv_lane_write[i];
      assign sram_addr[8 + i]   = sv_lane_write[i] ? lane_sv_addr[i] : tb_sv_addr;
      assign sram_wdata[8 + i]  = lane_survivors[i];
    end
  end else begin : g_crossbar
    // The bank of lane i is (base + i) mod 4. The selects come from the low
    // bits of the base registers, which change only between periods, and the
    // slots keep every bank to one lane a cycle.
    logic [LANES-1:0][1:0] fetch_bank;
    logic [LANES-1:0][1:0] store_bank;

    for (genvar i = 0; i < LANES; i++) begin : g_select
      assign fetch_bank[i]     = fetch_base[1:0] + 2'(i);
      assign store_bank[i]     = store_base[1:0] + 2'(i);
      assign lane_load_data[i] = sram_rdata[4 + fetch_bank[i]];
    end

    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic        pm_read;
      logic        pm_write;
      logic [7:0]  pm_addr;
      logic [63:0] pm_wdata;
      logic [7:0]  sv_addr;
      logic [63:0] sv_wdata;

      always_comb begin
        pm_read          = 1'b0;
        pm_write         = 1'b0;
        pm_addr          = 8'd0;
        pm_wdata         = 64'd0;
        sv_lane_write[k] = 1'b0;
        sv_addr          = 8'd0;
        sv_wdata         = 64'd0;
        for (int i = 0; i < LANES; i++) begin
          if (lane_read[i] && fetch_bank[i] == 2'(k)) begin
            pm_read = 1'b1;
            pm_addr = lane_read_addr[i];
          end
          if (lane_write[i] && store_bank[i] == 2'(k)) begin
            pm_write = 1'b1;
            pm_addr  = lane_write_addr[i];
            pm_wdata = lane_write_data[i];
          end
          if (lane_sv_write[i] && store_bank[i] == 2'(k)) begin
            sv_lane_write[k] = 1'b1;
            sv_addr          = lane_sv_addr[i];
            sv_wdata         = lane_survivors[i];
          end
        end
      end

      assign sram_en[4 + k]    = pm_read || pm_write;
      assign sram_write[4 + k] = pm_write;
      assign sram_addr[4 + k]  = pm_addr;
      assign sram_wdata[4 + k] = pm_wdata;

      assign sv_tb_read[k]     = tb_sv_req && tb_sv_bank == 2'(k) && !sv_lane_write[k];
      assign sram_en[8 + k]    = sv_lane_write[k] || sv_tb_read[k];
      assign sram_write[8 + k] = sv_lane_write[k];
      assign sram_addr[8 + k]  = sv_lane_write[k] ? sv_addr : tb_sv_addr;
      assign sram_wdata[8 + k] = sv_wdata;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A step leaves for the lanes only once its four blocks are in the buffer.
  logic [4:0] issue_period;
  logic       issue_gap;
  logic       issue_real;

  if (SHARED) begin : g_issue_gap
    assign issue_gap = issue_phase < 4'(BUBBLES);
  end else begin : g_issue_no_gap
    assign issue_gap = 1'b0;
  end

  assign issue_period = (issue_sum >= 5'(PERIOD)) ? 5'(period_count) - 5'd1
                                                  : 5'(period_count) - 5'd2;
  assign issue_real   = busy && !issue_gap && issue_period < 5'(GROUPS);

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    issue_real |-> 5'(prompt_count) >= 5'(issue_step) + 5'd4);

  assert property (@(posedge clk) disable iff (!rst_n)
    (win_wr_en & ~win_wr_allow) == 4'd0);
  // verilator lint_on SYNCASYNCNET

endmodule

// =============================================================================
// bte_tb.sv
// Self-checking top-level testbench of the estimator
// =============================================================================

`timescale 1ns / 1ps

// =============================================================================
// SRAM read counts
// =============================================================================

// The SRAM macro's own model fills these counters, because the macros keep
// their names in every netlist and the bench must not reach into the design.
package bte_tb_sram;
  int unsigned reads     [12] = '{default: 0};
  logic [7:0]  address   [12];
  int unsigned instances [12] = '{default: 0};
endpackage

// =============================================================================
// Bench
// =============================================================================

module bte_tb;

  // ===========================================================================
  // Case file encoding
  // ===========================================================================

  localparam logic [7:0] OP_BEAT        = 8'h00;
  localparam logic [7:0] OP_IDLE        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_DRAIN       = 8'h04;
  localparam logic [7:0] OP_EPOCH       = 8'h05;
  localparam logic [7:0] OP_CORE_RESET  = 8'h06;
  localparam logic [7:0] OP_AXI_RESET   = 8'h07;
  localparam logic [7:0] OP_SYNC        = 8'h08;
  localparam logic [7:0] OP_EST_READY   = 8'h09;
  localparam logic [7:0] OP_STALL_WRITE = 8'h0A;
  localparam logic [7:0] OP_MEASURE     = 8'h0B;
  localparam logic [7:0] OP_TOTAL       = 8'h0C;
  localparam logic [7:0] OP_REGMAP      = 8'h0D;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h0E;
  localparam logic [7:0] OP_READ_EXACT  = 8'h0F;
  localparam logic [7:0] OP_TEST_MODE   = 8'h10;
  localparam logic [7:0] OP_END         = 8'hFF;
  localparam logic [7:0] OP_MISSING     = 8'hEE;

  localparam logic [3:0] DROP_TAIL      = 4'h1;
  localparam logic [3:0] DROP_CHAN      = 4'h2;
  localparam logic [3:0] EXPECT_LAST    = 4'hF;

  localparam int STREAM_DEPTH   = 8192;
  localparam int EXPECT_DEPTH   = 256;
  localparam int REQUEST_DEPTH  = 16;
  localparam int ARRIVAL_DEPTH  = 256;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int CYCLE_LIMIT    = 200000;
  localparam int LANE_CYCLES    = 640;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  function automatic logic [11:0] reg_group(input int chan, input int offset);
    return 12'h100 + 12'(32 * chan + offset);
  endfunction

  function automatic bit unmapped(input logic [11:0] addr);
    return (addr >= 12'h008 && addr < 12'h100) || addr >= 12'h300;
  endfunction

  // ===========================================================================
  // Agent requests
  // ===========================================================================

  localparam logic [3:0] REQ_WRITE       = 4'd0;
  localparam logic [3:0] REQ_READ        = 4'd1;
  localparam logic [3:0] REQ_READ_EXACT  = 4'd2;
  localparam logic [3:0] REQ_STATUS      = 4'd3;
  localparam logic [3:0] REQ_SYNC        = 4'd4;
  localparam logic [3:0] REQ_CORE_RESET  = 4'd5;
  localparam logic [3:0] REQ_AXI_RESET   = 4'd6;
  localparam logic [3:0] REQ_STALL_WRITE = 4'd7;
  localparam logic [3:0] REQ_MEASURE     = 4'd8;
  localparam logic [3:0] REQ_REGMAP      = 4'd9;
  localparam logic [3:0] REQ_WAIT_STATUS = 4'd10;
  localparam logic [3:0] REQ_IDENTIFY    = 4'd11;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         axi_clk       = 1'b0;
  logic         axi_rst_n     = 1'b0;
  logic         corr_valid    = 1'b0;
  logic         corr_ready;
  logic [63:0]  corr_data     = '0;
  logic [3:0]   corr_chan     = '0;
  logic         corr_last     = 1'b0;
  logic         est_valid;
  logic         est_ready     = 1'b0;
  logic [127:0] est_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [127:0] pt_in_data    = '0;
  logic [7:0]   pt_in_ctrl    = '0;
  logic [127:0] pt_out_data;
  logic [7:0]   pt_out_ctrl;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;

  siegenite_bte dut (.*);

  // ===========================================================================
  // Run state
  // ===========================================================================

  string       test_name;
  string       case_name;
  int unsigned seed;
  real         period_ns;
  real         half_ns;
  bit          random_mode;
  bit          workload_mode;
  bit          random_axi;
  bit          checks_on;
  longint      cycle;
  longint      last_progress;

  logic [79:0]  stream_mem [STREAM_DEPTH];
  logic [135:0] expect_mem [EXPECT_DEPTH];
  int           expect_count;

  logic [31:0] rng_corr;
  logic [31:0] rng_est;
  logic [31:0] rng_axi;
  logic [31:0] rng_pt;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", case_name, message, cycle, $time);
    $fatal(1, "%s", message);
  endtask

  task automatic core_tick();
    @(negedge clk);
  endtask

  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================

  // axi_clk toggles on every rising clk edge, so its rising edges are aligned
  // with every other clk edge.
  initial begin
    wait (half_ns > 0.0);
    forever begin
      #(half_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(half_ns);
      clk     = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Pass-through check
  // ===========================================================================

  logic [135:0] pt_history [2];
  int           pt_driven = 0;

  always @(negedge clk) begin
    logic [159:0] bits;
    logic [135:0] value;
    if (pt_driven >= 2 && {pt_out_ctrl, pt_out_data} !== pt_history[1])
      fail($sformatf("pass-through word %034h, expected %034h", {pt_out_ctrl, pt_out_data},
                     pt_history[1]));
    bits  = {xorshift(rng_pt), xorshift(rng_pt), xorshift(rng_pt), xorshift(rng_pt),
             xorshift(rng_pt)};
    value = bits[135:0];
    pt_history[1] = pt_history[0];
    pt_history[0] = value;
    {pt_in_ctrl, pt_in_data} = value;
    pt_driven = pt_driven + 1;
  end

  // ===========================================================================
  // Port checks
  // ===========================================================================

  int link_stall = 0;

  always @(negedge clk) begin
    if (checks_on) begin
      if ($isunknown({corr_ready, est_valid}))
        fail("corr_ready or est_valid unknown");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (est_valid === 1'b1 && $isunknown(est_data))
        fail("est_data unknown while est_valid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("BRESP unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail("RDATA unknown");
    end
    if (!rst_n && pt_driven > 4 && (corr_ready !== 1'b0 || est_valid !== 1'b0))
      fail("corr_ready or est_valid high in core reset");
    if (!axi_rst_n && pt_driven > 4
        && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid high in AXI reset");
    if (corr_valid && corr_ready !== 1'b1)
      link_stall = link_stall + 1;
    else
      link_stall = 0;
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: run exceeds the cycle limit");
    if (checks_on && cycle - last_progress > PROGRESS_LIMIT)
      fail("watchdog: no beat, estimate or register access completes");
  end

  // ===========================================================================
  // Estimate checker
  // ===========================================================================

  int           expect_index = 0;
  logic [3:0]   current_epoch = '0;
  logic         epoch_pending = 1'b0;
  logic [3:0]   epoch_target = '0;
  bit           tail_dropped;
  bit [15:0]    chan_dropped;
  logic [7:0]   count_offset [16];
  int           count_low [16];
  int           count_total [16];
  bit [15:0]    total_known;
  bit           est_ready_level = 1'b1;
  logic         est_taken = 1'b0;
  logic [127:0] est_word;
  logic         est_hold = 1'b0;
  logic [127:0] est_hold_word;
  longint       arrival_cycle [ARRIVAL_DEPTH];
  int           arrivals = 0;
  int           dropped = 0;

  task automatic show_word(input string label, input logic [127:0] word);
    $display("  %s %032h chan %0d system %0d delay_valid %0d count %0d bin %0d state %0d",
             label, word, word[3:0], word[4], word[5], word[15:8], word[20:16], word[23:21]);
    $display("  %s frequency %06h phase %04h code %06h prompt %04h noise %04h", label,
             word[47:24], word[63:48], word[87:64], word[103:88], word[119:104]);
  endtask

  function automatic logic [127:0] adjusted(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    result[15:8] = word[15:8] + count_offset[word[3:0]];
    return result;
  endfunction

  task automatic accept_estimate(input logic [127:0] word);
    logic [135:0] entry;
    logic [127:0] expected;
    logic [3:0]   flags;
    forever begin
      if (expect_index >= expect_count) begin
        show_word("got     ", word);
        fail($sformatf("estimate %0d arrives after the last expected one", arrivals));
      end
      entry    = expect_mem[expect_index];
      flags    = entry[135:132];
      expected = adjusted(entry[127:0]);
      if (entry[131:128] != current_epoch) begin
        show_word("got     ", word);
        fail($sformatf("estimate %0d has no expected entry before the reset", arrivals));
      end
      if (((flags & DROP_TAIL) != 0 && tail_dropped)
          || ((flags & DROP_CHAN) != 0 && chan_dropped[expected[3:0]])) begin
        expect_index = expect_index + 1;
        dropped = dropped + 1;
      end else if (word === expected) begin
        expect_index = expect_index + 1;
        if (arrivals < ARRIVAL_DEPTH)
          arrival_cycle[arrivals] = cycle;
        arrivals = arrivals + 1;
        if (int'(word[15:8]) + 1 > count_low[word[3:0]])
          count_low[word[3:0]] = int'(word[15:8]) + 1;
        last_progress = cycle;
        return;
      end else if ((flags & DROP_TAIL) != 0) begin
        show_word("skipped ", expected);
        tail_dropped = 1'b1;
        expect_index = expect_index + 1;
        dropped = dropped + 1;
      end else if ((flags & DROP_CHAN) != 0) begin
        show_word("skipped ", expected);
        chan_dropped[expected[3:0]] = 1'b1;
        expect_index = expect_index + 1;
        dropped = dropped + 1;
      end else begin
        show_word("expected", expected);
        show_word("got     ", word);
        fail($sformatf("estimate %0d (expected entry %0d) mismatches", arrivals, expect_index));
      end
    end
  endtask

  task automatic apply_epoch(input logic [3:0] epoch);
    while (expect_index < expect_count && expect_mem[expect_index][131:128] < epoch) begin
      if (expect_mem[expect_index][135:132] == 4'h0) begin
        show_word("expected", expect_mem[expect_index][127:0]);
        fail($sformatf("expected entry %0d never arrived before the reset", expect_index));
      end
      expect_index = expect_index + 1;
      dropped = dropped + 1;
    end
    current_epoch = epoch;
    tail_dropped  = 1'b0;
    chan_dropped  = '0;
  endtask

  always @(negedge clk) begin
    if (est_taken) begin
      accept_estimate(est_word);
      reads_estimate(est_word);
    end
    if (epoch_pending) begin
      apply_epoch(epoch_target);
      epoch_pending = 1'b0;
    end

    if (!rst_n)
      est_hold = 1'b0;
    if (est_hold && (est_valid !== 1'b1 || est_data !== est_hold_word))
      fail("est_valid or est_data changes while est_ready is low");

    if (random_mode)
      est_ready = (xorshift(rng_est) % 100) < 60;
    else
      est_ready = est_ready_level;
    est_taken     = (est_valid === 1'b1) && est_ready;
    est_word      = est_data;
    est_hold      = (est_valid === 1'b1) && !est_ready && rst_n;
    est_hold_word = est_data;
  end

  // ===========================================================================
  // SRAM reads per update
  // ===========================================================================

  // Each update is a record. Stage L opens it with a run of prompt reads on
  // window SRAM 1 alone, and the metric reads that follow are its own until
  // the next run. A survivor read after window reads starts the traceback of
  // the oldest update with 11 prompt reads that has none, and estimates are
  // matched to those updates in order. Reads of updates that a core reset cuts
  // off are not checked.
  localparam int RECORD_DEPTH     = 16;
  localparam int PROMPTS_FIRST    = 8;
  localparam int PROMPTS_NORMAL   = 11;
  localparam int WINDOW_READS     = 8;
  localparam int METRIC_READS     = 16;
  localparam int SURVIVOR_READS   = 2;

  int          record_reads     [RECORD_DEPTH][12];
  int          record_prompts   [RECORD_DEPTH];
  logic [3:0]  record_chan      [RECORD_DEPTH];
  logic [4:0]  record_bin       [RECORD_DEPTH];
  bit          record_known     [RECORD_DEPTH];
  bit          record_estimated [RECORD_DEPTH];
  bit          record_traced    [RECORD_DEPTH];
  bit          record_done      [RECORD_DEPTH];
  int          records_opened  = 0;
  int          records_retired = 0;
  int          stage_b_record  = -1;
  int          trace_record    = -1;
  bit          trace_windowed  = 1'b0;
  bit          prompt_before   = 1'b0;
  bit          reads_live      = 1'b0;
  int unsigned reads_seen      [12];
  int          updates_checked = 0;
  int          first_checked   = 0;

  function automatic bit record_normal(input int id);
    return record_prompts[id % RECORD_DEPTH] == PROMPTS_NORMAL;
  endfunction

  task automatic record_check(input int id);
    int    slot;
    int    expected [12];
    string kind;
    string group;
    slot = id % RECORD_DEPTH;
    for (int k = 0; k < 12; k++)
      expected[k] = 0;
    if (record_normal(id)) begin
      kind = "update";
      for (int k = 0; k < 4; k++) begin
        expected[k]     = WINDOW_READS;
        expected[4 + k] = METRIC_READS;
      end
      expected[1] = PROMPTS_NORMAL + WINDOW_READS;
      expected[8 + record_bin[slot] % 4] = SURVIVOR_READS;
      updates_checked = updates_checked + 1;
    end else begin
      kind = "first update";
      expected[1] = PROMPTS_FIRST;
      first_checked = first_checked + 1;
    end
    for (int k = 0; k < 12; k++)
      if (record_reads[slot][k] != expected[k]) begin
        group = k < 4 ? "window" : k < 8 ? "metric" : "survivor";
        fail($sformatf("%s of channel %0d (bin %0d) reads %s SRAM %0d %0d times, expected %0d",
                       kind, record_chan[slot], record_bin[slot], group, k % 4,
                       record_reads[slot][k], expected[k]));
      end
    record_done[slot] = 1'b1;
    while (records_retired < records_opened && record_done[records_retired % RECORD_DEPTH])
      records_retired = records_retired + 1;
  endtask

  // An update is complete once stage B has moved on (first update) or once
  // its traceback is over and its estimate has arrived
  task automatic record_close(input int id);
    int slot;
    slot = id % RECORD_DEPTH;
    if (record_done[slot] || id == stage_b_record || id == trace_record)
      return;
    if (!record_normal(id) || record_estimated[slot])
      record_check(id);
  endtask

  task automatic record_read(input int id, input int bank, input string what);
    int slot;
    if (id < 0)
      fail($sformatf("%s read of SRAM %0d outside any update", what, bank));
    slot = id % RECORD_DEPTH;
    if (bte_tb_sram::address[bank][7:4] != record_chan[slot])
      fail($sformatf("%s read of SRAM %0d at %02h for an update of channel %0d", what, bank,
                     bte_tb_sram::address[bank], record_chan[slot]));
    record_reads[slot][bank] = record_reads[slot][bank] + 1;
  endtask

  // Oldest update with 11 prompt reads that is not yet traced, or not yet
  // estimated
  function automatic int next_normal(input bit estimate);
    int slot;
    for (int r = records_retired; r < records_opened; r++) begin
      slot = r % RECORD_DEPTH;
      if (!record_known[slot])
        return -1;
      if (record_normal(r) && !(estimate ? record_estimated[slot] : record_traced[slot]))
        return r;
    end
    return -1;
  endfunction

  task automatic reads_estimate(input logic [127:0] word);
    int id;
    if (rst_n !== 1'b1 || !reads_live)
      return;
    id = next_normal(1'b1);
    if (id < 0 || !record_traced[id % RECORD_DEPTH])
      fail($sformatf("estimate of channel %0d without a traced update", word[3:0]));
    if (record_chan[id % RECORD_DEPTH] != word[3:0])
      fail($sformatf("estimate of channel %0d for the update of channel %0d", word[3:0],
                     record_chan[id % RECORD_DEPTH]));
    record_bin[id % RECORD_DEPTH]       = word[20:16];
    record_estimated[id % RECORD_DEPTH] = 1'b1;
    record_close(id);
  endtask

  // Every update since the last quiet point must be complete
  task automatic reads_settle();
    int last_b;
    int last_trace;
    last_b         = stage_b_record;
    last_trace     = trace_record;
    stage_b_record = -1;
    trace_record   = -1;
    if (last_b >= 0) record_close(last_b);
    if (last_trace >= 0) record_close(last_trace);
    for (int r = records_retired; r < records_opened; r++)
      if (!record_done[r % RECORD_DEPTH])
        fail($sformatf("update of channel %0d with %0d prompt reads %s",
                       record_chan[r % RECORD_DEPTH], record_prompts[r % RECORD_DEPTH],
                       record_normal(r) ? "sent no estimate" : "did not complete"));
  endtask

  task automatic reads_restart();
    records_opened  = 0;
    records_retired = 0;
    stage_b_record  = -1;
    trace_record    = -1;
    trace_windowed  = 1'b0;
    prompt_before   = 1'b0;
    for (int k = 0; k < 12; k++)
      reads_seen[k] = bte_tb_sram::reads[k];
  endtask

  always @(negedge clk) begin
    bit read [12];
    bit prompt;
    int slot;
    int id;
    if (rst_n !== 1'b1 || !checks_on) begin
      reads_restart();
      reads_live = 1'b0;
    end else begin
      if (!reads_live)
        for (int k = 0; k < 12; k++)
          if (bte_tb_sram::instances[k] != 1)
            fail($sformatf("SRAM %0d has %0d read counters", k, bte_tb_sram::instances[k]));
      reads_live = 1'b1;
      for (int k = 0; k < 12; k++) begin
        read[k]       = bte_tb_sram::reads[k] != reads_seen[k];
        reads_seen[k] = bte_tb_sram::reads[k];
      end

      // stage L and stage B
      prompt = read[1] && !read[0];
      if (prompt && !prompt_before) begin
        if (records_opened - records_retired >= RECORD_DEPTH)
          fail("too many updates in flight");
        id   = records_opened;
        slot = id % RECORD_DEPTH;
        for (int k = 0; k < 12; k++)
          record_reads[slot][k] = 0;
        record_prompts[slot]   = 0;
        record_chan[slot]      = bte_tb_sram::address[1][7:4];
        record_bin[slot]       = '0;
        record_known[slot]     = 1'b0;
        record_estimated[slot] = 1'b0;
        record_traced[slot]    = 1'b0;
        record_done[slot]      = 1'b0;
        records_opened = records_opened + 1;
        slot           = stage_b_record;
        stage_b_record = id;
        if (slot >= 0)
          record_close(slot);
      end
      if (prompt) begin
        record_read(stage_b_record, 1, "prompt");
        record_prompts[stage_b_record % RECORD_DEPTH]++;
      end
      if (!prompt && prompt_before) begin
        slot = stage_b_record % RECORD_DEPTH;
        if (record_prompts[slot] != PROMPTS_NORMAL && record_prompts[slot] != PROMPTS_FIRST)
          fail($sformatf("update of channel %0d reads %0d prompts", record_chan[slot],
                         record_prompts[slot]));
        record_known[slot] = 1'b1;
      end
      prompt_before = prompt;
      for (int k = 4; k < 8; k++)
        if (read[k]) begin
          if (stage_b_record >= 0 && record_traced[stage_b_record % RECORD_DEPTH])
            fail($sformatf("metric read of SRAM %0d after the traceback started", k));
          record_read(stage_b_record, k, "metric");
        end

      // C1
      if ((read[8] || read[9] || read[10] || read[11]) && (trace_record < 0 || trace_windowed)) begin
        id = next_normal(1'b0);
        if (id < 0)
          fail("survivor read without an update to trace");
        record_traced[id % RECORD_DEPTH] = 1'b1;
        slot           = trace_record;
        trace_record   = id;
        trace_windowed = 1'b0;
        if (slot >= 0)
          record_close(slot);
      end
      for (int k = 8; k < 12; k++)
        if (read[k])
          record_read(trace_record, k, "survivor");
      for (int k = 0; k < 4; k++)
        if (read[k] && !prompt) begin
          record_read(trace_record, k, "window");
          trace_windowed = 1'b1;
        end
    end
  end

  // ===========================================================================
  // AXI transfers (called by the agent only, at AXI ticks)
  // ===========================================================================

  int axi_transfers = 0;

  task automatic axi_wait(input string what, inout int waited);
    axi_tick();
    waited = waited + 1;
    if (waited > 64)
      fail($sformatf("AXI %s does not complete", what));
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    int waited = 0;
    s_axi_awaddr  = addr;
    s_axi_awprot  = random_mode ? 3'(xorshift(rng_axi)) : 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (s_axi_awready !== 1'b1)
      axi_wait("write address", waited);
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (s_axi_awready !== 1'b0)
      fail("AWREADY high for more than one cycle");
    while (s_axi_bvalid !== 1'b1)
      axi_wait("write response", waited);
    resp = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
    axi_transfers = axi_transfers + 1;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    int waited = 0;
    s_axi_araddr  = addr;
    s_axi_arprot  = random_mode ? 3'(xorshift(rng_axi)) : 3'b000;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (s_axi_arready !== 1'b1)
      axi_wait("read address", waited);
    axi_tick();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      axi_wait("read data", waited);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    axi_tick();
    s_axi_rready = 1'b0;
    axi_transfers = axi_transfers + 1;
  endtask

  // A write and a read run together. With align set, AR is raised in the tick
  // where AW and W are about to be accepted, so that both handshakes fall on
  // one edge.
  task automatic axi_write_read(input logic [11:0] waddr, input logic [31:0] wdata,
                                input logic [11:0] raddr, input bit align,
                                output logic [1:0] bresp, output logic [31:0] rdata,
                                output logic [1:0] rresp, output bit same_edge);
    bit write_edge_seen = 1'b0;
    bit read_edge_seen  = 1'b0;
    bit b_done          = 1'b0;
    bit r_done          = 1'b0;
    bit hs_write;
    bit hs_read;
    bit hs_b;
    bit hs_r;
    int write_edge = -1;
    int read_edge  = -2;
    int tick       = 0;
    s_axi_awaddr  = waddr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_araddr  = raddr;
    s_axi_arvalid = !align;
    while (!(b_done && r_done)) begin
      hs_write = s_axi_awvalid && s_axi_awready === 1'b1;
      if (align && hs_write && !read_edge_seen && !s_axi_arvalid)
        s_axi_arvalid = 1'b1;
      hs_read = s_axi_arvalid && s_axi_arready === 1'b1;
      hs_b    = s_axi_bvalid === 1'b1;
      hs_r    = s_axi_rvalid === 1'b1;
      if (hs_b) bresp = s_axi_bresp;
      if (hs_r) {rdata, rresp} = {s_axi_rdata, s_axi_rresp};
      axi_tick();
      tick = tick + 1;
      if (hs_write) begin
        s_axi_awvalid   = 1'b0;
        s_axi_wvalid    = 1'b0;
        write_edge      = tick;
        write_edge_seen = 1'b1;
      end
      if (hs_read) begin
        s_axi_arvalid  = 1'b0;
        read_edge      = tick;
        read_edge_seen = 1'b1;
      end
      if (hs_b) begin
        b_done       = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (hs_r) begin
        r_done       = 1'b1;
        s_axi_rready = 1'b0;
      end
      if (tick > 64)
        fail("AXI write and read together do not complete");
    end
    same_edge = write_edge == read_edge;
    axi_transfers = axi_transfers + 2;
  endtask

  // ===========================================================================
  // Register shadow
  // ===========================================================================

  logic [1:0]  shadow_ctrl    [16];
  logic [23:0] shadow_doppler [16];
  logic [23:0] shadow_code    [16];
  logic [7:0]  lanes = '0;

  task automatic shadow_reset();
    for (int c = 0; c < 16; c++) begin
      shadow_ctrl[c]    = '0;
      shadow_doppler[c] = '0;
      shadow_code[c]    = '0;
    end
  endtask

  function automatic logic [23:0] merge24(input logic [23:0] old, input logic [31:0] data,
                                          input logic [3:0] strb);
    logic [23:0] result;
    result = old;
    for (int b = 0; b < 3; b++)
      if (strb[b]) result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  task automatic shadow_write(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb);
    int chan;
    if (addr < 12'h100 || addr >= 12'h300)
      return;
    chan = int'((addr - 12'h100) >> 5);
    case (addr[4:0])
      5'h00: if (strb[0]) shadow_ctrl[chan] = data[1:0];
      5'h04: shadow_doppler[chan] = merge24(shadow_doppler[chan], data, strb);
      5'h08: shadow_code[chan] = merge24(shadow_code[chan], data, strb);
      default: ;
    endcase
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [1:0] resp);
    logic [1:0] expected;
    expected = unmapped(addr) ? RESP_SLVERR : RESP_OKAY;
    if (resp !== expected)
      fail($sformatf("write to %03h answers %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] data,
                            input logic [1:0] resp);
    logic [31:0] expected;
    int          chan;
    if (unmapped(addr)) begin
      if (resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("unmapped read %03h gives %08h response %0d", addr, data, resp));
      return;
    end
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %03h answers %0d", addr, resp));
    if (addr == REG_ID) begin
      if (data[31:8] !== 24'hB7E501 || data[7:0] !== lanes)
        fail($sformatf("ID reads %08h", data));
      return;
    end
    if (addr == REG_STATUS) begin
      if (data[31:4] !== '0)
        fail($sformatf("STATUS reads %08h", data));
      return;
    end
    chan = int'((addr - 12'h100) >> 5);
    case (addr[4:0])
      5'h00: expected = {30'b0, shadow_ctrl[chan]};
      5'h04: expected = {8'b0, shadow_doppler[chan]};
      5'h08: expected = {8'b0, shadow_code[chan]};
      5'h10: begin
        if (data[31:8] !== '0 || $isunknown(data))
          fail($sformatf("COUNT %0d reads %08h", chan, data));
        if (random_mode && (int'(data[7:0]) < count_low[chan] || int'(data[7:0]) > count_total[chan]))
          fail($sformatf("COUNT %0d reads %0d, outside %0d..%0d", chan, data[7:0],
                         count_low[chan], count_total[chan]));
        return;
      end
      default: expected = 32'h0;
    endcase
    if (data !== expected)
      fail($sformatf("read of %03h gives %08h, expected %08h", addr, data, expected));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    check_write(addr, resp);
    shadow_write(addr, data, strb);
  endtask

  task automatic reg_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check_read(addr, data, resp);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY || data !== value)
      fail($sformatf("read of %03h gives %08h response %0d, expected %08h", addr, data, resp,
                     value));
  endtask

  // ===========================================================================
  // Register map sequence
  // ===========================================================================

  task automatic write_skewed(input logic [11:0] addr, input logic [31:0] data,
                              input bit address_first);
    logic [1:0] resp;
    s_axi_awaddr = addr;
    s_axi_wdata  = data;
    s_axi_wstrb  = 4'hF;
    if (address_first) s_axi_awvalid = 1'b1;
    else               s_axi_wvalid  = 1'b1;
    repeat (6) begin
      axi_tick();
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
        fail(address_first ? "AW accepted without W" : "W accepted without AW");
    end
    axi_write(addr, data, 4'hF, resp);
    check_write(addr, resp);
    shadow_write(addr, data, 4'hF);
  endtask

  task automatic write_late_response(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [11:0] next_addr, input logic [31:0] next_data);
    logic [1:0] resp;
    bit         resp_seen = 1'b0;
    int         waited = 0;
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    while (s_axi_awready !== 1'b1)
      axi_wait("write address", waited);
    axi_tick();
    shadow_write(addr, data, 4'hF);

    // second write offered while the first response waits
    s_axi_awaddr = next_addr;
    s_axi_wdata  = next_data;
    repeat (8) begin
      if (s_axi_awready !== 1'b0)
        fail("write accepted while a write response is outstanding");
      if (resp_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== resp))
        fail("BVALID or BRESP changes before BREADY");
      if (!resp_seen && s_axi_bvalid === 1'b1) begin
        resp      = s_axi_bresp;
        resp_seen = 1'b1;
      end
      axi_tick();
    end
    if (!resp_seen)
      fail("no write response");
    check_write(addr, resp);
    s_axi_bready = 1'b1;
    axi_tick();
    waited = 0;
    while (s_axi_awready !== 1'b1)
      axi_wait("second write address", waited);
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    shadow_write(next_addr, next_data, 4'hF);
    while (s_axi_bvalid !== 1'b1)
      axi_wait("second write response", waited);
    check_write(next_addr, s_axi_bresp);
    axi_tick();
    s_axi_bready = 1'b0;
    axi_transfers = axi_transfers + 2;
  endtask

  task automatic read_late_response(input logic [11:0] addr, input logic [11:0] next_addr);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          data_seen = 1'b0;
    int          waited = 0;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    while (s_axi_arready !== 1'b1)
      axi_wait("read address", waited);
    axi_tick();

    // second read offered while the first data waits
    s_axi_araddr = next_addr;
    repeat (8) begin
      if (s_axi_arready !== 1'b0)
        fail("read accepted while a read response is outstanding");
      if (data_seen && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== resp))
        fail("RVALID or RDATA changes before RREADY");
      if (!data_seen && s_axi_rvalid === 1'b1) begin
        data      = s_axi_rdata;
        resp      = s_axi_rresp;
        data_seen = 1'b1;
      end
      axi_tick();
    end
    if (!data_seen)
      fail("no read data");
    check_read(addr, data, resp);
    s_axi_rready = 1'b1;
    axi_tick();
    waited = 0;
    while (s_axi_arready !== 1'b1)
      axi_wait("second read address", waited);
    axi_tick();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      axi_wait("second read data", waited);
    check_read(next_addr, s_axi_rdata, s_axi_rresp);
    axi_tick();
    s_axi_rready = 1'b0;
    axi_transfers = axi_transfers + 2;
  endtask

  task automatic register_map();
    logic [11:0] unmapped_list [12];
    logic [31:0] pattern;
    logic [31:0] rdata;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          same_edge;

    // defaults
    reg_expect(REG_STATUS, 32'h0);
    for (int c = 0; c < 16; c++)
      for (int offset = 0; offset < 32; offset += 4)
        if (offset == 16) reg_expect(reg_group(c, offset), 32'h0);
        else              reg_read(reg_group(c, offset));

    // every channel register
    for (int c = 0; c < 16; c++) begin
      pattern = 32'hA5F0_0F5A ^ (32'h0101_0101 * c);
      reg_write(reg_group(c, 0), 32'hFFFF_FFFE, 4'hF);
      reg_write(reg_group(c, 4), pattern, 4'hF);
      reg_write(reg_group(c, 8), ~pattern, 4'hF);
    end
    for (int c = 0; c < 16; c++)
      for (int offset = 0; offset < 12; offset += 4)
        reg_read(reg_group(c, offset));

    // every channel register, one byte strobe at a time
    for (int c = 0; c < 16; c++) begin
      for (int offset = 0; offset < 12; offset += 4)
        for (int b = 0; b < 4; b++) begin
          case (offset)
            0:       pattern = ~{30'b0, shadow_ctrl[c][1], 1'b1};
            4:       pattern = ~{8'b0, shadow_doppler[c]};
            default: pattern = ~{8'b0, shadow_code[c]};
          endcase
          reg_write(reg_group(c, offset), pattern, 4'b0001 << b);
          reg_read(reg_group(c, offset));
        end
      reg_write(reg_group(c, 0), 32'hFFFF_FFFE, 4'hF);
    end

    // byte strobes
    reg_write(reg_group(3, 4), 32'h0011_2233, 4'hF);
    reg_write(reg_group(3, 4), 32'hFFAA_BBCC, 4'b0101);
    reg_expect(reg_group(3, 4), 32'h00AA_22CC);
    reg_write(reg_group(3, 4), 32'h7777_7777, 4'b1000);
    reg_write(reg_group(3, 4), 32'h7777_7777, 4'b0000);
    reg_expect(reg_group(3, 4), 32'h00AA_22CC);
    reg_write(reg_group(3, 4), 32'h7777_7777, 4'b0010);
    reg_expect(reg_group(3, 4), 32'h00AA_77CC);
    reg_write(reg_group(4, 8), 32'h00AB_CDEF, 4'hF);
    reg_write(reg_group(4, 8), 32'h0012_3456, 4'b0100);
    reg_expect(reg_group(4, 8), 32'h0012_CDEF);
    reg_write(reg_group(4, 8), 32'h0000_0000, 4'b0011);
    reg_expect(reg_group(4, 8), 32'h0012_0000);
    reg_write(reg_group(5, 0), 32'h0000_0001, 4'b1110);
    reg_expect(reg_group(5, 0), 32'h0000_0002);
    reg_write(reg_group(5, 0), 32'h0000_0001, 4'b0001);
    reg_expect(reg_group(5, 0), 32'h0000_0001);

    // reserved offsets and the aiding register
    for (int c = 0; c < 16; c += 5)
      for (int offset = 12; offset < 32; offset += 4) begin
        if (offset == 16) continue;
        reg_write(reg_group(c, offset), 32'hFFFF_FFFF, 4'hF);
        reg_read(reg_group(c, offset));
      end

    // unmapped addresses
    unmapped_list = '{12'h008, 12'h00C, 12'h010, 12'h080, 12'h0FC, 12'h300, 12'h304, 12'h3FC,
                      12'h800, 12'hABC, 12'hFF8, 12'hFFC};
    foreach (unmapped_list[i]) begin
      reg_write(unmapped_list[i], 32'hFFFF_FFFF, 4'hF);
      reg_read(unmapped_list[i]);
    end
    for (int c = 0; c < 16; c += 3)
      for (int offset = 0; offset < 12; offset += 4)
        reg_read(reg_group(c, offset));

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0, 4'hF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    reg_write(reg_group(6, 16), 32'h0000_FFFF, 4'hF);
    reg_read(REG_ID);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(reg_group(6, 16), 32'h0);

    // AW, W and AR offered in one cycle
    axi_write_read(reg_group(7, 8), 32'h0013_5790, reg_group(7, 4), 1'b0, bresp, rdata, rresp,
                   same_edge);
    check_write(reg_group(7, 8), bresp);
    check_read(reg_group(7, 4), rdata, rresp);
    shadow_write(reg_group(7, 8), 32'h0013_5790, 4'hF);
    reg_read(reg_group(7, 8));
    axi_write_read(reg_group(9, 4), 32'h0024_6801, reg_group(9, 4), 1'b0, bresp, rdata, rresp,
                   same_edge);
    check_write(reg_group(9, 4), bresp);
    check_read(reg_group(9, 4), rdata, rresp);
    shadow_write(reg_group(9, 4), 32'h0024_6801, 4'hF);
    reg_read(reg_group(9, 4));

    // a write and a read of one register on one edge return the old value
    reg_write(reg_group(8, 4), 32'h0011_1111, 4'hF);
    axi_write_read(reg_group(8, 4), 32'h0022_2222, reg_group(8, 4), 1'b1, bresp, rdata, rresp,
                   same_edge);
    if (!same_edge)
      fail("AR not accepted on the edge of the AW and W handshake");
    check_write(reg_group(8, 4), bresp);
    if (rresp !== RESP_OKAY || rdata !== 32'h0011_1111)
      fail($sformatf("read on the write edge gives %08h, expected the old 00111111", rdata));
    shadow_write(reg_group(8, 4), 32'h0022_2222, 4'hF);
    reg_read(reg_group(8, 4));
    reg_write(reg_group(10, 0), 32'h0000_0002, 4'hF);
    axi_write_read(reg_group(10, 0), 32'h0000_0000, reg_group(10, 0), 1'b1, bresp, rdata, rresp,
                   same_edge);
    if (!same_edge || rdata !== 32'h0000_0002)
      fail($sformatf("CTRL read on the write edge gives %08h, expected the old 00000002", rdata));
    shadow_write(reg_group(10, 0), 32'h0, 4'hF);
    reg_read(reg_group(10, 0));

    // AW alone and W alone wait
    write_skewed(reg_group(11, 4), 32'h0055_AA55, 1'b1);
    reg_read(reg_group(11, 4));
    write_skewed(reg_group(11, 8), 32'h00AA_55AA, 1'b0);
    reg_read(reg_group(11, 8));

    // late BREADY and RREADY
    write_late_response(reg_group(12, 4), 32'h0012_1212, reg_group(12, 8), 32'h0034_3434);
    reg_read(reg_group(12, 4));
    reg_read(reg_group(12, 8));
    read_late_response(reg_group(12, 4), reg_group(12, 8));
    read_late_response(12'h400, REG_ID);

    // every channel back to disabled
    for (int c = 0; c < 16; c++)
      reg_write(reg_group(c, 0), 32'h0, 4'hF);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  bit core_reset_asserted = 1'b0;
  bit axi_reset_asserted  = 1'b0;

  task automatic core_reset_sequence(input int cycles, input logic [3:0] epoch);
    logic [31:0] rdata;
    logic [1:0]  rresp;
    @(posedge axi_clk);
    #(half_ns / 2.0);
    rst_n = 1'b0;
    epoch_target  = epoch;
    epoch_pending = 1'b1;
    for (int c = 0; c < 16; c++) begin
      count_low[c]    = 0;
      count_offset[c] = '0;
    end
    core_reset_asserted = 1'b1;
    repeat (cycles) @(posedge clk);
    @(posedge axi_clk);
    #(half_ns / 2.0);
    rst_n = 1'b1;

    // first AXI cycle after the release; the correlator already offers a beat
    axi_tick();
    if (corr_valid !== 1'b1)
      fail("no beat offered when the core reset ends");
    axi_read(reg_group(0, 16), rdata, rresp);
    if (rresp !== RESP_OKAY || rdata !== 32'h0)
      fail($sformatf("COUNT 0 reads %08h after the core reset", rdata));
    reg_read(reg_group(0, 0));
    reg_read(reg_group(5, 4));
  endtask

  task automatic axi_reset_sequence(input int cycles);
    logic [31:0] rdata;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          same_edge;
    @(posedge axi_clk);
    #(half_ns / 2.0);
    axi_rst_n = 1'b0;
    shadow_reset();
    axi_reset_asserted = 1'b1;
    repeat (cycles) @(posedge axi_clk);
    #(half_ns / 2.0);
    axi_rst_n = 1'b1;

    // AW, W and AR offered in the first cycle after the release
    axi_tick();
    axi_write_read(reg_group(9, 4), 32'h0012_3456, reg_group(0, 0), 1'b0, bresp, rdata, rresp,
                   same_edge);
    check_write(reg_group(9, 4), bresp);
    check_read(reg_group(0, 0), rdata, rresp);
    shadow_write(reg_group(9, 4), 32'h0012_3456, 4'hF);
    reg_read(reg_group(9, 4));
    reg_read(reg_group(3, 8));
  endtask

  // ===========================================================================
  // Status sequences
  // ===========================================================================

  task automatic stall_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] status;
    logic [1:0]  resp;
    while (link_stall < 64 || est_valid !== 1'b1)
      axi_tick();
    axi_read(REG_STATUS, status, resp);
    if (resp !== RESP_OKAY || status[0] !== 1'b1 || status[3] !== 1'b1)
      fail($sformatf("STATUS reads %08h with the link stalled behind a waiting estimate", status));
    reg_write(addr, data, 4'hF);
    est_ready_level = 1'b1;
  endtask

  task automatic measure_stages();
    longint first_seen [4];
    longint last_seen [4];
    longint start;
    logic [31:0] status;
    logic [1:0]  resp;
    longint interval;
    int polls = 0;
    int idle_polls = 0;
    bit busy_seen = 1'b0;
    for (int b = 0; b < 4; b++) begin
      first_seen[b] = -1;
      last_seen[b]  = -1;
    end
    start = cycle;
    while (idle_polls < 4) begin
      axi_read(REG_STATUS, status, resp);
      polls = polls + 1;
      for (int b = 0; b < 4; b++)
        if (status[b]) begin
          if (first_seen[b] < 0) first_seen[b] = cycle;
          last_seen[b] = cycle;
        end
      if (status[3:0] != 0)
        busy_seen = 1'b1;
      else if (busy_seen)
        idle_polls = idle_polls + 1;
      if (cycle - start > 5000)
        fail("STATUS never returns to idle");
    end
    for (int b = 1; b < 4; b++)
      if (first_seen[b] < 0)
        fail($sformatf("STATUS bit %0d never seen during an update", b));
    interval = (cycle - start) / polls;
    $display("FIGURE stage_b_cycles %0d", last_seen[1] - first_seen[1] + interval);
    $display("FIGURE stage_c1_cycles %0d", last_seen[2] - first_seen[2] + interval);
    $display("FIGURE stage_c2_cycles %0d", last_seen[3] - first_seen[3] + interval);
    $display("stage cycles from STATUS read every %0d cycles", interval);
  endtask

  // ===========================================================================
  // Background register traffic of the random runs
  // ===========================================================================

  task automatic random_access();
    logic [31:0] r;
    logic [31:0] value;
    logic [1:0]  resp;
    int          chan;
    logic [11:0] addr;
    r     = xorshift(rng_axi);
    chan  = int'(r[11:8]);
    value = xorshift(rng_axi);
    case (r[3:0] % 10)
      0, 1, 2: reg_read(reg_group(chan, 4 * int'(r[14:12])));
      3:       reg_read(12'h300 + {r[19:12], 2'b00});
      4:       reg_read(r[5] ? REG_ID : REG_STATUS);
      5: begin
        addr = reg_group(chan, r[16] ? 12 : 20 + 4 * int'(r[13:12] % 3));
        reg_write(addr, value, r[23:20]);
      end
      6: begin
        addr = r[17] ? 12'h008 + {r[22:18], 2'b00} : 12'h300 + {r[25:18], 2'b00};
        reg_write(addr, value, 4'hF);
      end
      7: reg_write(r[17] ? REG_ID : (r[18] ? REG_STATUS : reg_group(chan, 16)), value, 4'hF);
      default: begin
        if (!total_known[chan] || count_total[chan] == 0) begin
          addr = reg_group(chan, 4 * int'(r[13:12] % 3));
          reg_write(addr, addr[4:0] == 0 ? value & 32'hFFFF_FFFE : value, r[23:20]);
        end else begin
          case (r[13:12] % 3)
            0:       reg_write(reg_group(chan, 0), {30'b0, shadow_ctrl[chan]}, r[23:20]);
            1:       reg_write(reg_group(chan, 4), {value[31:24], shadow_doppler[chan]}, r[23:20]);
            default: reg_write(reg_group(chan, 8), {value[31:24], shadow_code[chan]}, r[23:20]);
          endcase
        end
      end
    endcase
  endtask

  // ===========================================================================
  // Agent: the only driver of the AXI port and of the resets after start
  // ===========================================================================

  logic [3:0]  request_kind   [REQUEST_DEPTH];
  logic [11:0] request_addr   [REQUEST_DEPTH];
  logic [31:0] request_data   [REQUEST_DEPTH];
  logic [3:0]  request_strb   [REQUEST_DEPTH];
  logic [31:0] request_result [REQUEST_DEPTH];
  int          requests_posted    = 0;
  int          requests_completed = 0;

  task automatic execute(input int slot);
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] addr;
    int          chan;
    bit          polling;
    addr    = request_addr[slot];
    data    = request_data[slot];
    polling = 1'b0;
    case (request_kind[slot])
      REQ_WRITE: reg_write(addr, data, request_strb[slot]);
      REQ_READ:  reg_read(addr);
      REQ_READ_EXACT: reg_expect(addr, data);
      REQ_STATUS: begin
        axi_read(REG_STATUS, data, resp);
        check_read(REG_STATUS, data, resp);
        request_result[slot] = data;
        polling = 1'b1;
      end
      REQ_SYNC: begin
        chan = int'(addr[3:0]);
        axi_read(reg_group(chan, 16), request_result[slot], resp);
        if (resp !== RESP_OKAY || request_result[slot][31:8] !== '0)
          fail($sformatf("COUNT %0d reads %08h", chan, request_result[slot]));
        count_offset[chan] = request_result[slot][7:0] - data[7:0];
        if (count_offset[chan] != 0)
          $display("channel %0d: %0d update(s) not started before the disable",
                   chan, 8'(-count_offset[chan]));
      end
      REQ_CORE_RESET: core_reset_sequence(int'(data[15:0]), data[19:16]);
      REQ_AXI_RESET: axi_reset_sequence(int'(data[15:0]));
      REQ_STALL_WRITE: stall_write(addr, data);
      REQ_MEASURE: begin
        measure_stages();
        polling = 1'b1;
      end
      REQ_REGMAP: register_map();
      REQ_WAIT_STATUS: begin
        do begin
          axi_read(REG_STATUS, request_result[slot], resp);
        end while ((request_result[slot][7:0] & data[15:8]) != data[7:0]);
      end
      REQ_IDENTIFY: begin
        axi_read(REG_ID, data, resp);
        if (resp !== RESP_OKAY || data[31:8] !== 24'hB7E501 || data[7:0] < 3 || data[7:0] > 6)
          fail($sformatf("ID reads %08h", data));
        lanes = data[7:0];
      end
      default: fail("unknown agent request");
    endcase
    if (!polling)
      last_progress = cycle;
  endtask

  initial begin
    wait (checks_on);
    forever begin
      axi_tick();
      if (requests_completed < requests_posted) begin
        execute(requests_completed % REQUEST_DEPTH);
        requests_completed = requests_completed + 1;
      end else if (random_axi && (xorshift(rng_axi) % 100) < 35) begin
        random_access();
      end
    end
  end

  task automatic request(input logic [3:0] kind, input logic [11:0] addr,
                         input logic [31:0] data, input logic [3:0] strb, input bit blocking,
                         output logic [31:0] result);
    int id;
    wait (requests_posted - requests_completed < REQUEST_DEPTH);
    id = requests_posted;
    request_kind[id % REQUEST_DEPTH] = kind;
    request_addr[id % REQUEST_DEPTH] = addr;
    request_data[id % REQUEST_DEPTH] = data;
    request_strb[id % REQUEST_DEPTH] = strb;
    requests_posted = requests_posted + 1;
    result = '0;
    if (blocking) begin
      wait (requests_completed > id);
      result = request_result[id % REQUEST_DEPTH];
      core_tick();
    end
  endtask

  // ===========================================================================
  // Correlation stream
  // ===========================================================================

  int beats_sent = 0;

  task automatic send_beat(input logic [3:0] chan, input logic last, input logic [63:0] data);
    if (random_mode && (xorshift(rng_corr) % 100) < 25) begin
      corr_valid = 1'b0;
      repeat (1 + xorshift(rng_corr) % 6) core_tick();
    end
    corr_valid = 1'b1;
    corr_chan  = chan;
    corr_last  = last;
    corr_data  = data;
    while (corr_ready !== 1'b1)
      core_tick();
    core_tick();
    corr_valid    = 1'b0;
    beats_sent    = beats_sent + 1;
    last_progress = cycle;
  endtask

  task automatic drain();
    logic [31:0] status;
    int quiet;
    corr_valid = 1'b0;
    forever begin
      quiet = 0;
      while (quiet < 64) begin
        core_tick();
        quiet = (est_valid === 1'b1) ? 0 : quiet + 1;
      end
      request(REQ_STATUS, REG_STATUS, '0, '0, 1'b1, status);
      if (status[3:0] == 4'b0 && est_valid !== 1'b1)
        return;
    end
  endtask

  task automatic run_stream();
    logic [79:0] entry;
    logic [7:0]  op;
    logic [31:0] result;
    int          index = 0;
    forever begin
      entry = stream_mem[index];
      op    = entry[79:72];
      index = index + 1;
      if (index >= STREAM_DEPTH)
        fail("stream has no end");
      case (op)
        OP_BEAT: begin
          random_axi = random_mode;
          send_beat(entry[67:64], entry[68], entry[63:0]);
        end
        OP_IDLE: repeat (int'(entry[31:0])) core_tick();
        OP_WRITE: request(REQ_WRITE, entry[43:32], entry[31:0], entry[51:48], 1'b1, result);
        OP_READ: request(REQ_READ, entry[43:32], '0, '0, 1'b1, result);
        OP_READ_EXACT: request(REQ_READ_EXACT, entry[43:32], entry[31:0], '0, 1'b1, result);
        OP_DRAIN: begin
          drain();
          reads_settle();
        end
        OP_EPOCH: begin
          epoch_target  = entry[3:0];
          epoch_pending = 1'b1;
          wait (!epoch_pending);
          core_tick();
        end
        OP_CORE_RESET: begin
          core_reset_asserted = 1'b0;
          request(REQ_CORE_RESET, '0, entry[31:0], '0, 1'b0, result);
          wait (core_reset_asserted);
          core_tick();
        end
        OP_AXI_RESET: begin
          axi_reset_asserted = 1'b0;
          request(REQ_AXI_RESET, '0, entry[31:0], '0, 1'b0, result);
          wait (axi_reset_asserted);
          core_tick();
        end
        OP_SYNC: request(REQ_SYNC, {8'b0, entry[67:64]}, entry[31:0], '0, 1'b1, result);
        OP_EST_READY: est_ready_level = entry[0];
        OP_STALL_WRITE: request(REQ_STALL_WRITE, entry[43:32], entry[31:0], '0, 1'b0, result);
        OP_MEASURE: request(REQ_MEASURE, '0, '0, '0, 1'b0, result);
        OP_TOTAL: begin
          count_total[entry[67:64]] = int'(entry[15:0]);
          total_known[entry[67:64]] = 1'b1;
        end
        OP_REGMAP: request(REQ_REGMAP, '0, '0, '0, 1'b1, result);
        OP_WAIT_STATUS: request(REQ_WAIT_STATUS, '0, entry[31:0], '0, 1'b1, result);
        OP_TEST_MODE: begin
          wait (requests_completed == requests_posted);
          test_mode = 1'b1;
          repeat (int'(entry[31:0])) core_tick();
          test_mode = 1'b0;
          core_tick();
        end
        OP_END: begin
          corr_valid = 1'b0;
          random_axi = 1'b0;
          return;
        end
        default: fail($sformatf("stream entry %0d has operation %02h", index - 1, op));
      endcase
    end
  endtask

  // ===========================================================================
  // Final checks
  // ===========================================================================

  task automatic final_checks();
    logic [31:0] result;
    logic [7:0]  final_count;
    real         update_cycles;
    int          rounds;
    int          first_index;
    int          last_index;

    wait (requests_completed == requests_posted);
    drain();
    reads_settle();
    while (expect_index < expect_count) begin
      if (expect_mem[expect_index][135:132] == 4'h0) begin
        show_word("expected", adjusted(expect_mem[expect_index][127:0]));
        fail($sformatf("%0d estimate(s) never arrived", expect_count - expect_index));
      end
      expect_index = expect_index + 1;
      dropped = dropped + 1;
    end
    for (int c = 0; c < 16; c++)
      if (total_known[c]) begin
        final_count = 8'(count_total[c]) + count_offset[c];
        request(REQ_READ_EXACT, reg_group(c, 16), {24'b0, final_count}, '0, 1'b1, result);
      end

    if (workload_mode) begin
      rounds = arrivals / 16;
      if (rounds < 3)
        fail("workload delivers fewer than three rounds of estimates");
      first_index   = 16;
      last_index    = 16 * (rounds - 1);
      update_cycles = real'(arrival_cycle[last_index] - arrival_cycle[first_index])
                      / real'(last_index - first_index);
      $display("FIGURE update_cycles %.2f", update_cycles);
      $display("FIGURE lanes %0d", lanes);
      if (update_cycles * real'(lanes) > real'(LANE_CYCLES))
        fail($sformatf("update_cycles x lanes = %.1f exceeds %0d", update_cycles * real'(lanes),
                       LANE_CYCLES));
    end
    $display("%s: %0d beats, %0d estimates checked, %0d allowed losses, %0d AXI transfers, %0d cycles",
             case_name, beats_sent, arrivals, dropped, axi_transfers, cycle);
    $display("%s: SRAM reads checked for %0d updates and %0d first updates", case_name,
             updates_checked, first_checked);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    logic [31:0] result;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.982;
    random_mode   = test_name == "random";
    workload_mode = test_name == "workload";
    case_name     = random_mode ? $sformatf("random%0d", seed) : test_name;
    rng_corr      = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_est       = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    rng_axi       = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    rng_pt        = 32'h5A5A_A5A5 ^ (seed * 32'h27D4_EB2F);
    random_axi    = 1'b0;
    checks_on     = 1'b0;
    last_progress = 0;
    tail_dropped  = 1'b0;
    chan_dropped  = '0;
    total_known   = '0;
    pt_history[0] = '0;
    pt_history[1] = '0;
    shadow_reset();
    for (int c = 0; c < 16; c++) begin
      count_offset[c] = '0;
      count_low[c]    = 0;
      count_total[c]  = 0;
    end

    // case files
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = {OP_MISSING, 72'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {EXPECT_LAST, 132'h0};
    $readmemh($sformatf("tests/cases/%s_stream.hex", case_name), stream_mem);
    $readmemh($sformatf("tests/cases/%s_expect.hex", case_name), expect_mem);
    if (stream_mem[0][79:72] == OP_MISSING)
      fail($sformatf("no stream for case %s", case_name));
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][135:132] != EXPECT_LAST)
      expect_count = expect_count + 1;
    if (expect_count >= EXPECT_DEPTH)
      fail("expected estimates have no end");
    $display("%s: period %.3f ns, %0d expected estimates", case_name, period_ns, expect_count);

    // both resets from time zero, released together a quarter period after an
    // AXI edge; the register map run also starts in test mode. scan_en stays
    // low, because in a netlist with stitched chains it would shift the
    // pass-through flops, whose words are checked from the first cycle.
    half_ns = period_ns / 2.0;
    if (test_name == "axi") begin
      @(negedge clk);
      test_mode = 1'b1;
      repeat (6) @(negedge clk);
      test_mode = 1'b0;
    end
    repeat (16) @(posedge clk);
    @(posedge axi_clk);
    #(half_ns / 2.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) core_tick();
    checks_on     = 1'b1;
    last_progress = cycle;

    request(REQ_IDENTIFY, '0, '0, '0, 1'b1, result);
    run_stream();
    final_checks();
    $display("BENCH PASS");
    $finish;
  end

endmodule

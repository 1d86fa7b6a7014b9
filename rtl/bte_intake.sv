// =============================================================================
// bte_intake.sv
// Correlation intake, window writes and update queue
// =============================================================================

module bte_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] enable,

  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [63:0] corr_data,
  input  logic [3:0]  corr_chan,
  input  logic        corr_last,

  output logic [3:0]  win_wr_en,
  output logic [7:0]  win_wr_addr,
  output logic [63:0] win_wr_data,
  input  logic [3:0]  win_wr_allow,

  output logic        upd_valid,
  output logic [3:0]  upd_chan,
  output logic        upd_half,
  output logic        upd_first,
  input  logic        upd_pop,
  output logic        queue_live,

  input  logic        rel_valid,
  input  logic [3:0]  rel_chan,
  input  logic        rel_half,
  input  logic        first_end_valid,
  input  logic [3:0]  first_end_chan
);

  // ===========================================================================
  // Skid buffer
  // ===========================================================================

  // Two entries used in turn. A pop moves only the read pointer and the copy
  // of the head channel, because the pop depends on the scheduler's late
  // write allow. The copy keeps the channel lookups off the entry mux.
  logic [1:0][63:0] skid_data;
  logic [1:0][3:0]  skid_chan;
  logic [1:0]       skid_last;
  logic             skid_write_ptr;
  logic             skid_read_ptr;
  logic             skid_read_ptr_next;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_push;
  logic             skid_pop;

  logic             head_valid;
  logic [63:0]      head_data;
  logic [3:0]       head_chan;
  logic             head_last;

  assign skid_push  = corr_valid & corr_ready;
  assign head_valid = (skid_count != 2'd0);
  assign head_data  = skid_data[skid_read_ptr];

  assign skid_read_ptr_next = skid_read_ptr ^ skid_pop;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready comes from the next fill level, which keeps it equal to free room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_chan      <= '0;
      skid_last      <= '0;
      head_chan      <= 4'd0;
      head_last      <= 1'b0;
      corr_ready     <= 1'b0;
    end else begin
      skid_count    <= skid_count_next;
      corr_ready    <= (skid_count_next != 2'd2);
      skid_read_ptr <= skid_read_ptr_next;
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
        skid_chan[skid_write_ptr] <= corr_chan;
        skid_last[skid_write_ptr] <= corr_last;
      end
      if (skid_push & (skid_write_ptr == skid_read_ptr_next)) begin
        head_chan <= corr_chan;
        head_last <= corr_last;
      end else begin
        head_chan <= skid_chan[skid_read_ptr_next];
        head_last <= skid_last[skid_read_ptr_next];
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry_data;

    bte_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write_ptr == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (skid_push && skid_write_ptr == 1'(e)) begin
        entry_data <= corr_data;
      end
    end

    assign skid_data[e] = entry_data;
  end

  // ===========================================================================
  // Channel state
  // ===========================================================================

  logic [15:0][1:0] beat_count;
  logic [15:0]      bad;
  logic [15:0]      slot_half;
  logic [15:0][2:0] slot_block;
  logic [15:0][1:0] busy;
  logic [15:0][1:0] pend;
  logic [15:0][1:0] first;
  logic [15:0]      first_next;
  logic [15:0]      inflight;
  logic [15:0]      stale;

  logic [15:0][1:0] beat_count_d;
  logic [15:0]      bad_d;
  logic [15:0]      slot_half_d;
  logic [15:0][2:0] slot_block_d;
  logic [15:0][1:0] busy_d;
  logic [15:0][1:0] pend_d;
  logic [15:0][1:0] first_d;
  logic [15:0]      first_next_d;
  logic [15:0]      inflight_d;
  logic [15:0]      stale_d;

  // ===========================================================================
  // Head beat
  // ===========================================================================

  logic [1:0] head_beat;
  logic       head_bad;
  logic       head_half;
  logic [2:0] head_block;
  logic       head_enabled;
  logic       head_writable;
  logic       block_done;
  logic       half_done;
  logic       queue_full;
  logic       write_ready;
  logic       beat_write;
  logic       beat_discard;

  assign head_beat     = beat_count[head_chan];
  assign head_bad      = bad[head_chan];
  assign head_half     = slot_half[head_chan];
  assign head_block    = slot_block[head_chan];
  assign head_enabled  = enable[head_chan];
  assign head_writable = head_enabled & ~busy[head_chan][head_half] & ~stale[head_chan];

  assign block_done = head_last & (head_beat == 2'd3) & ~head_bad;
  assign half_done  = block_done & (head_block == 3'd7);

  // A half that completes while the queue is full waits for room. Only entries
  // left behind by a disabled channel can fill the queue.
  assign write_ready  = head_valid & head_writable & ~(half_done & queue_full);
  assign beat_write   = write_ready & win_wr_allow[head_beat];
  assign beat_discard = head_valid & ~head_enabled;
  assign skid_pop     = beat_write | beat_discard;

  // Window write
  always_comb begin
    win_wr_en = 4'd0;
    win_wr_en[head_beat] = beat_write;
  end

  assign win_wr_addr = {head_chan, head_half, head_block};
  assign win_wr_data = head_data;

  // Head channel after its beat is stored
  logic [1:0] stored_beat;
  logic       stored_bad;
  logic [2:0] stored_block;

  always_comb begin
    stored_beat  = head_beat + 2'd1;
    stored_bad   = head_bad;
    stored_block = head_block;
    if (head_last) begin
      stored_beat = 2'd0;
      stored_bad  = 1'b0;
    end else if (head_beat == 2'd3) begin
      stored_bad = 1'b1;
    end
    if (block_done) begin
      stored_block = head_block + 3'd1;
    end
  end

  // ===========================================================================
  // Update queue
  // ===========================================================================

  // The head sits in its own register, so the scheduler sees the channel and
  // half straight from flops. With the head register the queue holds 32.
  localparam int STORE_DEPTH = 31;

  logic [STORE_DEPTH-1:0][4:0] store_entry;
  logic [4:0]                  store_write_ptr;
  logic [4:0]                  store_read_ptr;
  logic [4:0]                  store_count;
  logic                        store_empty;
  logic [STORE_DEPTH-1:0]      store_cancel;
  logic [STORE_DEPTH-1:0]      store_cancel_d;
  logic                        queue_valid;
  logic [3:0]                  queue_chan;
  logic                        queue_half;
  logic                        queue_cancel;
  logic                        queue_pend;
  logic                        queue_push;
  logic                        queue_advance;
  logic                        queue_load;
  logic                        store_push;
  logic                        store_pop;
  logic                        update_taken;

  assign store_empty = (store_count == 5'd0);
  assign queue_full  = queue_valid & (store_count == 5'(STORE_DEPTH));
  assign queue_pend  = pend[queue_chan][queue_half] & enable[queue_chan] & ~queue_cancel;

  // Offer the head, or drop it when it was cancelled. An entry counts as
  // cancelled from the first cycle in which its channel's ENABLE reads 0, so
  // that no update starts on the edge at which the core first sees it low.
  // The cancellation stays with the entry: a half of the same index that the
  // channel completes once enabled again sets pend anew, but is an entry of
  // its own further back in the queue.
  assign upd_valid     = queue_valid & queue_pend;
  assign upd_chan      = queue_chan;
  assign upd_half      = queue_half;
  assign upd_first     = first[queue_chan][queue_half];
  assign update_taken  = upd_valid & upd_pop;
  assign queue_advance = queue_valid & (~queue_pend | upd_pop);
  assign queue_push    = beat_write & half_done;

  // Live entries for STATUS. A channel's pend flag of a half is set with its
  // entry and cleared when that update starts or the channel reads ENABLE = 0,
  // so cancelled entries, which keep their place until the head, never count.
  always_comb begin
    queue_live = 1'b0;
    for (int c = 0; c < 16; c++) begin
      queue_live = queue_live | (enable[c] & (pend[c][0] | pend[c][1]));
    end
  end

  assign queue_load = ~queue_valid | queue_advance;
  assign store_pop  = queue_load & ~store_empty;
  assign store_push = queue_push & ~(queue_load & store_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid     <= 1'b0;
      queue_chan      <= 4'd0;
      queue_half      <= 1'b0;
      queue_cancel    <= 1'b0;
      store_write_ptr <= 5'd0;
      store_read_ptr  <= 5'd0;
      store_count     <= 5'd0;
    end else begin
      if (queue_load) begin
        if (!store_empty) begin
          queue_valid  <= 1'b1;
          queue_chan   <= store_entry[store_read_ptr][4:1];
          queue_half   <= store_entry[store_read_ptr][0];
          queue_cancel <= store_cancel_d[store_read_ptr];
        end else begin
          queue_valid  <= queue_push;
          queue_chan   <= head_chan;
          queue_half   <= head_half;
          queue_cancel <= 1'b0;
        end
      end
      if (store_push) begin
        store_write_ptr <= (store_write_ptr == 5'(STORE_DEPTH - 1)) ? 5'd0 : store_write_ptr + 5'd1;
      end
      if (store_pop) begin
        store_read_ptr <= (store_read_ptr == 5'(STORE_DEPTH - 1)) ? 5'd0 : store_read_ptr + 5'd1;
      end
      if (store_push & ~store_pop) begin
        store_count <= store_count + 5'd1;
      end else if (store_pop & ~store_push) begin
        store_count <= store_count - 5'd1;
      end
    end
  end

  // The free entry at the write pointer follows the head beat every cycle, so
  // the late push only moves the pointer. Its clock runs only when that entry
  // would change.
  logic store_clk;

  bte_clock_gate u_store_gate (
    .clk         (clk),
    .enable      ((store_count != 5'(STORE_DEPTH)
                   && store_entry[store_write_ptr] != {head_chan, head_half})
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_entry <= '0;
    end else if (store_count != 5'(STORE_DEPTH)) begin
      store_entry[store_write_ptr] <= {head_chan, head_half};
    end
  end

  // Each stored entry keeps its own cancelled flag, set from the first cycle
  // in which its channel's ENABLE reads 0. The free entry at the write pointer
  // holds 0, since a push needs its channel enabled. The flags' clock runs
  // only when one of them would change.
  logic cancel_clk;

  always_comb begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (store_count != 5'(STORE_DEPTH) && store_write_ptr == 5'(e)) begin
        store_cancel_d[e] = 1'b0;
      end else begin
        store_cancel_d[e] = store_cancel[e] | ~enable[store_entry[e][4:1]];
      end
    end
  end

  bte_clock_gate u_cancel_gate (
    .clk         (clk),
    .enable      ((store_cancel_d != store_cancel) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  always_ff @(posedge cancel_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_cancel <= '0;
    end else begin
      store_cancel <= store_cancel_d;
    end
  end

  // ===========================================================================
  // Channel state update
  // ===========================================================================

  always_comb begin
    beat_count_d = beat_count;
    bad_d        = bad;
    slot_half_d  = slot_half;
    slot_block_d = slot_block;
    busy_d       = busy;
    pend_d       = pend;
    first_d      = first;
    first_next_d = first_next;
    inflight_d   = inflight;
    stale_d      = stale;

    for (int c = 0; c < 16; c++) begin
      // Update end
      if (rel_valid & (rel_chan == c[3:0])) begin
        busy_d[c][rel_half] = 1'b0;
        inflight_d[c] = 1'b0;
        stale_d[c] = 1'b0;
      end
      if (first_end_valid & (first_end_chan == c[3:0])) begin
        inflight_d[c] = 1'b0;
        stale_d[c] = 1'b0;
      end

      // Beat stored
      if (beat_write & (head_chan == c[3:0])) begin
        beat_count_d[c] = stored_beat;
        bad_d[c] = stored_bad;
        slot_block_d[c] = stored_block;
        if (half_done) begin
          busy_d[c][head_half] = 1'b1;
          pend_d[c][head_half] = 1'b1;
          first_d[c][head_half] = first_next[c];
          first_next_d[c] = 1'b0;
          slot_half_d[c] = ~head_half;
        end
      end

      // Update start
      if (update_taken & (upd_chan == c[3:0])) begin
        pend_d[c][upd_half] = 1'b0;
        inflight_d[c] = 1'b1;
      end

      // A disabled channel forgets its window. An update still running on it
      // marks it stale, so no beat is written until that update has ended.
      if (!enable[c]) begin
        beat_count_d[c] = 2'd0;
        bad_d[c] = 1'b0;
        slot_half_d[c] = 1'b0;
        slot_block_d[c] = 3'd0;
        busy_d[c] = 2'b00;
        pend_d[c] = 2'b00;
        first_next_d[c] = 1'b1;
        stale_d[c] = inflight_d[c];
      end
    end
  end

  // A channel's state changes only at one of its events, or once when its
  // enable changes. A disabled channel is then held at fixed values, which
  // further cycles leave as they are. Gates of flops with a clear also open
  // in reset, so that simulation sees the clear at a clock edge too.
  logic [15:0] enable_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= enable;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_chan
    logic touch;
    logic chan_clk;

    assign touch = (rel_valid && rel_chan == 4'(c))
                || (first_end_valid && first_end_chan == 4'(c))
                || (head_valid && head_chan == 4'(c))
                || (update_taken && upd_chan == 4'(c))
                || (enable[c] != enable_seen[c])
                || !rst_n;

    bte_clock_gate u_gate (
      .clk         (clk),
      .enable      (touch),
      .test_enable (scan_en),
      .gated_clk   (chan_clk)
    );

    logic [15:0] state;
    logic [15:0] state_d;

    assign state_d = {beat_count_d[c], bad_d[c], slot_half_d[c], slot_block_d[c], busy_d[c],
                      pend_d[c], first_d[c], first_next_d[c], inflight_d[c], stale_d[c]};

    always_ff @(posedge chan_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= 16'b00_0_0_000_00_00_00_1_0_0;
      end else begin
        state <= state_d;
      end
    end

    assign {beat_count[c], bad[c], slot_half[c], slot_block[c], busy[c],
            pend[c], first[c], first_next[c], inflight[c], stale[c]} = state;
  end

endmodule

// =============================================================================
// bte_traceback.sv
// Survivor traceback, bit wipe and tap sums
// =============================================================================

module bte_traceback (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 c1_valid,
  output logic                 c1_ready,
  input  logic [3:0]           c1_chan,
  input  logic                 c1_half,
  input  logic [4:0]           c1_bin,
  input  logic [2:0]           c1_state,
  input  logic                 c1_system,
  input  logic [23:0]          c1_doppler,
  input  logic [23:0]          c1_code,
  input  logic [7:0]           c1_count,

  output logic                 tb_sv_req,
  output logic [1:0]           tb_sv_bank,
  output logic [7:0]           tb_sv_addr,
  input  logic                 tb_sv_gnt,
  input  logic [3:0][63:0]     sv_rdata,

  output logic                 tb_win_req,
  output logic [7:0]           tb_win_addr,
  input  logic                 tb_win_gnt,
  input  logic [3:0][63:0]     win_rdata,

  output logic                 rel_valid,
  output logic [3:0]           rel_chan,
  output logic                 rel_half,
  output logic                 status_c1_busy,

  output logic                 c2_valid,
  input  logic                 c2_ready,
  output logic [7:0][21:0]     c2_sum_re,
  output logic [7:0][21:0]     c2_sum_im,
  output logic [3:0]           c2_chan,
  output logic                 c2_system,
  output logic [23:0]          c2_doppler,
  output logic [23:0]          c2_code,
  output logic [7:0]           c2_count,
  output logic [4:0]           c2_bin,
  output logic [2:0]           c2_state
);

  // ===========================================================================
  // Update context
  // ===========================================================================

  logic busy;
  logic accept;
  logic handoff;
  logic new_half;

  assign c1_ready = !busy;
  assign accept   = c1_valid && !busy;
  assign handoff  = c2_valid && c2_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (handoff) begin
      busy <= 1'b0;
    end
  end

  logic context_clk;

  bte_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (accept) begin
      c2_chan    <= c1_chan;
      new_half   <= c1_half;
      c2_bin     <= c1_bin;
      c2_state   <= c1_state;
      c2_system  <= c1_system;
      c2_doppler <= c1_doppler;
      c2_code    <= c1_code;
      c2_count   <= c1_count;
    end
  end

  // Status is resampled by a flop without reset, which changes only on clock edges as the register side requires
  always_ff @(posedge clk) begin
    status_c1_busy <= busy;
  end

  // ===========================================================================
  // Survivor reads
  // ===========================================================================

  logic [1:0] sv_granted;
  logic [2:0] sv_inflight;
  logic       sv_take;
  logic       sv_arrive;
  logic [3:0] trace_step;

  // Only the traceback reads the survivor memories, so a word stays on sv_rdata until the
  // next grant of this unit arrives. The older word is requested at step 5 of the newer one
  // and arrives no earlier than the cycle after its last step.
  assign tb_sv_req  = busy && ((sv_granted == 2'd0) || ((sv_granted == 2'd1) && (trace_step >= 4'd5)));
  assign tb_sv_bank = c2_bin[1:0];
  assign tb_sv_addr = {c2_chan, c2_bin[4:2], new_half ^ sv_granted[0]};
  assign sv_take    = tb_sv_req && tb_sv_gnt;
  assign sv_arrive  = sv_inflight[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_granted  <= 2'd0;
      sv_inflight <= 3'b000;
    end else begin
      sv_inflight <= {sv_inflight[1:0], sv_take};
      if (accept) begin
        sv_granted <= 2'd0;
      end else if (sv_take) begin
        sv_granted <= sv_granted + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Traceback
  // ===========================================================================

  logic       word_loaded;
  logic       trace_enable;
  logic [2:0] trace_block;
  logic [2:0] path_state;
  logic       decision;
  logic [7:0] old_bits;

  assign trace_enable = sv_arrive || word_loaded;
  assign trace_block  = ~trace_step[2:0];
  assign decision     = sv_rdata[c2_bin[1:0]][{trace_block, path_state}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_step  <= 4'd0;
      word_loaded <= 1'b0;
    end else if (accept) begin
      trace_step  <= 4'd0;
      word_loaded <= 1'b0;
    end else if (trace_enable) begin
      trace_step  <= trace_step + 4'd1;
      word_loaded <= (trace_block != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      path_state <= c1_state;
    end else if (trace_enable) begin
      path_state <= {path_state[1:0], decision};
    end
  end

  always_ff @(posedge clk) begin
    if (trace_enable && trace_step[3]) begin
      old_bits[trace_block] <= path_state[2];
    end
  end

  // ===========================================================================
  // Window reads and release
  // ===========================================================================

  logic [3:0] win_granted;
  logic       win_take;
  logic [2:0] win_inflight;

  // Window reads start once the older survivor word is granted. The bit of block 7 is then
  // written when that word arrives, one cycle before the first capture, and each later bit
  // comes sooner than its block.
  // Grants are four cycles apart because each word keeps its path busy for four cycles.
  assign tb_win_req  = busy && sv_granted[1] && !win_granted[3] && (win_inflight == 3'b000);
  assign tb_win_addr = {c2_chan, ~new_half, ~win_granted[2:0]};
  assign win_take    = tb_win_req && tb_win_gnt;
  assign rel_chan    = c2_chan;
  assign rel_half    = ~new_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_granted  <= 4'd0;
      win_inflight <= 3'b000;
      rel_valid    <= 1'b0;
    end else begin
      win_inflight <= {win_inflight[1:0], win_take};
      rel_valid    <= win_take && (win_granted == 4'd7);
      if (accept) begin
        win_granted <= 4'd0;
      end else if (win_take) begin
        win_granted <= win_granted + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Word capture and rotation factors
  // ===========================================================================

  logic              capture;
  logic [2:0]        capture_block;
  logic [5:0]        frequency_offset;
  logic [5:0]        rotation_index;
  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;
  logic signed [7:0] factor_in_phase;
  logic signed [7:0] factor_quadrature;
  logic              wipe_negative;
  logic [3:0][31:0]  tap_current;
  logic [3:0][31:0]  tap_next;
  logic [3:0]        multiply_step;

  // No grant is in flight at a capture, so the captured word is the latest one granted
  assign capture          = win_inflight[2];
  assign capture_block    = ~(win_granted[2:0] - 3'd1);
  assign frequency_offset = {~c2_bin[4], ~c2_bin[4], c2_bin[3:0]};
  assign rotation_index   = frequency_offset * {3'b000, capture_block};

  // Word clocks
  logic word_clk;
  logic product_clk;

  bte_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture || multiply_step[2:0] != 3'b000),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // The products follow the word registers one cycle later
  bte_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_step != 4'b0000),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // round(127 cos(pi m / 32)), round(127 sin(pi m / 32))
  always_comb begin
    case (rotation_index)
      6'd0:    {table_cos, table_sin} = {8'sd127,  8'sd0};
      6'd1:    {table_cos, table_sin} = {8'sd126,  8'sd12};
      6'd2:    {table_cos, table_sin} = {8'sd125,  8'sd25};
      6'd3:    {table_cos, table_sin} = {8'sd122,  8'sd37};
      6'd4:    {table_cos, table_sin} = {8'sd117,  8'sd49};
      6'd5:    {table_cos, table_sin} = {8'sd112,  8'sd60};
      6'd6:    {table_cos, table_sin} = {8'sd106,  8'sd71};
      6'd7:    {table_cos, table_sin} = {8'sd98,   8'sd81};
      6'd8:    {table_cos, table_sin} = {8'sd90,   8'sd90};
      6'd9:    {table_cos, table_sin} = {8'sd81,   8'sd98};
      6'd10:   {table_cos, table_sin} = {8'sd71,   8'sd106};
      6'd11:   {table_cos, table_sin} = {8'sd60,   8'sd112};
      6'd12:   {table_cos, table_sin} = {8'sd49,   8'sd117};
      6'd13:   {table_cos, table_sin} = {8'sd37,   8'sd122};
      6'd14:   {table_cos, table_sin} = {8'sd25,   8'sd125};
      6'd15:   {table_cos, table_sin} = {8'sd12,   8'sd126};
      6'd16:   {table_cos, table_sin} = {8'sd0,    8'sd127};
      6'd17:   {table_cos, table_sin} = {-8'sd12,  8'sd126};
      6'd18:   {table_cos, table_sin} = {-8'sd25,  8'sd125};
      6'd19:   {table_cos, table_sin} = {-8'sd37,  8'sd122};
      6'd20:   {table_cos, table_sin} = {-8'sd49,  8'sd117};
      6'd21:   {table_cos, table_sin} = {-8'sd60,  8'sd112};
      6'd22:   {table_cos, table_sin} = {-8'sd71,  8'sd106};
      6'd23:   {table_cos, table_sin} = {-8'sd81,  8'sd98};
      6'd24:   {table_cos, table_sin} = {-8'sd90,  8'sd90};
      6'd25:   {table_cos, table_sin} = {-8'sd98,  8'sd81};
      6'd26:   {table_cos, table_sin} = {-8'sd106, 8'sd71};
      6'd27:   {table_cos, table_sin} = {-8'sd112, 8'sd60};
      6'd28:   {table_cos, table_sin} = {-8'sd117, 8'sd49};
      6'd29:   {table_cos, table_sin} = {-8'sd122, 8'sd37};
      6'd30:   {table_cos, table_sin} = {-8'sd125, 8'sd25};
      6'd31:   {table_cos, table_sin} = {-8'sd126, 8'sd12};
      6'd32:   {table_cos, table_sin} = {-8'sd127, 8'sd0};
      6'd33:   {table_cos, table_sin} = {-8'sd126, -8'sd12};
      6'd34:   {table_cos, table_sin} = {-8'sd125, -8'sd25};
      6'd35:   {table_cos, table_sin} = {-8'sd122, -8'sd37};
      6'd36:   {table_cos, table_sin} = {-8'sd117, -8'sd49};
      6'd37:   {table_cos, table_sin} = {-8'sd112, -8'sd60};
      6'd38:   {table_cos, table_sin} = {-8'sd106, -8'sd71};
      6'd39:   {table_cos, table_sin} = {-8'sd98,  -8'sd81};
      6'd40:   {table_cos, table_sin} = {-8'sd90,  -8'sd90};
      6'd41:   {table_cos, table_sin} = {-8'sd81,  -8'sd98};
      6'd42:   {table_cos, table_sin} = {-8'sd71,  -8'sd106};
      6'd43:   {table_cos, table_sin} = {-8'sd60,  -8'sd112};
      6'd44:   {table_cos, table_sin} = {-8'sd49,  -8'sd117};
      6'd45:   {table_cos, table_sin} = {-8'sd37,  -8'sd122};
      6'd46:   {table_cos, table_sin} = {-8'sd25,  -8'sd125};
      6'd47:   {table_cos, table_sin} = {-8'sd12,  -8'sd126};
      6'd48:   {table_cos, table_sin} = {8'sd0,    -8'sd127};
      6'd49:   {table_cos, table_sin} = {8'sd12,   -8'sd126};
      6'd50:   {table_cos, table_sin} = {8'sd25,   -8'sd125};
      6'd51:   {table_cos, table_sin} = {8'sd37,   -8'sd122};
      6'd52:   {table_cos, table_sin} = {8'sd49,   -8'sd117};
      6'd53:   {table_cos, table_sin} = {8'sd60,   -8'sd112};
      6'd54:   {table_cos, table_sin} = {8'sd71,   -8'sd106};
      6'd55:   {table_cos, table_sin} = {8'sd81,   -8'sd98};
      6'd56:   {table_cos, table_sin} = {8'sd90,   -8'sd90};
      6'd57:   {table_cos, table_sin} = {8'sd98,   -8'sd81};
      6'd58:   {table_cos, table_sin} = {8'sd106,  -8'sd71};
      6'd59:   {table_cos, table_sin} = {8'sd112,  -8'sd60};
      6'd60:   {table_cos, table_sin} = {8'sd117,  -8'sd49};
      6'd61:   {table_cos, table_sin} = {8'sd122,  -8'sd37};
      6'd62:   {table_cos, table_sin} = {8'sd125,  -8'sd25};
      default: {table_cos, table_sin} = {8'sd126,  -8'sd12};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step <= 4'b0000;
    end else begin
      multiply_step <= {multiply_step[2:0], capture};
    end
  end

  // Factors turn between (c, s) for X and (-s, c) for Y, shared by the four paths
  always_ff @(posedge word_clk) begin
    if (capture) begin
      factor_in_phase   <= table_cos;
      factor_quadrature <= table_sin;
    end else if (multiply_step[0] || multiply_step[2]) begin
      factor_in_phase   <= -factor_quadrature;
      factor_quadrature <= factor_in_phase;
    end else if (multiply_step[1]) begin
      factor_in_phase   <= factor_quadrature;
      factor_quadrature <= -factor_in_phase;
    end
  end

  always_ff @(posedge word_clk) begin
    if (capture) begin
      wipe_negative <= old_bits[capture_block];
    end
  end

  // The odd tap takes over after both products of the even tap
  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (capture) begin
        tap_current[k] <= win_rdata[k][31:0];
        tap_next[k]    <= win_rdata[k][63:32];
      end else if (multiply_step[1]) begin
        tap_current[k] <= tap_next[k];
      end
    end
  end

  // ===========================================================================
  // Rotation, one product per path and cycle
  // ===========================================================================

  logic [3:0][23:0] product;
  logic [3:0][16:0] rotated;
  logic             sum_enable;
  logic             sum_negative;

  for (genvar k = 0; k < 4; k++) begin : g_path
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    assign in_phase   = tap_current[k][15:0];
    assign quadrature = tap_current[k][31:16];
    assign product[k] = in_phase * factor_in_phase + quadrature * factor_quadrature;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_enable <= 1'b0;
    end else begin
      sum_enable <= (multiply_step != 4'b0000);
    end
  end

  always_ff @(posedge product_clk) begin
    sum_negative <= wipe_negative;
    for (int k = 0; k < 4; k++) begin
      rotated[k] <= product[k][23:7];
    end
  end

  // ===========================================================================
  // Tap sums
  // ===========================================================================

  // The four sums of a path form a ring through one adder, in the order of the products
  // (even real, even imaginary, odd real, odd imaginary), and return to their places after
  // every word.
  logic [3:0][21:0] ring_term;
  logic             sum_clk;

  bte_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accept || sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_ring
    assign ring_term[k] = {{5{rotated[k][16]}}, rotated[k]};
  end

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (accept) begin
        c2_sum_re[2*k]   <= 22'd0;
        c2_sum_im[2*k]   <= 22'd0;
        c2_sum_re[2*k+1] <= 22'd0;
        c2_sum_im[2*k+1] <= 22'd0;
      end else if (sum_enable) begin
        c2_sum_re[2*k]   <= c2_sum_im[2*k];
        c2_sum_im[2*k]   <= c2_sum_re[2*k+1];
        c2_sum_re[2*k+1] <= c2_sum_im[2*k+1];
        if (sum_negative) begin
          c2_sum_im[2*k+1] <= c2_sum_re[2*k] - ring_term[k];
        end else begin
          c2_sum_im[2*k+1] <= c2_sum_re[2*k] + ring_term[k];
        end
      end
    end
  end

  // ===========================================================================
  // Handoff to the estimator
  // ===========================================================================

  logic last_sum;

  assign last_sum = sum_enable && win_granted[3] && (win_inflight == 3'b000) && (multiply_step == 4'b0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else if (last_sum) begin
      c2_valid <= 1'b1;
    end else if (c2_ready) begin
      c2_valid <= 1'b0;
    end
  end

endmodule

// =============================================================================
// bte_lag.sv
// Prompt buffer and lag products for the lanes
// =============================================================================

module bte_lag (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             prompt_load,
  input  logic             prompt_zero,
  input  logic [31:0]      prompt_tap,
  input  logic [2:0]       window,
  output logic [2:0][11:0] lag_re,
  output logic [2:0][11:0] lag_im
);

  function automatic logic [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate_12 = 12'h7FF;
    end else if (value < -14'sd2047) begin
      saturate_12 = 12'h801;
    end else begin
      saturate_12 = value[11:0];
    end
  endfunction

  // ===========================================================================
  // Prompt buffer
  // ===========================================================================

  // Entries 0 to 2 hold blocks 5 to 7 of the older half and entries 3 to 10
  // blocks 0 to 7 of the new half, each as {Q', I'}. The buffer shifts towards
  // entry 0 on every load, so it needs no write decoder.
  logic              buffer_clk;
  logic [10:0][19:0] prompt;
  logic [9:0]        scaled_i;
  logic [9:0]        scaled_q;

  bte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (prompt_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  assign scaled_i = prompt_zero ? 10'd0 : 10'($signed(prompt_tap[15:0]) >>> 6);
  assign scaled_q = prompt_zero ? 10'd0 : 10'($signed(prompt_tap[31:16]) >>> 6);

  always_ff @(posedge buffer_clk) begin
    prompt <= {scaled_q, scaled_i, prompt[10:1]};
  end

  // ===========================================================================
  // Operand select
  // ===========================================================================

  // Block j of the window is entry window + 3, its lag-k predecessor entry
  // window + 3 - k.
  logic [19:0]      current;
  logic [2:0][19:0] previous;
  logic [2:0]       window_seen;
  logic             prompt_moved;
  logic             select_change;
  logic             product_change;
  logic             select_clk;
  logic             product_clk;

  // The operands change only after a new window or a buffer load, and the
  // products one cycle after their operands
  always_ff @(posedge clk) begin
    window_seen    <= window;
    prompt_moved   <= prompt_load;
    product_change <= select_change;
  end

  assign select_change = (window != window_seen) || prompt_moved;

  bte_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_change),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  bte_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_change),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge select_clk) begin
    current     <= prompt[4'(window) + 4'd3];
    previous[0] <= prompt[4'(window) + 4'd2];
    previous[1] <= prompt[4'(window) + 4'd1];
    previous[2] <= prompt[4'(window)];
  end

  // ===========================================================================
  // Lag products
  // ===========================================================================

  for (genvar k = 0; k < 3; k++) begin : g_lag
    logic signed [20:0] real_sum;
    logic signed [20:0] imag_sum;

    assign real_sum = $signed(current[9:0]) * $signed(previous[k][9:0])
                    + $signed(current[19:10]) * $signed(previous[k][19:10]);
    assign imag_sum = $signed(current[19:10]) * $signed(previous[k][9:0])
                    - $signed(current[9:0]) * $signed(previous[k][19:10]);

    always_ff @(posedge product_clk) begin
      lag_re[k] <= saturate_12(14'(real_sum >>> 7));
      lag_im[k] <= saturate_12(14'(imag_sum >>> 7));
    end
  end

endmodule

// =============================================================================
// bte_acs_lane.sv
// Rotation, branch metrics and add-compare-select for one bin
// =============================================================================

module bte_acs_lane #(
  parameter bit HOLD = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             busy,

  input  logic [2:0][11:0] lag_re,
  input  logic [2:0][11:0] lag_im,
  input  logic [4:0]       bin,
  input  logic             factor_load,

  input  logic             acs_step,
  input  logic             swap,

  input  logic [15:0]      ref_metric,
  input  logic [1:0]       search_step,
  input  logic             offset_shift,
  input  logic             final_take,

  input  logic             load_en,
  input  logic             load_high,
  input  logic             load_zero,
  input  logic [63:0]      load_data,
  input  logic             write_high,

  output logic [63:0]      write_data,
  output logic [63:0]      survivors,
  output logic [15:0]      final_metric,
  output logic [2:0]       final_state
);

  localparam logic [15:0] FLOOR = 16'd8192;

  // ===========================================================================
  // Functions
  // ===========================================================================

  // round(127 cos(pi m / 32)) folded onto the first quarter
  function automatic logic [7:0] cosine(input logic [5:0] angle);
    logic [4:0] index;
    logic [7:0] magnitude;
    index = angle[4] ? 5'd16 - {1'b0, angle[3:0]} : {1'b0, angle[3:0]};
    case (index)
      5'd0:    magnitude = 8'd127;
      5'd1:    magnitude = 8'd126;
      5'd2:    magnitude = 8'd125;
      5'd3:    magnitude = 8'd122;
      5'd4:    magnitude = 8'd117;
      5'd5:    magnitude = 8'd112;
      5'd6:    magnitude = 8'd106;
      5'd7:    magnitude = 8'd98;
      5'd8:    magnitude = 8'd90;
      5'd9:    magnitude = 8'd81;
      5'd10:   magnitude = 8'd71;
      5'd11:   magnitude = 8'd60;
      5'd12:   magnitude = 8'd49;
      5'd13:   magnitude = 8'd37;
      5'd14:   magnitude = 8'd25;
      5'd15:   magnitude = 8'd12;
      default: magnitude = 8'd0;
    endcase
    cosine = (angle[5] ^ angle[4]) ? 8'd0 - magnitude : magnitude;
  endfunction

  function automatic logic [9:0] saturate_10(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      saturate_10 = 10'h1FF;
    end else if (value < -11'sd511) begin
      saturate_10 = 10'h201;
    end else begin
      saturate_10 = value[9:0];
    end
  endfunction

  // Modulo compare of a candidate against the best so far
  function automatic logic exceeds(input logic [15:0] candidate, input logic [15:0] best);
    logic [15:0] difference;
    difference = candidate - best;
    exceeds = !difference[15] && (difference != 16'd0);
  endfunction

  // ===========================================================================
  // Lane clock
  // ===========================================================================

  logic lane_clk;

  bte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Registers that load once or twice a group have clocks of their own
  logic factor_clk;
  logic shadow_clk;
  logic offset_clk;
  logic result_clk;

  bte_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (busy && factor_load),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  bte_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (busy && (swap || load_en)),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  bte_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (busy && offset_shift),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  bte_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (busy && final_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ===========================================================================
  // Bin factors
  // ===========================================================================

  logic [2:0][5:0] angle;
  logic [2:0][7:0] cos_factor;
  logic [2:0][7:0] sin_factor;

  // Angle of lag k is k f mod 64 with f = bin - 16
  assign angle[0] = {1'b0, bin} - 6'd16;
  assign angle[1] = {angle[0][4:0], 1'b0};
  assign angle[2] = angle[0] + angle[1];

  always_ff @(posedge factor_clk) begin
    if (factor_load) begin
      for (int k = 0; k < 3; k++) begin
        cos_factor[k] <= cosine(angle[k]);
        sin_factor[k] <= cosine(angle[k] - 6'd16);
      end
    end
  end

  // ===========================================================================
  // Lag input register
  // ===========================================================================

  logic [2:0][11:0] lag_re_in;
  logic [2:0][11:0] lag_im_in;

  always_ff @(posedge lane_clk) begin
    lag_re_in <= lag_re;
    lag_im_in <= lag_im;
  end

  // ===========================================================================
  // Rotation
  // ===========================================================================

  // The products take a whole cycle, so saturation waits for the next stage.
  logic [2:0][10:0] rotated;

  for (genvar k = 0; k < 3; k++) begin : g_rotate
    logic signed [19:0] product_sum;

    assign product_sum = $signed(lag_re_in[k]) * $signed(cos_factor[k])
                       + $signed(lag_im_in[k]) * $signed(sin_factor[k]);

    always_ff @(posedge lane_clk) begin
      rotated[k] <= 11'(product_sum >>> 9);
    end
  end

  // ===========================================================================
  // Branch metrics
  // ===========================================================================

  // branch[2p + q] = R1 + (-1)^p R2 + (-1)^q R3
  logic [3:0][11:0] branch;
  logic [9:0]       third;
  logic [2:0][9:0]  limited;
  logic [11:0]      r1;
  logic [11:0]      r2;
  logic [11:0]      r3;

  assign limited[0] = saturate_10(rotated[0]);
  assign limited[1] = saturate_10(rotated[1]);
  assign limited[2] = saturate_10(rotated[2]);
  assign r1         = {{2{limited[0][9]}}, limited[0]};
  assign r2         = {{2{limited[1][9]}}, limited[1]};
  assign r3         = {{2{limited[2][9]}}, limited[2]};

  always_ff @(posedge lane_clk) begin
    branch[0] <= r1 + r2 + r3;
    branch[1] <= r1 + r2 - r3;
    branch[2] <= r1 - r2 + r3;
    branch[3] <= r1 - r2 - r3;
    third     <= limited[2];
  end

  // ===========================================================================
  // Add-compare-select
  // ===========================================================================

  logic [7:0][15:0] path_metric;
  logic [7:0][15:0] shadow;
  logic [7:0][15:0] metric_next;
  logic [7:0]       decision;
  logic [15:0]      third_double;

  assign third_double = {{5{third[9]}}, third, 1'b0};

  // New state y = {u, b1, b2} from x0 = {b1, b2, 0} and x1 = {b1, b2, 1}.
  // Both branches carry the sign (-1)^(u ^ b1), and their difference is
  // (-1)^u 2 R3, so the compare does not wait for the two sums.
  for (genvar y = 0; y < 8; y++) begin : g_acs
    localparam int  X0     = 2 * (y % 4);
    localparam int  X1     = X0 + 1;
    localparam int  B1     = (y >> 1) & 1;
    localparam int  PAIR   = ((y >> 1) ^ y) & 1;
    localparam bit  NEW    = y >= 4;
    localparam bit  NEGATE = NEW ^ (B1 == 1);

    logic        [15:0] branch_0;
    logic        [15:0] branch_1;
    logic        [15:0] metric_0;
    logic        [15:0] metric_1;
    logic signed [15:0] difference;

    assign branch_0 = {{4{branch[2 * PAIR + B1][11]}}, branch[2 * PAIR + B1]};
    assign branch_1 = {{4{branch[2 * PAIR + 1 - B1][11]}}, branch[2 * PAIR + 1 - B1]};

    if (NEGATE) begin : g_minus
      assign metric_0 = path_metric[X0] - branch_0;
      assign metric_1 = path_metric[X1] - branch_1;
    end else begin : g_plus
      assign metric_0 = path_metric[X0] + branch_0;
      assign metric_1 = path_metric[X1] + branch_1;
    end

    if (NEW) begin : g_down
      assign difference = path_metric[X0] - path_metric[X1] - third_double;
    end else begin : g_up
      assign difference = path_metric[X0] - path_metric[X1] + third_double;
    end

    assign decision[y]    = difference < 0;
    assign metric_next[y] = decision[y] ? metric_1 : metric_0;
  end

  // Without bubbles the lanes step on every cycle of the update, and a step
  // outside a bin only touches registers that are reloaded before use, so
  // these registers then need no enable.
  always_ff @(posedge lane_clk) begin
    if (swap) begin
      path_metric <= shadow;
    end else if (acs_step || !HOLD) begin
      path_metric <= metric_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (acs_step || !HOLD) begin
      survivors <= {decision, survivors[63:8]};
    end
  end

  // ===========================================================================
  // Shadow metrics
  // ===========================================================================

  // The shadow takes the final metrics at the swap, gives them back for
  // write-back, then receives the next bin from the memory.
  always_ff @(posedge shadow_clk) begin
    if (swap) begin
      shadow <= metric_next;
    end else if (load_en && load_high) begin
      shadow[7:4] <= load_zero ? 64'd0 : load_data;
    end else if (load_en) begin
      shadow[3:0] <= load_zero ? 64'd0 : load_data;
    end
  end

  // ===========================================================================
  // Bin-best search
  // ===========================================================================

  // States 0 to 7 in order, two compares a cycle over four cycles
  logic [15:0] search_metric;
  logic [2:0]  search_state;
  logic [15:0] start_metric;
  logic [2:0]  start_state;
  logic [2:0]  first_index;
  logic [2:0]  second_index;
  logic        first_take;
  logic        second_take;
  logic [15:0] middle_metric;
  logic [2:0]  middle_state;

  assign start_metric  = (search_step == 2'd0) ? shadow[0] : search_metric;
  assign start_state   = (search_step == 2'd0) ? 3'd0 : search_state;
  assign first_index   = {search_step, 1'b1};
  assign second_index  = (search_step == 2'd3) ? 3'd7 : {search_step + 2'd1, 1'b0};
  assign first_take    = exceeds(shadow[first_index], start_metric);
  assign middle_metric = first_take ? shadow[first_index] : start_metric;
  assign middle_state  = first_take ? first_index : start_state;
  assign second_take   = exceeds(shadow[second_index], middle_metric);

  always_ff @(posedge lane_clk) begin
    search_metric <= second_take ? shadow[second_index] : middle_metric;
    search_state  <= second_take ? second_index : middle_state;
  end

  // ===========================================================================
  // Metric floor
  // ===========================================================================

  // A common offset leaves every decision unchanged, so the floor of a bin is
  // added when its metrics are written back instead of when they are loaded.
  logic [15:0] loaded_best;
  logic [15:0] offset;
  logic [15:0] shortfall;
  logic        below_floor;

  assign shortfall   = ref_metric - loaded_best;
  assign below_floor = !shortfall[15] && (shortfall > FLOOR);

  always_ff @(posedge offset_clk) begin
    if (offset_shift) begin
      offset      <= below_floor ? shortfall - FLOOR : 16'd0;
      loaded_best <= search_metric;
    end
  end

  // ===========================================================================
  // Write-back and bin result
  // ===========================================================================

  logic [3:0][15:0] write_word;

  assign write_word = write_high ? shadow[7:4] : shadow[3:0];

  for (genvar s = 0; s < 4; s++) begin : g_write
    assign write_data[16 * s +: 16] = write_word[s] + offset;
  end

  always_ff @(posedge result_clk) begin
    if (final_take) begin
      final_metric <= search_metric + offset;
      final_state  <= search_state;
    end
  end

endmodule

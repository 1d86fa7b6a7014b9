// =============================================================================
// bte_estimator.sv
// Phase, frequency, code delay fit and estimate word
// =============================================================================

module bte_estimator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 c2_valid,
  output logic                 c2_ready,
  input  logic [7:0][21:0]     c2_sum_re,
  input  logic [7:0][21:0]     c2_sum_im,
  input  logic [3:0]           c2_chan,
  input  logic                 c2_system,
  input  logic [23:0]          c2_doppler,
  input  logic [23:0]          c2_code,
  input  logic [7:0]           c2_count,
  input  logic [4:0]           c2_bin,
  input  logic [2:0]           c2_state,

  output logic                 est_valid,
  input  logic                 est_ready,
  output logic [127:0]         est_data,
  output logic                 status_c2_busy
);

  // ===========================================================================
  // Sequence
  // ===========================================================================

  localparam logic [4:0] STEP_IDLE         = 5'd0;
  localparam logic [4:0] STEP_FREQUENCY    = 5'd2;
  localparam logic [4:0] STEP_TAP_FIRST    = 5'd4;
  localparam logic [4:0] STEP_RELEASE      = 5'd8;
  localparam logic [4:0] STEP_TAP_LAST     = 5'd11;
  localparam logic [4:0] STEP_DIVIDE_SETUP = 5'd12;
  localparam logic [4:0] STEP_SATURATION   = 5'd13;
  localparam logic [4:0] STEP_CORDIC_LAST  = 5'd14;
  localparam logic [4:0] STEP_DIVIDE_FIRST = 5'd14;
  localparam logic [4:0] STEP_DIVIDE_LAST  = 5'd29;
  localparam logic [4:0] STEP_FINAL        = 5'd30;

  logic [4:0] step;
  logic       start;
  logic       gated_clk;

  // The estimate register also holds the working fields. A new update therefore starts only
  // when the previous estimate has been taken or is taken in this cycle.
  assign start    = c2_valid && (step == STEP_IDLE) && (!est_valid || est_ready);
  assign c2_ready = (step == STEP_RELEASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == STEP_FINAL) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else if (step == STEP_FINAL) begin
      est_valid <= 1'b1;
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  // Status is resampled by a flop without reset, which changes only on clock edges as the register side requires
  always_ff @(posedge clk) begin
    status_c2_busy <= (step != STEP_IDLE) || est_valid;
  end

  bte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || (step != STEP_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Estimate fields
  // ===========================================================================

  logic [3:0]         est_chan;
  logic               est_system;
  logic               est_delay_valid;
  logic [7:0]         est_count;
  logic [4:0]         est_bin;
  logic [2:0]         est_state;
  logic [23:0]        est_frequency;
  logic [15:0]        est_phase;
  logic [23:0]        est_code;
  logic [15:0]        est_prompt;
  logic [15:0]        est_noise;

  assign est_data = {8'd0,
                     est_noise,
                     est_prompt,
                     est_code,
                     est_phase,
                     est_frequency,
                     est_state,
                     est_bin,
                     est_count,
                     2'b00,
                     est_delay_valid,
                     est_system,
                     est_chan};

  always_ff @(posedge gated_clk) begin
    if (start) begin
      est_chan   <= c2_chan;
      est_system <= c2_system;
      est_count  <= c2_count;
      est_bin    <= c2_bin;
      est_state  <= c2_state;
    end
  end

  // ===========================================================================
  // Frequency
  // ===========================================================================

  logic signed [4:0]  bin_offset;
  logic signed [8:0]  bin_weight;
  logic signed [12:0] bin_product;
  logic signed [12:0] frequency_step;

  assign bin_offset  = {~est_bin[4], est_bin[3:0]};
  assign bin_weight  = est_system ? 9'sd250 : 9'sd50;
  assign bin_product = bin_offset * bin_weight;

  always_ff @(posedge gated_clk) begin
    frequency_step <= bin_product;
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      est_frequency <= c2_doppler;
    end else if (step == STEP_FREQUENCY) begin
      est_frequency <= est_frequency + {{11{frequency_step[12]}}, frequency_step};
    end
  end

  // ===========================================================================
  // Tap magnitudes
  // ===========================================================================

  logic [2:0]  read_tap;
  logic [21:0] read_re;
  logic [21:0] read_im;
  logic [21:0] abs_re;
  logic [21:0] abs_im;
  logic [21:0] larger;
  logic [21:0] smaller;
  logic [22:0] smaller_triple;
  logic [21:0] magnitude;

  assign read_tap       = 3'(step - 5'd1);
  assign read_re        = c2_sum_re[read_tap];
  assign read_im        = c2_sum_im[read_tap];
  assign smaller_triple = {1'b0, smaller} + {smaller, 1'b0};

  always_ff @(posedge gated_clk) begin
    abs_re    <= read_re[21] ? -read_re : read_re;
    abs_im    <= read_im[21] ? -read_im : read_im;
    larger    <= (abs_re >= abs_im) ? abs_re : abs_im;
    smaller   <= (abs_re >= abs_im) ? abs_im : abs_re;
    magnitude <= larger + 22'(smaller_triple >> 3);
  end

  // ===========================================================================
  // Line fit sums
  // ===========================================================================

  logic [2:0]         sum_tap;
  logic               sum_active;
  logic signed [24:0] tap_difference;
  logic signed [23:0] slope_sum;
  logic signed [24:0] magnitude_wide;

  assign sum_tap        = 3'(step - STEP_TAP_FIRST);
  assign sum_active     = (step >= STEP_TAP_FIRST) && (step <= STEP_TAP_LAST);
  assign magnitude_wide = {3'b000, magnitude};

  // Right minus left tap sums and slope sum
  always_ff @(posedge gated_clk) begin
    if (start) begin
      tap_difference <= 25'sd0;
      slope_sum      <= 24'sd0;
    end else if (sum_active) begin
      case (sum_tap)
        3'd0: begin
          tap_difference <= tap_difference - magnitude_wide;
          slope_sum      <= slope_sum - magnitude_wide[23:0];
        end
        3'd1: begin
          tap_difference <= tap_difference - magnitude_wide;
        end
        3'd2: begin
          tap_difference <= tap_difference - magnitude_wide;
          slope_sum      <= slope_sum + magnitude_wide[23:0];
        end
        3'd4: begin
          tap_difference <= tap_difference + magnitude_wide;
          slope_sum      <= slope_sum + magnitude_wide[23:0];
        end
        3'd5: begin
          tap_difference <= tap_difference + magnitude_wide;
        end
        3'd6: begin
          tap_difference <= tap_difference + magnitude_wide;
          slope_sum      <= slope_sum - magnitude_wide[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The 65535 clamp is left out because magnitudes stay below 2^22
  always_ff @(posedge gated_clk) begin
    if (sum_active && (sum_tap == 3'd3)) begin
      est_prompt <= magnitude[21:6];
    end
    if (sum_active && (sum_tap == 3'd7)) begin
      est_noise <= magnitude[21:6];
    end
  end

  // ===========================================================================
  // Code delay division
  // ===========================================================================

  logic [25:0] divisor;
  logic [23:0] dividend;
  logic        delay_negative;
  logic        delay_defined;
  logic        saturated;
  logic [25:0] remainder;
  logic [15:0] quotient;
  logic [26:0] trial;
  logic        trial_fits;
  logic [25:0] divisor_times_nine;
  logic [14:0] delay_magnitude;
  logic [15:0] delay;

  assign divisor_times_nine = {slope_sum[22:0], 3'b000} + {{2{slope_sum[23]}}, slope_sum};
  assign trial              = {remainder, quotient[15]};
  assign trial_fits         = (trial >= {1'b0, divisor});

  always_ff @(posedge gated_clk) begin
    if (step == STEP_DIVIDE_SETUP) begin
      divisor        <= divisor_times_nine;
      dividend       <= 24'(tap_difference[24] ? -tap_difference : tap_difference);
      delay_negative <= tap_difference[24];
      delay_defined  <= !slope_sum[23] && (slope_sum != 24'sd0);
    end
  end

  // Numerator is the difference times 2048, and a quotient of 2^16 or more saturates
  always_ff @(posedge gated_clk) begin
    if (step == STEP_SATURATION) begin
      saturated <= ({7'd0, dividend[23:5]} >= divisor);
      remainder <= {7'd0, dividend[23:5]};
      quotient  <= {dividend[4:0], 11'd0};
    end else if ((step >= STEP_DIVIDE_FIRST) && (step <= STEP_DIVIDE_LAST)) begin
      remainder <= trial_fits ? 26'(trial - {1'b0, divisor}) : trial[25:0];
      quotient  <= {quotient[14:0], trial_fits};
    end
  end

  assign delay_magnitude = (saturated || quotient[15]) ? 15'h7fff : quotient[14:0];
  assign delay           = delay_negative ? -{1'b0, delay_magnitude} : {1'b0, delay_magnitude};

  always_ff @(posedge gated_clk) begin
    if (start) begin
      est_code <= c2_code;
    end else if (step == STEP_FINAL) begin
      est_delay_valid <= delay_defined;
      if (delay_defined) begin
        est_code <= est_code + {{8{delay[15]}}, delay};
      end
    end
  end

  // ===========================================================================
  // Prompt phase
  // ===========================================================================

  logic signed [25:0] prompt_re;
  logic signed [25:0] prompt_im;
  logic signed [25:0] cordic_x;
  logic signed [25:0] cordic_y;
  logic signed [25:0] shifted_x;
  logic signed [25:0] shifted_y;
  logic [3:0]         cordic_index;
  logic [15:0]        cordic_angle;
  logic               cordic_active;

  assign prompt_re     = {{4{c2_sum_re[3][21]}}, c2_sum_re[3]};
  assign prompt_im     = {{4{c2_sum_im[3][21]}}, c2_sum_im[3]};
  assign cordic_index  = 4'(step - 5'd1);
  assign cordic_active = (step != STEP_IDLE) && (step <= STEP_CORDIC_LAST);
  assign shifted_x     = cordic_x >>> cordic_index;
  assign shifted_y     = cordic_y >>> cordic_index;

  // round(65536 atan(2^-i) / (2 pi))
  always_comb begin
    case (cordic_index)
      4'd0:    cordic_angle = 16'd8192;
      4'd1:    cordic_angle = 16'd4836;
      4'd2:    cordic_angle = 16'd2555;
      4'd3:    cordic_angle = 16'd1297;
      4'd4:    cordic_angle = 16'd651;
      4'd5:    cordic_angle = 16'd326;
      4'd6:    cordic_angle = 16'd163;
      4'd7:    cordic_angle = 16'd81;
      4'd8:    cordic_angle = 16'd41;
      4'd9:    cordic_angle = 16'd20;
      4'd10:   cordic_angle = 16'd10;
      4'd11:   cordic_angle = 16'd5;
      4'd12:   cordic_angle = 16'd3;
      default: cordic_angle = 16'd1;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      if (prompt_re < 0) begin
        cordic_x  <= -prompt_re;
        cordic_y  <= -prompt_im;
        est_phase <= 16'd32768;
      end else begin
        cordic_x  <= prompt_re;
        cordic_y  <= prompt_im;
        est_phase <= 16'd0;
      end
    end else if (cordic_active) begin
      if (cordic_y >= 0) begin
        cordic_x  <= cordic_x + shifted_y;
        cordic_y  <= cordic_y - shifted_x;
        est_phase <= est_phase + cordic_angle;
      end else begin
        cordic_x  <= cordic_x - shifted_y;
        cordic_y  <= cordic_y + shifted_x;
        est_phase <= est_phase - cordic_angle;
      end
    end
  end

endmodule

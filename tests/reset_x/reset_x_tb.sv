// =============================================================================
// reset_x_tb.sv
// Control outputs known once a reset has acted
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real HALF_PERIOD  = 3.491;
  localparam int  START_CYCLES = 8;
  localparam int  ACT_EDGES    = 4;
  localparam int  HOLD_CYCLES  = 24;
  localparam int  AFTER_CYCLES = 400;

  // ===========================================================================
  // Top in func mode
  // ===========================================================================

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic axi_rst_n = 1'b1;

  wire       corr_ready;
  wire       est_valid;
  wire       s_axi_awready;
  wire       s_axi_wready;
  wire       s_axi_bvalid;
  wire       s_axi_arready;
  wire       s_axi_rvalid;
  wire [7:0] scan_out;

  siegenite_bte dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .corr_valid    (1'b0),
    .corr_ready    (corr_ready),
    .corr_data     (64'd0),
    .corr_chan     (4'd0),
    .corr_last     (1'b0),
    .est_valid     (est_valid),
    .est_ready     (1'b0),
    .est_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .pt_in_data    (128'd0),
    .pt_in_ctrl    (8'd0),
    .pt_out_data   (),
    .pt_out_ctrl   (),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // axi_clk toggles on every rising clk edge, so its rising edges are aligned
  // with every other clk edge
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(HALF_PERIOD);
      clk     = 1'b0;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  bit    check_core;
  bit    check_axi;
  string phase;
  int    samples;
  int    failures;
  int    unknown_at_start;

  function automatic void expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("%0.3f ns  %s = %b, unknown %s", $realtime, name, value, phase);
      end
    end
  endfunction

  // Outputs come from rising-edge flops, so they are sampled on the falling edge
  always @(negedge clk) begin
    if (check_core) begin
      expect_known("corr_ready", {7'd0, corr_ready});
      expect_known("est_valid", {7'd0, est_valid});
    end
    if (check_axi) begin
      expect_known("s_axi_awready", {7'd0, s_axi_awready});
      expect_known("s_axi_wready", {7'd0, s_axi_wready});
      expect_known("s_axi_bvalid", {7'd0, s_axi_bvalid});
      expect_known("s_axi_arready", {7'd0, s_axi_arready});
      expect_known("s_axi_rvalid", {7'd0, s_axi_rvalid});
    end
    if (check_core || check_axi) begin
      expect_known("scan_out", scan_out);
      samples++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Every flop starts unknown. One reset, or both, is asserted between clock
  // edges, checks start once it has seen a few edges of its own clock, and go
  // on through the release and for a while after it.
  initial begin
    string resets;
    bit    use_core;
    bit    use_axi;

    if (!$value$plusargs("reset=%s", resets)) begin
      resets = "";
    end
    use_core = resets == "core" || resets == "both";
    use_axi  = resets == "axi" || resets == "both";
    if (!use_core && !use_axi) begin
      $display("RESET X FAIL: +reset must be core, axi or both");
      $fatal(1, "no reset chosen");
    end

    // A start that is already known would let every check pass unseen
    repeat (START_CYCLES) @(posedge clk);
    #(HALF_PERIOD / 2.0);
    unknown_at_start = $countbits({use_core ? {corr_ready, est_valid} : 2'b00,
                                   use_axi ? {s_axi_awready, s_axi_wready, s_axi_bvalid,
                                              s_axi_arready, s_axi_rvalid} : 5'b00000},
                                  1'bx, 1'bz);
    if (unknown_at_start == 0) begin
      $display("RESET X FAIL: control outputs are known before any reset");
      $fatal(1, "known start");
    end
    rst_n     = !use_core;
    axi_rst_n = !use_axi;

    phase = "in reset";
    if (use_axi) begin
      repeat (ACT_EDGES) @(posedge axi_clk);
    end else begin
      repeat (ACT_EDGES) @(posedge clk);
    end
    check_core = use_core;
    check_axi  = use_axi;

    repeat (HOLD_CYCLES) @(posedge clk);
    @(posedge axi_clk);
    #(HALF_PERIOD / 2.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    phase = "after release";
    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset %s: %0d outputs unknown before it, %0d samples checked, %0d unknown",
             resets, unknown_at_start, samples, failures);
    if (failures > 0) begin
      $display("RESET X FAIL");
      $fatal(1, "unknown control outputs");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule

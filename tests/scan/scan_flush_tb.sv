// =============================================================================
// scan_flush_tb.sv
// Scan shift of every chain through the netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS      = 8;
  localparam int  EXTRA_BITS  = 64;
  localparam real HALF_PERIOD = 20.0;

  // ===========================================================================
  // Netlist in scan_shift
  // ===========================================================================

  logic       scan_clock = 1'b0;
  logic [7:0] scan_in    = '0;
  wire  [7:0] scan_out;

  always #(HALF_PERIOD) scan_clock = ~scan_clock;

  siegenite_bte dut (
    .clk           (scan_clock),
    .rst_n         (1'b1),
    .axi_clk       (scan_clock),
    .axi_rst_n     (1'b1),
    .corr_valid    (1'b0),
    .corr_ready    (),
    .corr_data     (64'd0),
    .corr_chan     (4'd0),
    .corr_last     (1'b0),
    .est_valid     (),
    .est_ready     (1'b0),
    .est_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .pt_in_data    (128'd0),
    .pt_in_ctrl    (8'd0),
    .pt_out_data   (),
    .pt_out_ctrl   (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // ===========================================================================
  // Pattern and record
  // ===========================================================================

  int          lengths  [CHAINS];
  bit   [31:0] state    [CHAINS];
  bit          sent     [CHAINS][$];
  logic        received [CHAINS][$];
  int          cycles;
  int          longest;
  int          failed_chains;
  int          errors;
  int          measured;
  int          measured_source;

  // Each chain has its own pseudo-random sequence, so that a bit that reaches
  // the wrong output, or the right one a cycle early or late, is seen.
  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic int mismatches(input int chain, input int source, input int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== sent[source][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Shift and check
  // ===========================================================================

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])
          || lengths[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $fatal(1, "missing +length_%0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // Every chain sees more than its length of pattern at its output
    cycles = 2 * longest + EXTRA_BITS;

    // Inputs change and outputs are sampled on the falling edge, away from
    // the rising edge at which every chain shifts
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, chain, lengths[chain]);
      if (errors == 0) begin
        $display("chain %0d  length %4d  %5d bits checked  pass", chain, lengths[chain],
                 cycles - lengths[chain]);
      end else begin
        failed_chains++;
        measured = -1;
        for (int source = 0; source < CHAINS; source++) begin
          for (int delay = 0; delay <= cycles - EXTRA_BITS; delay++) begin
            if (measured < 0 && mismatches(chain, source, delay) == 0) begin
              measured        = delay;
              measured_source = source;
            end
          end
        end
        $display("chain %0d  length %4d  %5d of %0d bits wrong  FAIL (%s)", chain,
                 lengths[chain], errors, cycles - lengths[chain],
                 measured < 0 ? "output follows no input"
                              : $sformatf("output follows scan_in[%0d] by %0d cycles",
                                          measured_source, measured));
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule

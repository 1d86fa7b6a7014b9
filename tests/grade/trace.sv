// =============================================================================
// trace.sv
// Estimate and register read trace of the bench
// =============================================================================

`timescale 1ns / 1ps

module bte_trace;

  int     file;
  string  path;
  longint core_cycle = 0;
  longint axi_cycle  = 0;
  bit     core_live  = 1'b0;
  bit     axi_live   = 1'b0;
  longint estimates  = 0;
  longint reads      = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "trace: no +trace=PATH");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "trace: cannot write %s", path);
  end

  // ===========================================================================
  // Estimate link
  // ===========================================================================

  // Cycles count from the first release of each reset and run on through
  // later resets, so that both traces of a run share one time line.
  always @(posedge bte_tb.dut.clk) begin
    if (bte_tb.dut.rst_n === 1'b1)
      core_live = 1'b1;
    if (core_live)
      core_cycle = core_cycle + 1;
    if (bte_tb.dut.est_valid === 1'b1 && bte_tb.dut.est_ready === 1'b1) begin
      $fdisplay(file, "est %0d %032h", core_cycle, bte_tb.dut.est_data);
      estimates = estimates + 1;
    end
  end

  // ===========================================================================
  // AXI4-Lite reads
  // ===========================================================================

  always @(posedge bte_tb.dut.axi_clk) begin
    if (bte_tb.dut.axi_rst_n === 1'b1)
      axi_live = 1'b1;
    if (axi_live)
      axi_cycle = axi_cycle + 1;
    if (bte_tb.dut.s_axi_rvalid === 1'b1 && bte_tb.dut.s_axi_rready === 1'b1) begin
      $fdisplay(file, "read %0d %01h %08h", axi_cycle, bte_tb.dut.s_axi_rresp,
                bte_tb.dut.s_axi_rdata);
      reads = reads + 1;
    end
  end

  // The closing line carries the counts, so a trace that was cut short can be
  // told from a complete one
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d %0d", estimates, reads);
      $fclose(file);
    end
  end

endmodule

bind bte_tb bte_trace u_trace ();

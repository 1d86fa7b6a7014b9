// =============================================================================
// power_dump.sv
// Value dump of the idle and update windows
// =============================================================================

`timescale 1ns / 1ps

// A second top beside the testbench, which stays as it is. The dump starts
// once the ports have been quiet for +power_quiet cycles, which only the long
// quiet stretch of the idle case reaches, and ends +power_tail cycles after
// the next estimate is taken.
module power_dump;

  string vcd_file;
  int    depth;
  int    quiet_start;
  int    tail_cycles;

  int quiet   = 0;
  int tail    = -1;
  bit dumping = 1'b0;
  bit done    = 1'b0;

  wire busy = bte_tb.dut.corr_valid | bte_tb.dut.est_valid
              | bte_tb.dut.s_axi_awvalid | bte_tb.dut.s_axi_wvalid | bte_tb.dut.s_axi_bvalid
              | bte_tb.dut.s_axi_arvalid | bte_tb.dut.s_axi_rvalid;

  wire taken = bte_tb.dut.est_valid & bte_tb.dut.est_ready;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file))
      vcd_file = "power.vcd";
    if (!$value$plusargs("power_depth=%d", depth))
      depth = 1;
    if (!$value$plusargs("power_quiet=%d", quiet_start))
      quiet_start = 1024;
    if (!$value$plusargs("power_tail=%d", tail_cycles))
      tail_cycles = 64;
    $dumpfile(vcd_file);
  end

  always @(posedge bte_tb.dut.clk) begin
    if (!done) begin
      quiet = busy === 1'b0 && bte_tb.dut.rst_n === 1'b1 ? quiet + 1 : 0;
      if (!dumping && quiet == quiet_start) begin
        $display("POWER DUMP START %0t", $time);
        $dumpvars(depth, bte_tb.dut);
        dumping = 1'b1;
      end
      if (dumping && tail < 0 && taken === 1'b1)
        tail = tail_cycles;
      else if (tail > 0)
        tail = tail - 1;
      if (tail == 0) begin
        $display("POWER DUMP END %0t", $time);
        $dumpflush;
        $dumpoff;
        done = 1'b1;
      end
    end
  end

endmodule

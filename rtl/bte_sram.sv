// =============================================================================
// bte_sram.sv
// Single-port SRAM with pin and read capture flops
// =============================================================================

module bte_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        req_en,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rd_data
);

  // ===========================================================================
  // Pin flops
  // ===========================================================================

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_din;
  logic        read_done;
  logic [63:0] macro_dout;

  // Test mode keeps the macro idle while scan data shifts through these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men   <= 1'b0;
      pin_wen   <= 1'b0;
      pin_ren   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      pin_men   <= req_en & ~test_mode;
      pin_wen   <= req_en & req_write & ~test_mode;
      pin_ren   <= req_en & ~req_write & ~test_mode;
      read_done <= pin_ren;
    end
  end

  // Address and data load only for an access, so that the macro inputs stay
  // still between accesses
  logic pin_clk;

  bte_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (req_en),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_addr <= req_addr;
    pin_din  <= req_wdata;
  end

  // ===========================================================================
  // Macro
  // ===========================================================================

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ===========================================================================
  // Read capture
  // ===========================================================================

  // The macro output goes straight into this flop, because its access time
  // leaves about one nanosecond of the period. The gate also opens in reset,
  // so that simulation sees the clear at a clock edge.
  logic capture_clk;

  bte_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else if (read_done) begin
      rd_data <= macro_dout;
    end
  end

endmodule

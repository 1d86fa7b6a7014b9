// =============================================================================
// bte_reset_sync.sv
// Reset synchronizer with asynchronous and synchronous outputs
// =============================================================================

module bte_reset_sync (
  input  logic clk,
  // The raw reset also feeds the synchronous chain as data.
  // verilator lint_off SYNCASYNCNET
  input  logic rst_in_n,
  // verilator lint_on SYNCASYNCNET
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // This chain has no clear, so flops that the other clock domain reads only
  // ever change on a clock edge.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_in_n};
  end

  // Test mode bypass
  assign rst_async_n = test_mode ? rst_in_n : async_stage[1];
  assign rst_sync_n  = test_mode ? rst_in_n : sync_stage[1];

endmodule

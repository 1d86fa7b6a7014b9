// =============================================================================
// bte_passthru.sv
// Two register stages on the pass-through bus
// =============================================================================

module bte_passthru (
  input  logic         clk,
  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_ctrl,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_ctrl
);

  logic [127:0] west_data;
  logic [7:0]   west_ctrl;

  // No reset, so the bus keeps flowing while this block is held in reset.
  always_ff @(posedge clk) begin
    west_data   <= pt_in_data;
    west_ctrl   <= pt_in_ctrl;
    pt_out_data <= west_data;
    pt_out_ctrl <= west_ctrl;
  end

endmodule

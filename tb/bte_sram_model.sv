// =============================================================================
// bte_sram_model.sv
// SRAM macro model that counts reads per bank
// =============================================================================

`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // ===========================================================================
  // Port select
  // ===========================================================================

  // A_DLY trims the read timing only, so it has no function here.
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ===========================================================================
  // Bank from the instance path
  // ===========================================================================

  // u_corr_sram_k is bank k, u_pm_sram_k 4 + k and u_sv_sram_k 8 + k, whatever
  // prefix a netlist adds
  int bank = -1;

  initial begin
    string path;
    string groups [3];
    path   = $sformatf("%m");
    groups = '{"corr_sram_", "pm_sram_", "sv_sram_"};
    for (int g = 0; g < 3; g++)
      for (int i = 0; i + groups[g].len() < path.len(); i++)
        if (path.substr(i, i + groups[g].len() - 1) == groups[g]
            && path[i + groups[g].len()] inside {"0", "1", "2", "3"})
          bank = 4 * g + int'(path[i + groups[g].len()] - "0");
    if (bank >= 0)
      bte_tb_sram::instances[bank]++;
  end

  // ===========================================================================
  // Array
  // ===========================================================================

  logic [63:0] memory [256];
  logic [63:0] read_data;

  // An unknown A_WEN is no write, so with A_MEN and A_REN high the cycle reads
  // and is counted. A write to an unknown address changes nothing.
  always @(posedge clock) begin
    logic [63:0] merged;
    merged = (memory[address] & ~mask) | (data & mask);
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] <= merged;
      if (read == 1'b1)
        read_data <= merged;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= memory[address];
      if (bank >= 0 && A_BIST_EN == 1'b0) begin
        bte_tb_sram::reads[bank]++;
        bte_tb_sram::address[bank] = address;
      end
    end
  end

  // Read data holds until the next read or write-through
  assign A_DOUT = read_data;

endmodule

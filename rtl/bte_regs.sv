// =============================================================================
// bte_regs.sv
// AXI4-Lite register file for channel control and status
// =============================================================================

module bte_regs #(
  parameter int LANES = 4
) (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             axi_rst_sync_n,
  input  logic             scan_en,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [15:0]      chan_enable,

  input  logic [3:0]       smp_chan,
  output logic             smp_system,
  output logic [23:0]      smp_doppler,
  output logic [23:0]      smp_code,

  input  logic [15:0][7:0] upd_count,
  input  logic             status_queue,
  input  logic             status_b_busy,
  input  logic             status_c1_busy,
  input  logic             status_c2_busy
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0]  REVISION      = 8'd1;
  localparam logic [15:0] ID_MARK       = 16'hB7E5;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;
  localparam logic [2:0]  REG_CTRL      = 3'd0;
  localparam logic [2:0]  REG_DOPPLER   = 3'd1;
  localparam logic [2:0]  REG_CODE      = 3'd2;
  localparam logic [2:0]  REG_COUNT     = 3'd4;

  localparam logic [31:0] ID_VALUE = {ID_MARK, REVISION, 8'(LANES)};

  // Protection, byte offset and the top data byte carry no meaning here
  logic unused_bits;
  assign unused_bits = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:24], s_axi_wstrb[3]};

  // ===========================================================================
  // Write address decode
  // ===========================================================================

  // Channel groups fill 0x100 to 0x2FF, so address bit 9 is the upper bit of
  // the channel number. The two low address bits are ignored.
  logic       aw_group;
  logic       aw_global;
  logic [3:0] aw_chan;
  logic [2:0] aw_reg;
  logic       aw_start;

  assign aw_group  = (s_axi_awaddr[11:10] == 2'b00) & (s_axi_awaddr[9] ^ s_axi_awaddr[8]);
  assign aw_global = (s_axi_awaddr[11:3] == 9'd0);
  assign aw_chan   = {s_axi_awaddr[9], s_axi_awaddr[7:5]};
  assign aw_reg    = s_axi_awaddr[4:2];
  assign aw_start  = s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;

  // ===========================================================================
  // Write channel
  // ===========================================================================

  logic        write_fire;
  logic [15:0] write_group;
  logic [1:0]  write_reg;
  logic        write_error;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  // Both ready flops rise together for one cycle once address and data are
  // both seen. Each port keeps its own flop, so no output net is shared. The
  // decode is registered with them to keep the gate enables short.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      write_group   <= 16'd0;
      write_reg     <= 2'd0;
      write_error   <= 1'b0;
    end else begin
      s_axi_awready <= aw_start;
      s_axi_wready  <= aw_start;
      if (aw_start) begin
        for (int c = 0; c < 16; c++) begin
          write_group[c] <= aw_group & (aw_chan == c[3:0]) & (aw_reg <= REG_CODE);
        end
        write_reg   <= aw_reg[1:0];
        write_error <= ~aw_group & ~aw_global;
      end
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Channel registers
  // ===========================================================================

  logic [15:0]       ctrl_enable;
  logic [15:0]       ctrl_system;
  logic [15:0][23:0] doppler;
  logic [15:0][23:0] code;
  logic [15:0]       group_clk;
  logic [23:0]       load_data;

  // The synchronous reset loads zeros through the same path as a write, so
  // each flop needs only its load multiplexer.
  assign load_data = s_axi_wdata[23:0] & {24{axi_rst_sync_n}};

  for (genvar c = 0; c < 16; c++) begin : g_chan
    logic        group_write;
    logic        ctrl_load;
    logic [2:0]  doppler_load;
    logic [2:0]  code_load;
    logic        enable_bit;
    logic        system_bit;
    logic [23:0] doppler_value;
    logic [23:0] code_value;

    assign group_write = write_fire & write_group[c];
    assign ctrl_load   = ~axi_rst_sync_n | (group_write & (write_reg == REG_CTRL[1:0]) & s_axi_wstrb[0]);

    for (genvar b = 0; b < 3; b++) begin : g_byte
      assign doppler_load[b] = ~axi_rst_sync_n | (group_write & (write_reg == REG_DOPPLER[1:0]) & s_axi_wstrb[b]);
      assign code_load[b]    = ~axi_rst_sync_n | (group_write & (write_reg == REG_CODE[1:0]) & s_axi_wstrb[b]);
    end

    bte_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (group_write | ~axi_rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[c])
    );

    // The core reads these flops, so they are cleared only on a clock edge.
    always_ff @(posedge group_clk[c]) begin
      if (ctrl_load) begin
        enable_bit <= load_data[0];
        system_bit <= load_data[1];
      end
      for (int b = 0; b < 3; b++) begin
        if (doppler_load[b]) begin
          doppler_value[8*b +: 8] <= load_data[8*b +: 8];
        end
        if (code_load[b]) begin
          code_value[8*b +: 8] <= load_data[8*b +: 8];
        end
      end
    end

    assign ctrl_enable[c] = enable_bit;
    assign ctrl_system[c] = system_bit;
    assign doppler[c]     = doppler_value;
    assign code[c]        = code_value;
  end

  assign chan_enable = ctrl_enable;

  // Update sample
  assign smp_system  = ctrl_system[smp_chan];
  assign smp_doppler = doppler[smp_chan];
  assign smp_code    = code[smp_chan];

  // ===========================================================================
  // Read mux
  // ===========================================================================

  logic        ar_group;
  logic        ar_global;
  logic [3:0]  ar_chan;
  logic [2:0]  ar_reg;
  logic [31:0] read_value;
  logic        read_error;

  assign ar_group  = (s_axi_araddr[11:10] == 2'b00) & (s_axi_araddr[9] ^ s_axi_araddr[8]);
  assign ar_global = (s_axi_araddr[11:3] == 9'd0);
  assign ar_chan   = {s_axi_araddr[9], s_axi_araddr[7:5]};
  assign ar_reg    = s_axi_araddr[4:2];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (ar_global) begin
      if (s_axi_araddr[2]) begin
        read_value[3:0] = {status_c2_busy, status_c1_busy, status_b_busy, status_queue};
      end else begin
        read_value = ID_VALUE;
      end
    end else if (ar_group) begin
      case (ar_reg)
        REG_CTRL:    read_value[1:0]  = {ctrl_system[ar_chan], ctrl_enable[ar_chan]};
        REG_DOPPLER: read_value[23:0] = doppler[ar_chan];
        REG_CODE:    read_value[23:0] = code[ar_chan];
        REG_COUNT:   read_value[7:0]  = upd_count[ar_chan];
        default:     read_value       = 32'd0;
      endcase
    end else begin
      read_error = 1'b1;
    end
  end

  // ===========================================================================
  // Read channel
  // ===========================================================================

  logic read_fire;

  assign read_fire = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= 32'd0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      if (read_fire) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid  <= 1'b1;
        s_axi_rdata   <= read_value;
        s_axi_rresp   <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid  <= 1'b0;
        s_axi_arready <= 1'b1;
      end else if (~s_axi_rvalid) begin
        s_axi_arready <= 1'b1;
      end
    end
  end

endmodule

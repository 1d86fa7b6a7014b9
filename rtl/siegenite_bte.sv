// =============================================================================
// siegenite_bte.sv
// Open-loop block tracking estimator top level
// =============================================================================

module siegenite_bte #(
  parameter int LANES = 4
) (
  // Each raw reset also feeds a synchronous chain as data.
  // verilator lint_off SYNCASYNCNET
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic         corr_valid,
  output logic         corr_ready,
  input  logic [63:0]  corr_data,
  input  logic [3:0]   corr_chan,
  input  logic         corr_last,

  output logic         est_valid,
  input  logic         est_ready,
  output logic [127:0] est_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_ctrl,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_ctrl,

  // Scan chains are stitched after synthesis, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic core_rst_sync_n;
  logic axi_rst_async_n;
  logic axi_rst_sync_n;

  bte_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  bte_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_in_n    (axi_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (axi_rst_async_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  // ===========================================================================
  // Internal nets
  // ===========================================================================

  logic [15:0]       chan_enable;

  logic [3:0]        win_wr_en;
  logic [7:0]        win_wr_addr;
  logic [63:0]       win_wr_data;
  logic [3:0]        win_wr_allow;

  logic              upd_valid;
  logic [3:0]        upd_chan;
  logic              upd_half;
  logic              upd_first;
  logic              upd_pop;
  logic              queue_live;
  logic              first_end_valid;
  logic [3:0]        first_end_chan;
  logic              rel_valid;
  logic [3:0]        rel_chan;
  logic              rel_half;

  logic [3:0]        smp_chan;
  logic              smp_system;
  logic [23:0]       smp_doppler;
  logic [23:0]       smp_code;
  logic [15:0][7:0]  upd_count;
  logic              status_queue;
  logic              status_b_busy;
  logic              status_c1_busy;
  logic              status_c2_busy;

  logic              c1_valid;
  logic              c1_ready;
  logic [3:0]        c1_chan;
  logic              c1_half;
  logic [4:0]        c1_bin;
  logic [2:0]        c1_state;
  logic              c1_system;
  logic [23:0]       c1_doppler;
  logic [23:0]       c1_code;
  logic [7:0]        c1_count;

  logic              tb_sv_req;
  logic [1:0]        tb_sv_bank;
  logic [7:0]        tb_sv_addr;
  logic              tb_sv_gnt;
  logic              tb_win_req;
  logic [7:0]        tb_win_addr;
  logic              tb_win_gnt;

  logic              c2_valid;
  logic              c2_ready;
  logic [7:0][21:0]  c2_sum_re;
  logic [7:0][21:0]  c2_sum_im;
  logic [3:0]        c2_chan;
  logic              c2_system;
  logic [23:0]       c2_doppler;
  logic [23:0]       c2_code;
  logic [7:0]        c2_count;
  logic [4:0]        c2_bin;
  logic [2:0]        c2_state;

  // Index 0-3 correlation window, 4-7 path metrics, 8-11 survivors
  logic [11:0]       sram_en;
  logic [11:0]       sram_write;
  logic [11:0][7:0]  sram_addr;
  logic [11:0][63:0] sram_wdata;
  logic [11:0][63:0] sram_rdata;

  // ===========================================================================
  // Correlation intake
  // ===========================================================================

  bte_intake u_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (chan_enable),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_data       (corr_data),
    .corr_chan       (corr_chan),
    .corr_last       (corr_last),
    .win_wr_en       (win_wr_en),
    .win_wr_addr     (win_wr_addr),
    .win_wr_data     (win_wr_data),
    .win_wr_allow    (win_wr_allow),
    .upd_valid       (upd_valid),
    .upd_chan        (upd_chan),
    .upd_half        (upd_half),
    .upd_first       (upd_first),
    .upd_pop         (upd_pop),
    .queue_live      (queue_live),
    .rel_valid       (rel_valid),
    .rel_chan        (rel_chan),
    .rel_half        (rel_half),
    .first_end_valid (first_end_valid),
    .first_end_chan  (first_end_chan)
  );

  // ===========================================================================
  // Scheduler and trellis
  // ===========================================================================

  bte_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_sync_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_chan        (upd_chan),
    .upd_half        (upd_half),
    .upd_first       (upd_first),
    .upd_pop         (upd_pop),
    .queue_live      (queue_live),
    .first_end_valid (first_end_valid),
    .first_end_chan  (first_end_chan),
    .win_wr_en       (win_wr_en),
    .win_wr_addr     (win_wr_addr),
    .win_wr_data     (win_wr_data),
    .win_wr_allow    (win_wr_allow),
    .smp_chan        (smp_chan),
    .smp_system      (smp_system),
    .smp_doppler     (smp_doppler),
    .smp_code        (smp_code),
    .upd_count       (upd_count),
    .status_queue    (status_queue),
    .status_b_busy   (status_b_busy),
    .c1_valid        (c1_valid),
    .c1_ready        (c1_ready),
    .c1_chan         (c1_chan),
    .c1_half         (c1_half),
    .c1_bin          (c1_bin),
    .c1_state        (c1_state),
    .c1_system       (c1_system),
    .c1_doppler      (c1_doppler),
    .c1_code         (c1_code),
    .c1_count        (c1_count),
    .tb_sv_req       (tb_sv_req),
    .tb_sv_bank      (tb_sv_bank),
    .tb_sv_addr      (tb_sv_addr),
    .tb_sv_gnt       (tb_sv_gnt),
    .tb_win_req      (tb_win_req),
    .tb_win_addr     (tb_win_addr),
    .tb_win_gnt      (tb_win_gnt),
    .sram_en         (sram_en),
    .sram_write      (sram_write),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  // ===========================================================================
  // Traceback and bit wipe
  // ===========================================================================

  bte_traceback u_traceback (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .c1_valid       (c1_valid),
    .c1_ready       (c1_ready),
    .c1_chan        (c1_chan),
    .c1_half        (c1_half),
    .c1_bin         (c1_bin),
    .c1_state       (c1_state),
    .c1_system      (c1_system),
    .c1_doppler     (c1_doppler),
    .c1_code        (c1_code),
    .c1_count       (c1_count),
    .tb_sv_req      (tb_sv_req),
    .tb_sv_bank     (tb_sv_bank),
    .tb_sv_addr     (tb_sv_addr),
    .tb_sv_gnt      (tb_sv_gnt),
    .sv_rdata       (sram_rdata[11:8]),
    .tb_win_req     (tb_win_req),
    .tb_win_addr    (tb_win_addr),
    .tb_win_gnt     (tb_win_gnt),
    .win_rdata      (sram_rdata[3:0]),
    .rel_valid      (rel_valid),
    .rel_chan       (rel_chan),
    .rel_half       (rel_half),
    .status_c1_busy (status_c1_busy),
    .c2_valid       (c2_valid),
    .c2_ready       (c2_ready),
    .c2_sum_re      (c2_sum_re),
    .c2_sum_im      (c2_sum_im),
    .c2_chan        (c2_chan),
    .c2_system      (c2_system),
    .c2_doppler     (c2_doppler),
    .c2_code        (c2_code),
    .c2_count       (c2_count),
    .c2_bin         (c2_bin),
    .c2_state       (c2_state)
  );

  // ===========================================================================
  // Estimator
  // ===========================================================================

  bte_estimator u_estimator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .c2_valid       (c2_valid),
    .c2_ready       (c2_ready),
    .c2_sum_re      (c2_sum_re),
    .c2_sum_im      (c2_sum_im),
    .c2_chan        (c2_chan),
    .c2_system      (c2_system),
    .c2_doppler     (c2_doppler),
    .c2_code        (c2_code),
    .c2_count       (c2_count),
    .c2_bin         (c2_bin),
    .c2_state       (c2_state),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .status_c2_busy (status_c2_busy)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  bte_regs #(
    .LANES (LANES)
  ) u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_async_n),
    .axi_rst_sync_n (axi_rst_sync_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .chan_enable    (chan_enable),
    .smp_chan       (smp_chan),
    .smp_system     (smp_system),
    .smp_doppler    (smp_doppler),
    .smp_code       (smp_code),
    .upd_count      (upd_count),
    .status_queue   (status_queue),
    .status_b_busy  (status_b_busy),
    .status_c1_busy (status_c1_busy),
    .status_c2_busy (status_c2_busy)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  bte_sram u_corr_sram_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[0]),
    .req_write (sram_write[0]),
    .req_addr  (sram_addr[0]),
    .req_wdata (sram_wdata[0]),
    .rd_data   (sram_rdata[0])
  );

  bte_sram u_corr_sram_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[1]),
    .req_write (sram_write[1]),
    .req_addr  (sram_addr[1]),
    .req_wdata (sram_wdata[1]),
    .rd_data   (sram_rdata[1])
  );

  bte_sram u_corr_sram_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[2]),
    .req_write (sram_write[2]),
    .req_addr  (sram_addr[2]),
    .req_wdata (sram_wdata[2]),
    .rd_data   (sram_rdata[2])
  );

  bte_sram u_corr_sram_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[3]),
    .req_write (sram_write[3]),
    .req_addr  (sram_addr[3]),
    .req_wdata (sram_wdata[3]),
    .rd_data   (sram_rdata[3])
  );

  bte_sram u_pm_sram_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[4]),
    .req_write (sram_write[4]),
    .req_addr  (sram_addr[4]),
    .req_wdata (sram_wdata[4]),
    .rd_data   (sram_rdata[4])
  );

  bte_sram u_pm_sram_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[5]),
    .req_write (sram_write[5]),
    .req_addr  (sram_addr[5]),
    .req_wdata (sram_wdata[5]),
    .rd_data   (sram_rdata[5])
  );

  bte_sram u_pm_sram_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[6]),
    .req_write (sram_write[6]),
    .req_addr  (sram_addr[6]),
    .req_wdata (sram_wdata[6]),
    .rd_data   (sram_rdata[6])
  );

  bte_sram u_pm_sram_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[7]),
    .req_write (sram_write[7]),
    .req_addr  (sram_addr[7]),
    .req_wdata (sram_wdata[7]),
    .rd_data   (sram_rdata[7])
  );

  bte_sram u_sv_sram_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[8]),
    .req_write (sram_write[8]),
    .req_addr  (sram_addr[8]),
    .req_wdata (sram_wdata[8]),
    .rd_data   (sram_rdata[8])
  );

  bte_sram u_sv_sram_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[9]),
    .req_write (sram_write[9]),
    .req_addr  (sram_addr[9]),
    .req_wdata (sram_wdata[9]),
    .rd_data   (sram_rdata[9])
  );

  bte_sram u_sv_sram_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[10]),
    .req_write (sram_write[10]),
    .req_addr  (sram_addr[10]),
    .req_wdata (sram_wdata[10]),
    .rd_data   (sram_rdata[10])
  );

  bte_sram u_sv_sram_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_en    (sram_en[11]),
    .req_write (sram_write[11]),
    .req_addr  (sram_addr[11]),
    .req_wdata (sram_wdata[11]),
    .rd_data   (sram_rdata[11])
  );

  // ===========================================================================
  // Pass-through bus
  // ===========================================================================

  bte_passthru u_passthru (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_in_ctrl  (pt_in_ctrl),
    .pt_out_data (pt_out_data),
    .pt_out_ctrl (pt_out_ctrl)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  assign scan_out = 8'd0;

endmodule

// Peony-CFW top

module cfw_top (
  input  wire           core_clk,
  input  wire           ring_clk,
  input  wire           tck,
  input  wire           core_rst_n,
  input  wire           ring_rst_n,
  input  wire           trst_n,

  input  wire [191:0]   mac_rx_tdata,
  input  wire [23:0]    mac_rx_tkeep,
  input  wire [5:0]     mac_rx_tlast,
  input  wire [5:0]     mac_rx_tuser,
  input  wire [5:0]     mac_rx_tvalid,

  output wire [191:0]   mac_tx_tdata,
  output wire [23:0]    mac_tx_tkeep,
  output wire [5:0]     mac_tx_tlast,
  output wire [5:0]     mac_tx_tvalid,
  input  wire [5:0]     mac_tx_tready,

  input  wire [127:0]   local_ul_tdata,
  input  wire [15:0]    local_ul_tkeep,
  input  wire           local_ul_tlast,
  input  wire [6:0]     local_ul_tdest,
  input  wire [32:0]    local_ul_tuser,
  input  wire           local_ul_tvalid,
  output wire           local_ul_tready,

  output wire [127:0]   local_dl_tdata,
  output wire [15:0]    local_dl_tkeep,
  output wire           local_dl_tlast,
  output wire [2:0]     local_dl_tdest,
  output wire [7:0]     local_dl_tuser,
  output wire           local_dl_tvalid,
  input  wire           local_dl_tready,

  input  wire [263:0]   sample_in,
  output wire [263:0]   sample_out,

  input  wire           ring_psel,
  input  wire           ring_penable,
  input  wire           ring_pwrite,
  input  wire [15:0]    ring_paddr,
  input  wire [31:0]    ring_pwdata,
  output wire [31:0]    ring_prdata,
  output wire           ring_pready,
  output wire           ring_pslverr,

  input  wire           tms,
  input  wire           tdi,
  output wire           tdo,

  input  wire           test_mode,
  input  wire           scan_en,
  input  wire [15:0]    scan_in,
  output wire [15:0]    scan_out
);

  // Resets
  wire core_reset;
  wire ring_reset;

  cfw_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  cfw_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Chains are stitched after synthesis, slice segments included
  assign scan_out = 16'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [6*16-1:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sample bus: input, two middle stages, output. Each stage inverts, and the four cancel.
  wire [263:0] sample_west_inverted;
  wire [263:0] sample_middle;
  wire [263:0] sample_east_inverted;

  cfw_sample_stage u_sample_in (
    .clk        (core_clk),
    .d          (sample_in),
    .q_inverted (sample_west_inverted)
  );

  cfw_sample_stage u_sample_mid1 (
    .clk        (core_clk),
    .d          (sample_west_inverted),
    .q_inverted (sample_middle)
  );

  cfw_sample_stage u_sample_mid2 (
    .clk        (core_clk),
    .d          (sample_middle),
    .q_inverted (sample_east_inverted)
  );

  cfw_sample_stage u_sample_out (
    .clk        (core_clk),
    .d          (sample_east_inverted),
    .q_inverted (sample_out)
  );

  // Local uplink
  wire [6*128-1:0] slice_ul_tdata;
  wire [6*16-1:0]  slice_ul_tkeep;
  wire [5:0]       slice_ul_tlast;
  wire [6*7-1:0]   slice_ul_tdest;
  wire [6*33-1:0]  slice_ul_tuser;
  wire [5:0]       slice_ul_tvalid;
  wire [5:0]       slice_ul_tready;
  wire             ev_ul_misrouted;

  cfw_ul_bus u_ul_bus (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .local_ul_tdata  (local_ul_tdata),
    .local_ul_tkeep  (local_ul_tkeep),
    .local_ul_tlast  (local_ul_tlast),
    .local_ul_tdest  (local_ul_tdest),
    .local_ul_tuser  (local_ul_tuser),
    .local_ul_tvalid (local_ul_tvalid),
    .local_ul_tready (local_ul_tready),
    .slice_ul_tdata  (slice_ul_tdata),
    .slice_ul_tkeep  (slice_ul_tkeep),
    .slice_ul_tlast  (slice_ul_tlast),
    .slice_ul_tdest  (slice_ul_tdest),
    .slice_ul_tuser  (slice_ul_tuser),
    .slice_ul_tvalid (slice_ul_tvalid),
    .slice_ul_tready (slice_ul_tready),
    .ev_ul_misrouted (ev_ul_misrouted)
  );

  // Local downlink
  wire [6*128-1:0] slice_dl_tdata;
  wire [6*16-1:0]  slice_dl_tkeep;
  wire [5:0]       slice_dl_tlast;
  wire [6*8-1:0]   slice_dl_tuser;
  wire [5:0]       slice_dl_tvalid;
  wire [5:0]       slice_dl_tready;

  cfw_dl_bus u_dl_bus (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .slice_dl_tdata  (slice_dl_tdata),
    .slice_dl_tkeep  (slice_dl_tkeep),
    .slice_dl_tlast  (slice_dl_tlast),
    .slice_dl_tuser  (slice_dl_tuser),
    .slice_dl_tvalid (slice_dl_tvalid),
    .slice_dl_tready (slice_dl_tready),
    .local_dl_tdata  (local_dl_tdata),
    .local_dl_tkeep  (local_dl_tkeep),
    .local_dl_tlast  (local_dl_tlast),
    .local_dl_tdest  (local_dl_tdest),
    .local_dl_tuser  (local_dl_tuser),
    .local_dl_tvalid (local_dl_tvalid),
    .local_dl_tready (local_dl_tready)
  );

  // Register ring controller and node 6
  wire        top_reg_valid;
  wire        top_reg_write;
  wire [10:0] top_reg_address;
  wire [31:0] top_reg_write_data;
  wire        top_reg_done;
  wire [31:0] top_reg_read_data;

  wire [7*16-1:0] link_in_data;
  wire [6:0]      link_in_valid;
  wire [6:0]      link_in_last;
  reg  [7*16-1:0] link_data;
  reg  [6:0]      link_valid;
  reg  [6:0]      link_last;

  cfw_ring_ctrl u_ring_ctrl (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_psel      (ring_psel),
    .ring_penable   (ring_penable),
    .ring_pwrite    (ring_pwrite),
    .ring_paddr     (ring_paddr),
    .ring_pwdata    (ring_pwdata),
    .ring_prdata    (ring_prdata),
    .ring_pready    (ring_pready),
    .ring_pslverr   (ring_pslverr),
    .ring_out_data  (link_in_data[15:0]),
    .ring_out_valid (link_in_valid[0]),
    .ring_out_last  (link_in_last[0]),
    .ring_in_data   (link_data[16*6 +: 16]),
    .ring_in_valid  (link_valid[6]),
    .ring_in_last   (link_last[6]),
    .reg_valid      (top_reg_valid),
    .reg_write      (top_reg_write),
    .reg_address    (top_reg_address),
    .reg_write_data (top_reg_write_data),
    .reg_done       (top_reg_done),
    .reg_read_data  (top_reg_read_data)
  );

  // Ring links: controller, slice 0 to slice 5, controller
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      link_valid <= 7'd0;
      link_last  <= 7'd0;
    end else begin
      link_valid <= link_in_valid;
      link_last  <= link_in_last;
    end
  end

  always @(posedge ring_clk) begin
    link_data <= link_in_data;
  end

  // Top registers and time of day
  wire [31:0]     cfg_tod_increment;
  wire [63:0]     cfg_tod_set;
  wire [31:0]     cfg_tod_adjust;
  wire            tod_set;
  wire            tod_adjust;
  wire            tod_capture;
  wire [63:0]     tod_captured;
  wire [6*64-1:0] slice_tod;
  wire [6*48-1:0] slice_timebase;

  cfw_top_regs u_top_regs (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .reg_valid         (top_reg_valid),
    .reg_write         (top_reg_write),
    .reg_address       (top_reg_address),
    .reg_write_data    (top_reg_write_data),
    .reg_done          (top_reg_done),
    .reg_read_data     (top_reg_read_data),
    .cfg_tod_increment (cfg_tod_increment),
    .cfg_tod_set       (cfg_tod_set),
    .cfg_tod_adjust    (cfg_tod_adjust),
    .tod_set           (tod_set),
    .tod_adjust        (tod_adjust),
    .tod_capture       (tod_capture),
    .tod_captured      (tod_captured),
    .ev_ul_misrouted   (ev_ul_misrouted)
  );

  cfw_tod u_tod (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cfg_tod_increment (cfg_tod_increment),
    .cfg_tod_set       (cfg_tod_set),
    .cfg_tod_adjust    (cfg_tod_adjust),
    .tod_set           (tod_set),
    .tod_adjust        (tod_adjust),
    .tod_capture       (tod_capture),
    .tod_captured      (tod_captured),
    .slice_tod         (slice_tod),
    .slice_timebase    (slice_timebase)
  );

  // JTAG and memory BIST
  wire        mbist_capture;
  wire        mbist_shift;
  wire        mbist_dr_out;
  wire [1:0]  mbist_dr_command;
  wire        bist_run_command;
  wire        bist_start_toggle;
  wire [5:0]  slice_bist_run;
  wire [5:0]  slice_bist_start;
  wire [5:0]  slice_bist_done;
  wire [29:0] slice_bist_fail;

  cfw_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_capture     (mbist_capture),
    .mbist_shift       (mbist_shift),
    .mbist_dr_out      (mbist_dr_out),
    .mbist_dr_command  (mbist_dr_command),
    .bist_run_command  (bist_run_command),
    .bist_start_toggle (bist_start_toggle)
  );

  cfw_mbist_ctrl u_mbist_ctrl (
    .tck               (tck),
    .tdi               (tdi),
    .mbist_capture     (mbist_capture),
    .mbist_shift       (mbist_shift),
    .mbist_dr_out      (mbist_dr_out),
    .mbist_dr_command  (mbist_dr_command),
    .bist_run_command  (bist_run_command),
    .bist_start_toggle (bist_start_toggle),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .slice_bist_run    (slice_bist_run),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail)
  );

  // Slices, west to east
  cfw_slice u_slice0 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd0),
    .mac_rx_tdata    (mac_rx_tdata[31:0]),
    .mac_rx_tkeep    (mac_rx_tkeep[3:0]),
    .mac_rx_tlast    (mac_rx_tlast[0]),
    .mac_rx_tuser    (mac_rx_tuser[0]),
    .mac_rx_tvalid   (mac_rx_tvalid[0]),
    .mac_tx_tdata    (mac_tx_tdata[31:0]),
    .mac_tx_tkeep    (mac_tx_tkeep[3:0]),
    .mac_tx_tlast    (mac_tx_tlast[0]),
    .mac_tx_tvalid   (mac_tx_tvalid[0]),
    .mac_tx_tready   (mac_tx_tready[0]),
    .local_ul_tdata  (slice_ul_tdata[127:0]),
    .local_ul_tkeep  (slice_ul_tkeep[15:0]),
    .local_ul_tlast  (slice_ul_tlast[0]),
    .local_ul_tdest  (slice_ul_tdest[6:0]),
    .local_ul_tuser  (slice_ul_tuser[32:0]),
    .local_ul_tvalid (slice_ul_tvalid[0]),
    .local_ul_tready (slice_ul_tready[0]),
    .local_dl_tdata  (slice_dl_tdata[127:0]),
    .local_dl_tkeep  (slice_dl_tkeep[15:0]),
    .local_dl_tlast  (slice_dl_tlast[0]),
    .local_dl_tuser  (slice_dl_tuser[7:0]),
    .local_dl_tvalid (slice_dl_tvalid[0]),
    .local_dl_tready (slice_dl_tready[0]),
    .tod             (slice_tod[63:0]),
    .timebase        (slice_timebase[47:0]),
    .ring_in_data    (link_data[15:0]),
    .ring_in_valid   (link_valid[0]),
    .ring_in_last    (link_last[0]),
    .ring_out_data   (link_in_data[31:16]),
    .ring_out_valid  (link_in_valid[1]),
    .ring_out_last   (link_in_last[1]),
    .bist_run        (slice_bist_run[0]),
    .bist_start      (slice_bist_start[0]),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[4:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[15:0])
  );

  cfw_slice u_slice1 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd1),
    .mac_rx_tdata    (mac_rx_tdata[63:32]),
    .mac_rx_tkeep    (mac_rx_tkeep[7:4]),
    .mac_rx_tlast    (mac_rx_tlast[1]),
    .mac_rx_tuser    (mac_rx_tuser[1]),
    .mac_rx_tvalid   (mac_rx_tvalid[1]),
    .mac_tx_tdata    (mac_tx_tdata[63:32]),
    .mac_tx_tkeep    (mac_tx_tkeep[7:4]),
    .mac_tx_tlast    (mac_tx_tlast[1]),
    .mac_tx_tvalid   (mac_tx_tvalid[1]),
    .mac_tx_tready   (mac_tx_tready[1]),
    .local_ul_tdata  (slice_ul_tdata[255:128]),
    .local_ul_tkeep  (slice_ul_tkeep[31:16]),
    .local_ul_tlast  (slice_ul_tlast[1]),
    .local_ul_tdest  (slice_ul_tdest[13:7]),
    .local_ul_tuser  (slice_ul_tuser[65:33]),
    .local_ul_tvalid (slice_ul_tvalid[1]),
    .local_ul_tready (slice_ul_tready[1]),
    .local_dl_tdata  (slice_dl_tdata[255:128]),
    .local_dl_tkeep  (slice_dl_tkeep[31:16]),
    .local_dl_tlast  (slice_dl_tlast[1]),
    .local_dl_tuser  (slice_dl_tuser[15:8]),
    .local_dl_tvalid (slice_dl_tvalid[1]),
    .local_dl_tready (slice_dl_tready[1]),
    .tod             (slice_tod[127:64]),
    .timebase        (slice_timebase[95:48]),
    .ring_in_data    (link_data[31:16]),
    .ring_in_valid   (link_valid[1]),
    .ring_in_last    (link_last[1]),
    .ring_out_data   (link_in_data[47:32]),
    .ring_out_valid  (link_in_valid[2]),
    .ring_out_last   (link_in_last[2]),
    .bist_run        (slice_bist_run[1]),
    .bist_start      (slice_bist_start[1]),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[9:5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[31:16])
  );

  cfw_slice u_slice2 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd2),
    .mac_rx_tdata    (mac_rx_tdata[95:64]),
    .mac_rx_tkeep    (mac_rx_tkeep[11:8]),
    .mac_rx_tlast    (mac_rx_tlast[2]),
    .mac_rx_tuser    (mac_rx_tuser[2]),
    .mac_rx_tvalid   (mac_rx_tvalid[2]),
    .mac_tx_tdata    (mac_tx_tdata[95:64]),
    .mac_tx_tkeep    (mac_tx_tkeep[11:8]),
    .mac_tx_tlast    (mac_tx_tlast[2]),
    .mac_tx_tvalid   (mac_tx_tvalid[2]),
    .mac_tx_tready   (mac_tx_tready[2]),
    .local_ul_tdata  (slice_ul_tdata[383:256]),
    .local_ul_tkeep  (slice_ul_tkeep[47:32]),
    .local_ul_tlast  (slice_ul_tlast[2]),
    .local_ul_tdest  (slice_ul_tdest[20:14]),
    .local_ul_tuser  (slice_ul_tuser[98:66]),
    .local_ul_tvalid (slice_ul_tvalid[2]),
    .local_ul_tready (slice_ul_tready[2]),
    .local_dl_tdata  (slice_dl_tdata[383:256]),
    .local_dl_tkeep  (slice_dl_tkeep[47:32]),
    .local_dl_tlast  (slice_dl_tlast[2]),
    .local_dl_tuser  (slice_dl_tuser[23:16]),
    .local_dl_tvalid (slice_dl_tvalid[2]),
    .local_dl_tready (slice_dl_tready[2]),
    .tod             (slice_tod[191:128]),
    .timebase        (slice_timebase[143:96]),
    .ring_in_data    (link_data[47:32]),
    .ring_in_valid   (link_valid[2]),
    .ring_in_last    (link_last[2]),
    .ring_out_data   (link_in_data[63:48]),
    .ring_out_valid  (link_in_valid[3]),
    .ring_out_last   (link_in_last[3]),
    .bist_run        (slice_bist_run[2]),
    .bist_start      (slice_bist_start[2]),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[14:10]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[47:32])
  );

  cfw_slice u_slice3 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd3),
    .mac_rx_tdata    (mac_rx_tdata[127:96]),
    .mac_rx_tkeep    (mac_rx_tkeep[15:12]),
    .mac_rx_tlast    (mac_rx_tlast[3]),
    .mac_rx_tuser    (mac_rx_tuser[3]),
    .mac_rx_tvalid   (mac_rx_tvalid[3]),
    .mac_tx_tdata    (mac_tx_tdata[127:96]),
    .mac_tx_tkeep    (mac_tx_tkeep[15:12]),
    .mac_tx_tlast    (mac_tx_tlast[3]),
    .mac_tx_tvalid   (mac_tx_tvalid[3]),
    .mac_tx_tready   (mac_tx_tready[3]),
    .local_ul_tdata  (slice_ul_tdata[511:384]),
    .local_ul_tkeep  (slice_ul_tkeep[63:48]),
    .local_ul_tlast  (slice_ul_tlast[3]),
    .local_ul_tdest  (slice_ul_tdest[27:21]),
    .local_ul_tuser  (slice_ul_tuser[131:99]),
    .local_ul_tvalid (slice_ul_tvalid[3]),
    .local_ul_tready (slice_ul_tready[3]),
    .local_dl_tdata  (slice_dl_tdata[511:384]),
    .local_dl_tkeep  (slice_dl_tkeep[63:48]),
    .local_dl_tlast  (slice_dl_tlast[3]),
    .local_dl_tuser  (slice_dl_tuser[31:24]),
    .local_dl_tvalid (slice_dl_tvalid[3]),
    .local_dl_tready (slice_dl_tready[3]),
    .tod             (slice_tod[255:192]),
    .timebase        (slice_timebase[191:144]),
    .ring_in_data    (link_data[63:48]),
    .ring_in_valid   (link_valid[3]),
    .ring_in_last    (link_last[3]),
    .ring_out_data   (link_in_data[79:64]),
    .ring_out_valid  (link_in_valid[4]),
    .ring_out_last   (link_in_last[4]),
    .bist_run        (slice_bist_run[3]),
    .bist_start      (slice_bist_start[3]),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[19:15]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[63:48])
  );

  cfw_slice u_slice4 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd4),
    .mac_rx_tdata    (mac_rx_tdata[159:128]),
    .mac_rx_tkeep    (mac_rx_tkeep[19:16]),
    .mac_rx_tlast    (mac_rx_tlast[4]),
    .mac_rx_tuser    (mac_rx_tuser[4]),
    .mac_rx_tvalid   (mac_rx_tvalid[4]),
    .mac_tx_tdata    (mac_tx_tdata[159:128]),
    .mac_tx_tkeep    (mac_tx_tkeep[19:16]),
    .mac_tx_tlast    (mac_tx_tlast[4]),
    .mac_tx_tvalid   (mac_tx_tvalid[4]),
    .mac_tx_tready   (mac_tx_tready[4]),
    .local_ul_tdata  (slice_ul_tdata[639:512]),
    .local_ul_tkeep  (slice_ul_tkeep[79:64]),
    .local_ul_tlast  (slice_ul_tlast[4]),
    .local_ul_tdest  (slice_ul_tdest[34:28]),
    .local_ul_tuser  (slice_ul_tuser[164:132]),
    .local_ul_tvalid (slice_ul_tvalid[4]),
    .local_ul_tready (slice_ul_tready[4]),
    .local_dl_tdata  (slice_dl_tdata[639:512]),
    .local_dl_tkeep  (slice_dl_tkeep[79:64]),
    .local_dl_tlast  (slice_dl_tlast[4]),
    .local_dl_tuser  (slice_dl_tuser[39:32]),
    .local_dl_tvalid (slice_dl_tvalid[4]),
    .local_dl_tready (slice_dl_tready[4]),
    .tod             (slice_tod[319:256]),
    .timebase        (slice_timebase[239:192]),
    .ring_in_data    (link_data[79:64]),
    .ring_in_valid   (link_valid[4]),
    .ring_in_last    (link_last[4]),
    .ring_out_data   (link_in_data[95:80]),
    .ring_out_valid  (link_in_valid[5]),
    .ring_out_last   (link_in_last[5]),
    .bist_run        (slice_bist_run[4]),
    .bist_start      (slice_bist_start[4]),
    .bist_done       (slice_bist_done[4]),
    .bist_fail       (slice_bist_fail[24:20]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[79:64])
  );

  cfw_slice u_slice5 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .slice_id        (3'd5),
    .mac_rx_tdata    (mac_rx_tdata[191:160]),
    .mac_rx_tkeep    (mac_rx_tkeep[23:20]),
    .mac_rx_tlast    (mac_rx_tlast[5]),
    .mac_rx_tuser    (mac_rx_tuser[5]),
    .mac_rx_tvalid   (mac_rx_tvalid[5]),
    .mac_tx_tdata    (mac_tx_tdata[191:160]),
    .mac_tx_tkeep    (mac_tx_tkeep[23:20]),
    .mac_tx_tlast    (mac_tx_tlast[5]),
    .mac_tx_tvalid   (mac_tx_tvalid[5]),
    .mac_tx_tready   (mac_tx_tready[5]),
    .local_ul_tdata  (slice_ul_tdata[767:640]),
    .local_ul_tkeep  (slice_ul_tkeep[95:80]),
    .local_ul_tlast  (slice_ul_tlast[5]),
    .local_ul_tdest  (slice_ul_tdest[41:35]),
    .local_ul_tuser  (slice_ul_tuser[197:165]),
    .local_ul_tvalid (slice_ul_tvalid[5]),
    .local_ul_tready (slice_ul_tready[5]),
    .local_dl_tdata  (slice_dl_tdata[767:640]),
    .local_dl_tkeep  (slice_dl_tkeep[95:80]),
    .local_dl_tlast  (slice_dl_tlast[5]),
    .local_dl_tuser  (slice_dl_tuser[47:40]),
    .local_dl_tvalid (slice_dl_tvalid[5]),
    .local_dl_tready (slice_dl_tready[5]),
    .tod             (slice_tod[383:320]),
    .timebase        (slice_timebase[287:240]),
    .ring_in_data    (link_data[95:80]),
    .ring_in_valid   (link_valid[5]),
    .ring_in_last    (link_last[5]),
    .ring_out_data   (link_in_data[111:96]),
    .ring_out_valid  (link_in_valid[6]),
    .ring_out_last   (link_in_last[6]),
    .bist_run        (slice_bist_run[5]),
    .bist_start      (slice_bist_start[5]),
    .bist_done       (slice_bist_done[5]),
    .bist_fail       (slice_bist_fail[29:25]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (slice_scan_out[95:80])
  );

endmodule

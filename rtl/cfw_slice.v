// Fronthaul chain slice

module cfw_slice #(
  parameter MATCH_ENTRIES = 24
) (
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,
  input  wire [2:0]   slice_id,

  input  wire [31:0]  mac_rx_tdata,
  input  wire [3:0]   mac_rx_tkeep,
  input  wire         mac_rx_tlast,
  input  wire         mac_rx_tuser,
  input  wire         mac_rx_tvalid,

  output wire [31:0]  mac_tx_tdata,
  output wire [3:0]   mac_tx_tkeep,
  output wire         mac_tx_tlast,
  output wire         mac_tx_tvalid,
  input  wire         mac_tx_tready,

  input  wire [127:0] local_ul_tdata,
  input  wire [15:0]  local_ul_tkeep,
  input  wire         local_ul_tlast,
  input  wire [6:0]   local_ul_tdest,
  input  wire [32:0]  local_ul_tuser,
  input  wire         local_ul_tvalid,
  output wire         local_ul_tready,

  output wire [127:0] local_dl_tdata,
  output wire [15:0]  local_dl_tkeep,
  output wire         local_dl_tlast,
  output wire [7:0]   local_dl_tuser,
  output wire         local_dl_tvalid,
  input  wire         local_dl_tready,

  input  wire [63:0]  tod,
  input  wire [47:0]  timebase,

  input  wire [15:0]  ring_in_data,
  input  wire         ring_in_valid,
  input  wire         ring_in_last,
  output wire [15:0]  ring_out_data,
  output wire         ring_out_valid,
  output wire         ring_out_last,

  input  wire         bist_run,
  input  wire         bist_start,
  output wire         bist_done,
  output wire [4:0]   bist_fail,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Resets
  wire core_reset;
  wire ring_reset;

  cfw_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  cfw_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Register the BIST controls at the port
  reg bist_run_q;
  reg bist_start_q;
  reg path_reset;

  always @(posedge core_clk) begin
    if (core_reset) begin
      bist_run_q   <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_run_q   <= bist_run;
      bist_start_q <= bist_start;
    end
  end

  // Register the time inputs at the port
  reg [63:0] tod_q;
  reg [47:0] timebase_q;

  always @(posedge core_clk) begin
    tod_q      <= tod;
    timebase_q <= timebase;
  end

  // Hold the data path in reset during BIST
  always @(posedge core_clk) begin
    path_reset <= core_reset | bist_run_q;
  end

  // Register access
  wire        reg_valid;
  wire        reg_write;
  wire [10:0] reg_address;
  wire [31:0] reg_write_data;
  wire        reg_done;
  wire [31:0] reg_read_data;

  cfw_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .node_id        (slice_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  wire [17*MATCH_ENTRIES-1:0] cfg_match_key;
  wire [17*MATCH_ENTRIES-1:0] cfg_match_mask;
  wire [2*MATCH_ENTRIES-1:0]  cfg_match_action;
  wire [MATCH_ENTRIES-1:0]    cfg_match_enable;
  wire                        cfg_gate_enable;
  wire [8*32-1:0]             cfg_gcl_interval;
  wire [8*17-1:0]             cfg_gcl_mask;
  wire [31:0]                 cfg_gcl_cycle;
  wire [3:0]                  cfg_gcl_length;
  wire [63:0]                 cfg_gcl_base;
  wire [16*10-1:0]            cfg_queue_line_base;
  wire [16*11-1:0]            cfg_queue_line_count;
  wire [16*7-1:0]             cfg_queue_desc_base;
  wire [16*8-1:0]             cfg_queue_desc_count;
  wire [29:0]                 cfg_head_limit;

  wire ev_rx_frame;
  wire ev_rx_fcs_error;
  wire ev_rx_fragment;
  wire ev_transit_frame;
  wire ev_transit_drop;
  wire ev_transit_cut;
  wire ev_discard;
  wire ev_dl_frame;
  wire ev_dl_truncated;
  wire ev_ul_packet;
  wire ev_ul_drop;
  wire ev_ul_fragment;
  wire ev_ul_sent;
  wire ev_head_expired;
  wire ev_ptp_update;

  wire [16*11-1:0] sts_queue_lines;
  wire [16*8-1:0]  sts_queue_descs;
  wire [15:0]      sts_queue_head;
  wire             sts_gate_running;
  wire [2:0]       sts_gate_entry;

  cfw_regs #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_regs (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .slice_id             (slice_id),
    .path_reset           (path_reset),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_done             (reg_done),
    .reg_read_data        (reg_read_data),
    .cfg_match_key        (cfg_match_key),
    .cfg_match_mask       (cfg_match_mask),
    .cfg_match_action     (cfg_match_action),
    .cfg_match_enable     (cfg_match_enable),
    .cfg_gate_enable      (cfg_gate_enable),
    .cfg_gcl_interval     (cfg_gcl_interval),
    .cfg_gcl_mask         (cfg_gcl_mask),
    .cfg_gcl_cycle        (cfg_gcl_cycle),
    .cfg_gcl_length       (cfg_gcl_length),
    .cfg_gcl_base         (cfg_gcl_base),
    .cfg_queue_line_base  (cfg_queue_line_base),
    .cfg_queue_line_count (cfg_queue_line_count),
    .cfg_queue_desc_base  (cfg_queue_desc_base),
    .cfg_queue_desc_count (cfg_queue_desc_count),
    .cfg_head_limit       (cfg_head_limit),
    .ev_rx_frame          (ev_rx_frame),
    .ev_rx_fcs_error      (ev_rx_fcs_error),
    .ev_rx_fragment       (ev_rx_fragment),
    .ev_transit_frame     (ev_transit_frame),
    .ev_transit_drop      (ev_transit_drop),
    .ev_transit_cut       (ev_transit_cut),
    .ev_discard           (ev_discard),
    .ev_dl_frame          (ev_dl_frame),
    .ev_dl_truncated      (ev_dl_truncated),
    .ev_ul_packet         (ev_ul_packet),
    .ev_ul_drop           (ev_ul_drop),
    .ev_ul_fragment       (ev_ul_fragment),
    .ev_ul_sent           (ev_ul_sent),
    .ev_head_expired      (ev_head_expired),
    .ev_ptp_update        (ev_ptp_update),
    .sts_queue_lines      (sts_queue_lines),
    .sts_queue_descs      (sts_queue_descs),
    .sts_queue_head       (sts_queue_head),
    .sts_gate_running     (sts_gate_running),
    .sts_gate_entry       (sts_gate_entry)
  );

  // Receive, parse and match
  wire        lookup_valid;
  wire        lookup_key_valid;
  wire [16:0] lookup_key;
  wire        rx_valid;
  wire [31:0] rx_data;
  wire [1:0]  rx_count;
  wire        rx_first;
  wire        rx_last;
  wire        rx_bad;
  wire        rx_ptp;
  wire        rx_vlan;
  wire        rx_active;
  wire        record_push;
  wire        record_update;
  wire [63:0] record_correction;
  wire [63:0] record_time;

  cfw_rx_parse u_rx_parse (
    .core_clk          (core_clk),
    .path_reset        (path_reset),
    .mac_rx_tdata      (mac_rx_tdata),
    .mac_rx_tkeep      (mac_rx_tkeep),
    .mac_rx_tlast      (mac_rx_tlast),
    .mac_rx_tuser      (mac_rx_tuser),
    .mac_rx_tvalid     (mac_rx_tvalid),
    .timebase          (timebase_q),
    .lookup_valid      (lookup_valid),
    .lookup_key_valid  (lookup_key_valid),
    .lookup_key        (lookup_key),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_count          (rx_count),
    .rx_first          (rx_first),
    .rx_last           (rx_last),
    .rx_bad            (rx_bad),
    .rx_ptp            (rx_ptp),
    .rx_vlan           (rx_vlan),
    .rx_active         (rx_active),
    .record_push       (record_push),
    .record_update     (record_update),
    .record_correction (record_correction),
    .record_time       (record_time),
    .ev_rx_frame       (ev_rx_frame),
    .ev_rx_fcs_error   (ev_rx_fcs_error),
    .ev_rx_fragment    (ev_rx_fragment)
  );

  wire       decision_valid;
  wire [1:0] decision_action;
  wire [5:0] decision_index;

  cfw_match #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_match (
    .core_clk         (core_clk),
    .path_reset       (path_reset),
    .lookup_valid     (lookup_valid),
    .lookup_key_valid (lookup_key_valid),
    .lookup_key       (lookup_key),
    .cfg_match_key    (cfg_match_key),
    .cfg_match_mask   (cfg_match_mask),
    .cfg_match_action (cfg_match_action),
    .cfg_match_enable (cfg_match_enable),
    .decision_valid   (decision_valid),
    .decision_action  (decision_action),
    .decision_index   (decision_index),
    .ev_discard       (ev_discard)
  );

  // Transit buffer
  wire        fifo_valid;
  wire [31:0] fifo_data;
  wire [1:0]  fifo_count;
  wire        fifo_first;
  wire        fifo_last;
  wire        fifo_bad;
  wire        fifo_ptp;
  wire        fifo_vlan;
  wire        fifo_cut;
  wire        fifo_pop;
  wire        record_valid;
  wire        record_head_update;
  wire [63:0] record_head_correction;
  wire [63:0] record_head_time;
  wire        record_pop;
  wire [6:0]  fifo_free;
  wire        transit_busy;
  wire        egress_empty;

  cfw_transit_fifo u_transit_fifo (
    .core_clk               (core_clk),
    .path_reset             (path_reset),
    .scan_en                (scan_en),
    .rx_valid               (rx_valid),
    .rx_data                (rx_data),
    .rx_count               (rx_count),
    .rx_first               (rx_first),
    .rx_last                (rx_last),
    .rx_bad                 (rx_bad),
    .rx_ptp                 (rx_ptp),
    .rx_vlan                (rx_vlan),
    .rx_active              (rx_active),
    .decision_valid         (decision_valid),
    .decision_action        (decision_action),
    .record_push            (record_push),
    .record_update          (record_update),
    .record_correction      (record_correction),
    .record_time            (record_time),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
    .fifo_count             (fifo_count),
    .fifo_first             (fifo_first),
    .fifo_last              (fifo_last),
    .fifo_bad               (fifo_bad),
    .fifo_ptp               (fifo_ptp),
    .fifo_vlan              (fifo_vlan),
    .fifo_cut               (fifo_cut),
    .fifo_pop               (fifo_pop),
    .record_valid           (record_valid),
    .record_head_update     (record_head_update),
    .record_head_correction (record_head_correction),
    .record_head_time       (record_head_time),
    .record_pop             (record_pop),
    .fifo_free              (fifo_free),
    .transit_busy           (transit_busy),
    .ev_transit_drop        (ev_transit_drop),
    .ev_transit_cut         (ev_transit_cut)
  );

  // Local downlink
  cfw_local_dl u_local_dl (
    .core_clk        (core_clk),
    .path_reset      (path_reset),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_count        (rx_count),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_bad          (rx_bad),
    .decision_valid  (decision_valid),
    .decision_action (decision_action),
    .decision_index  (decision_index),
    .local_dl_tdata  (local_dl_tdata),
    .local_dl_tkeep  (local_dl_tkeep),
    .local_dl_tlast  (local_dl_tlast),
    .local_dl_tuser  (local_dl_tuser),
    .local_dl_tvalid (local_dl_tvalid),
    .local_dl_tready (local_dl_tready),
    .ev_dl_frame     (ev_dl_frame),
    .ev_dl_truncated (ev_dl_truncated)
  );

  // Gate control list
  wire [15:0]     gate_open;
  wire [16*20-1:0] gate_left;
  wire            prot_open;
  wire [19:0]     prot_left;

  cfw_gate u_gate (
    .core_clk         (core_clk),
    .path_reset       (path_reset),
    .tod              (tod_q),
    .cfg_gate_enable  (cfg_gate_enable),
    .cfg_gcl_interval (cfg_gcl_interval),
    .cfg_gcl_mask     (cfg_gcl_mask),
    .cfg_gcl_cycle    (cfg_gcl_cycle),
    .cfg_gcl_length   (cfg_gcl_length),
    .cfg_gcl_base     (cfg_gcl_base),
    .gate_open        (gate_open),
    .gate_left        (gate_left),
    .prot_open        (prot_open),
    .prot_left        (prot_left),
    .sts_gate_running (sts_gate_running),
    .sts_gate_entry   (sts_gate_entry)
  );

  // Local uplink store
  wire         line_free_valid;
  wire [3:0]   line_free_queue;
  wire [10:0]  line_free_count;
  wire [175:0] line_used;
  wire [127:0] desc_used;
  wire         desc_free_valid;
  wire [3:0]   desc_free_queue;
  wire         commit_valid;
  wire [3:0]   commit_queue;
  wire [63:0]  commit_descriptor;
  wire         line_write;
  wire [9:0]   line_write_address;
  wire [127:0] line_write_data;

  cfw_local_ul u_local_ul (
    .core_clk             (core_clk),
    .path_reset           (path_reset),
    .scan_en              (scan_en),
    .slice_id             (slice_id),
    .local_ul_tdata       (local_ul_tdata),
    .local_ul_tkeep       (local_ul_tkeep),
    .local_ul_tlast       (local_ul_tlast),
    .local_ul_tdest       (local_ul_tdest),
    .local_ul_tuser       (local_ul_tuser),
    .local_ul_tvalid      (local_ul_tvalid),
    .local_ul_tready      (local_ul_tready),
    .cfg_queue_line_base  (cfg_queue_line_base),
    .cfg_queue_line_count (cfg_queue_line_count),
    .cfg_queue_desc_count (cfg_queue_desc_count),
    .desc_used            (desc_used),
    .desc_free_valid      (desc_free_valid),
    .desc_free_queue      (desc_free_queue),
    .line_free_valid      (line_free_valid),
    .line_free_queue      (line_free_queue),
    .line_free_count      (line_free_count),
    .line_used            (line_used),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_descriptor    (commit_descriptor),
    .line_write           (line_write),
    .line_write_address   (line_write_address),
    .line_write_data      (line_write_data),
    .ev_ul_packet         (ev_ul_packet),
    .ev_ul_drop           (ev_ul_drop),
    .ev_ul_fragment       (ev_ul_fragment)
  );

  // Queues and heads
  wire         pick_valid;
  wire         local_start;
  wire [3:0]   offer_queue;
  wire         read_done;
  wire [3:0]   read_done_queue;
  wire [10:0]  read_done_lines;
  wire [15:0]  head_ready;
  wire [511:0] head_deadline;
  wire [207:0] head_need_time;
  wire [111:0] head_need_room;
  wire [159:0] head_line;
  wire [223:0] head_length;
  wire [15:0]  head_change;
  wire         desc_enable;
  wire         desc_write;
  wire [6:0]   desc_address;
  wire [63:0]  desc_write_data;
  wire [63:0]  desc_read_data;

  cfw_queue_mgr u_queue_mgr (
    .core_clk             (core_clk),
    .path_reset           (path_reset),
    .scan_en              (scan_en),
    .cfg_queue_desc_base  (cfg_queue_desc_base),
    .cfg_queue_desc_count (cfg_queue_desc_count),
    .cfg_head_limit       (cfg_head_limit),
    .tod                  (tod_q[31:0]),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_descriptor    (commit_descriptor),
    .desc_used            (desc_used),
    .line_used            (line_used),
    .line_free_valid      (line_free_valid),
    .line_free_queue      (line_free_queue),
    .line_free_count      (line_free_count),
    .desc_free_valid      (desc_free_valid),
    .desc_free_queue      (desc_free_queue),
    .local_start          (local_start),
    .offer_queue          (offer_queue),
    .read_done            (read_done),
    .read_done_queue      (read_done_queue),
    .read_done_lines      (read_done_lines),
    .head_ready           (head_ready),
    .head_deadline        (head_deadline),
    .head_need_time       (head_need_time),
    .head_need_room       (head_need_room),
    .head_line            (head_line),
    .head_length          (head_length),
    .head_change          (head_change),
    .desc_enable          (desc_enable),
    .desc_write           (desc_write),
    .desc_address         (desc_address),
    .desc_write_data      (desc_write_data),
    .desc_read_data       (desc_read_data),
    .ev_head_expired      (ev_head_expired),
    .sts_queue_lines      (sts_queue_lines),
    .sts_queue_descs      (sts_queue_descs),
    .sts_queue_head       (sts_queue_head)
  );

  // Earliest-deadline pick
  wire       cand_valid;
  wire [3:0] cand_queue;

  cfw_edf_pick u_edf_pick (
    .core_clk       (core_clk),
    .path_reset     (path_reset),
    .head_ready     (head_ready),
    .head_deadline  (head_deadline),
    .head_need_time (head_need_time),
    .head_need_room (head_need_room),
    .gate_open      (gate_open),
    .gate_left      (gate_left),
    .prot_open      (prot_open),
    .prot_left      (prot_left),
    .cand_valid     (cand_valid),
    .cand_queue     (cand_queue)
  );

  // Local packet read
  wire [31:0]  local_tdata;
  wire [3:0]   local_tkeep;
  wire         local_tlast;
  wire         local_tvalid;
  wire         local_tready;
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [127:0] bank_write_data;
  wire [511:0] bank_read_data;

  cfw_local_read u_local_read (
    .core_clk             (core_clk),
    .path_reset           (path_reset),
    .scan_en              (scan_en),
    .cfg_queue_line_base  (cfg_queue_line_base),
    .cfg_queue_line_count (cfg_queue_line_count),
    .cand_valid           (cand_valid),
    .cand_queue           (cand_queue),
    .head_ready           (head_ready),
    .head_change          (head_change),
    .head_line            (head_line),
    .head_length          (head_length),
    .pick_valid           (pick_valid),
    .offer_queue          (offer_queue),
    .local_start          (local_start),
    .local_tdata          (local_tdata),
    .local_tkeep          (local_tkeep),
    .local_tlast          (local_tlast),
    .local_tvalid         (local_tvalid),
    .local_tready         (local_tready),
    .read_done            (read_done),
    .read_done_queue      (read_done_queue),
    .read_done_lines      (read_done_lines),
    .line_write           (line_write),
    .line_write_address   (line_write_address),
    .line_write_data      (line_write_data),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data)
  );

  // Merge and egress
  wire        merge_valid;
  wire [31:0] merge_data;
  wire [1:0]  merge_count;
  wire        merge_first;
  wire        merge_last;
  wire        merge_bad;
  wire        merge_ptp;
  wire        merge_vlan;
  wire        merge_cut;
  wire        merge_local;
  wire [3:0]  merge_index;
  wire        egress_take;
  wire        tx_local_done;

  cfw_merge u_merge (
    .core_clk      (core_clk),
    .path_reset    (path_reset),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_count    (fifo_count),
    .fifo_first    (fifo_first),
    .fifo_last     (fifo_last),
    .fifo_bad      (fifo_bad),
    .fifo_ptp      (fifo_ptp),
    .fifo_vlan     (fifo_vlan),
    .fifo_cut      (fifo_cut),
    .fifo_pop      (fifo_pop),
    .pick_valid    (pick_valid),
    .transit_busy  (transit_busy),
    .egress_empty  (egress_empty),
    .local_start   (local_start),
    .local_tdata   (local_tdata),
    .local_tkeep   (local_tkeep),
    .local_tlast   (local_tlast),
    .local_tvalid  (local_tvalid),
    .local_tready  (local_tready),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .merge_count   (merge_count),
    .merge_first   (merge_first),
    .merge_last    (merge_last),
    .merge_bad     (merge_bad),
    .merge_ptp     (merge_ptp),
    .merge_vlan    (merge_vlan),
    .merge_cut     (merge_cut),
    .merge_local   (merge_local),
    .merge_index   (merge_index),
    .egress_take   (egress_take),
    .tx_local_done (tx_local_done),
    .ev_ul_sent    (ev_ul_sent)
  );

  cfw_egress u_egress (
    .core_clk               (core_clk),
    .path_reset             (path_reset),
    .timebase               (timebase_q),
    .merge_valid            (merge_valid),
    .merge_data             (merge_data),
    .merge_count            (merge_count),
    .merge_first            (merge_first),
    .merge_last             (merge_last),
    .merge_bad              (merge_bad),
    .merge_ptp              (merge_ptp),
    .merge_vlan             (merge_vlan),
    .merge_cut              (merge_cut),
    .merge_local            (merge_local),
    .merge_index            (merge_index),
    .egress_take            (egress_take),
    .record_valid           (record_valid),
    .record_head_update     (record_head_update),
    .record_head_correction (record_head_correction),
    .record_head_time       (record_head_time),
    .record_pop             (record_pop),
    .mac_tx_tdata           (mac_tx_tdata),
    .mac_tx_tkeep           (mac_tx_tkeep),
    .mac_tx_tlast           (mac_tx_tlast),
    .mac_tx_tvalid          (mac_tx_tvalid),
    .mac_tx_tready          (mac_tx_tready),
    .egress_empty           (egress_empty),
    .tx_local_done          (tx_local_done),
    .ev_transit_frame       (ev_transit_frame),
    .ev_ptp_update          (ev_ptp_update)
  );

  // Memory BIST
  wire         bist_select;
  wire         bist_enable;
  wire         bist_desc_enable;
  wire         bist_write;
  wire [7:0]   bist_address;
  wire [127:0] bist_write_data;

  cfw_mbist u_mbist (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .bist_run         (bist_run_q),
    .bist_start       (bist_start_q),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_desc_enable (bist_desc_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bank_read_data   (bank_read_data),
    .desc_read_data   (desc_read_data)
  );

  // Queue banks
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      cfw_sram_256x128 u_sram (
        .clk             (core_clk),
        .test_mode       (test_mode),
        .bist_select     (bist_select),
        .enable          (bank_enable[bank]),
        .write           (bank_write[bank]),
        .address         (bank_address[8*bank +: 8]),
        .write_data      (bank_write_data),
        .read_data       (bank_read_data[128*bank +: 128]),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data)
      );
    end
  endgenerate

  // Descriptor store
  cfw_sram_128x64 u_desc_sram (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .bist_select     (bist_select),
    .enable          (desc_enable),
    .write           (desc_write),
    .address         (desc_address),
    .write_data      (desc_write_data),
    .read_data       (desc_read_data),
    .bist_enable     (bist_desc_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address[6:0]),
    .bist_write_data (bist_write_data[63:0])
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule

// Peony-CFW top testbench

`timescale 1ns/1ps

module cfw_top_tb;
  import cfw_model_pkg::*;

  // Tasks drive the design with nonblocking assignments right after a clock edge
  /* verilator lint_off INITIALDLY */

  localparam int PORTS = 6;
  localparam int TOP = 6;
  localparam int unsigned IDCODE = 32'h1CF0_0001;
  localparam longint TOD_STEP = 55924;
  localparam int LATENCY_LIMIT = 16;
  localparam int DL_STALL_LIMIT = 90;

  // Frame kinds
  localparam int KIND_PLAIN = cfw_tb_pkg::FRAME_PLAIN;
  localparam int KIND_ECPRI = cfw_tb_pkg::FRAME_ECPRI;
  localparam int KIND_ROE = cfw_tb_pkg::FRAME_IEEE1914;
  localparam int KIND_PTP = cfw_tb_pkg::FRAME_PTP;
  localparam int KIND_PTP_UDP = cfw_tb_pkg::FRAME_PTP_UDP;

  // MAC transmit pacing
  localparam int READY_LINE = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;

  // Match actions
  localparam int ACTION_TRANSIT = 0;
  localparam int ACTION_LOCAL = 1;
  localparam int ACTION_DISCARD = 2;
  localparam int ACTION_RESERVED = 3;

  // Slice registers
  localparam int ID = 'h000;
  localparam int CONTROL = 'h004;
  localparam int STATUS = 'h008;
  localparam int HEAD_LIMIT = 'h00C;
  localparam int RX_FRAMES = 'h040;
  localparam int RX_FCS_ERRORS = 'h044;
  localparam int RX_FRAGMENTS = 'h048;
  localparam int TRANSIT_FRAMES = 'h04C;
  localparam int TRANSIT_DROPS = 'h050;
  localparam int TRANSIT_CUTS = 'h054;
  localparam int DISCARDS = 'h058;
  localparam int DL_FRAMES = 'h05C;
  localparam int DL_TRUNCATED = 'h060;
  localparam int UL_PACKETS = 'h064;
  localparam int UL_DROPS = 'h068;
  localparam int UL_FRAGMENTS = 'h06C;
  localparam int UL_SENT = 'h070;
  localparam int HEAD_EXPIRED = 'h074;
  localparam int PTP_UPDATES = 'h078;
  localparam int MATCH_KEY = 'h100;
  localparam int MATCH_MASK = 'h104;
  localparam int QUEUE_LINES = 'h400;
  localparam int QUEUE_DESCS = 'h404;
  localparam int QUEUE_STATUS = 'h480;
  localparam int GCL_INTERVAL = 'h500;
  localparam int GCL_MASK = 'h504;
  localparam int GCL_CYCLE = 'h580;
  localparam int GCL_LENGTH = 'h584;
  localparam int GCL_BASE_LO = 'h588;
  localparam int GCL_BASE_HI = 'h58C;

  // Top registers
  localparam int TOD_INCREMENT = 'h004;
  localparam int TOD_SET_LO = 'h008;
  localparam int TOD_SET_HI = 'h00C;
  localparam int TOD_ADJUST = 'h010;
  localparam int TOD_COMMAND = 'h014;
  localparam int TOD_READ_LO = 'h018;
  localparam int TOD_READ_HI = 'h01C;
  localparam int UL_MISROUTED = 'h020;

  // JTAG instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.853333;
  int failures;
  longint cycle;
  event core_tick;

  // Clocks
  logic core_clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  bit core_clock_on = 1;
  bit tck_on = 1;
  bit tck_hold = 0;
  bit tck_held = 0;
  event tck_resume;

  // The period comes from a plusarg, so Verilator cannot see that it is never zero
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || core_clk)
        core_clk = ~core_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // With tck_hold set and tck_on clear, tck parks low until tck_resume, and rises 5 ns after it
  initial begin
    #3.1;
    forever begin
      #5.0;
      if (tck_on || tck)
        tck = ~tck;
      else if (tck_hold) begin
        tck_held = 1;
        @(tck_resume);
        tck_held = 0;
      end
    end
  end

  // Design under test. The resets fall 1 ps after time 0, so that their asynchronous assertion
  // acts at power-up as in silicon: a reset that starts low has no edge, and a simulation started
  // from random register values would then assert it only at the first clock edge
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic trst_n = 1;
  initial #0.001 {core_rst_n, ring_rst_n, trst_n} = 3'b000;
  logic [191:0] mac_rx_tdata;
  logic [23:0] mac_rx_tkeep;
  logic [5:0] mac_rx_tlast;
  logic [5:0] mac_rx_tuser;
  logic [5:0] mac_rx_tvalid;
  logic [191:0] mac_tx_tdata;
  logic [23:0] mac_tx_tkeep;
  logic [5:0] mac_tx_tlast;
  logic [5:0] mac_tx_tvalid;
  logic [5:0] mac_tx_tready;
  logic [127:0] local_ul_tdata;
  logic [15:0] local_ul_tkeep;
  logic local_ul_tlast;
  logic [6:0] local_ul_tdest;
  logic [32:0] local_ul_tuser;
  logic local_ul_tvalid;
  logic local_ul_tready;
  logic [127:0] local_dl_tdata;
  logic [15:0] local_dl_tkeep;
  logic local_dl_tlast;
  logic [2:0] local_dl_tdest;
  logic [7:0] local_dl_tuser;
  logic local_dl_tvalid;
  logic local_dl_tready;
  logic [263:0] sample_in;
  logic [263:0] sample_out;
  logic ring_psel = 0;
  logic ring_penable = 0;
  logic ring_pwrite = 0;
  logic [15:0] ring_paddr = 0;
  logic [31:0] ring_pwdata = 0;
  logic [31:0] ring_prdata;
  logic ring_pready;
  logic ring_pslverr;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  cfw_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .trst_n(trst_n),
    .mac_rx_tdata(mac_rx_tdata),
    .mac_rx_tkeep(mac_rx_tkeep),
    .mac_rx_tlast(mac_rx_tlast),
    .mac_rx_tuser(mac_rx_tuser),
    .mac_rx_tvalid(mac_rx_tvalid),
    .mac_tx_tdata(mac_tx_tdata),
    .mac_tx_tkeep(mac_tx_tkeep),
    .mac_tx_tlast(mac_tx_tlast),
    .mac_tx_tvalid(mac_tx_tvalid),
    .mac_tx_tready(mac_tx_tready),
    .local_ul_tdata(local_ul_tdata),
    .local_ul_tkeep(local_ul_tkeep),
    .local_ul_tlast(local_ul_tlast),
    .local_ul_tdest(local_ul_tdest),
    .local_ul_tuser(local_ul_tuser),
    .local_ul_tvalid(local_ul_tvalid),
    .local_ul_tready(local_ul_tready),
    .local_dl_tdata(local_dl_tdata),
    .local_dl_tkeep(local_dl_tkeep),
    .local_dl_tlast(local_dl_tlast),
    .local_dl_tdest(local_dl_tdest),
    .local_dl_tuser(local_dl_tuser),
    .local_dl_tvalid(local_dl_tvalid),
    .local_dl_tready(local_dl_tready),
    .sample_in(sample_in),
    .sample_out(sample_out),
    .ring_psel(ring_psel),
    .ring_penable(ring_penable),
    .ring_pwrite(ring_pwrite),
    .ring_paddr(ring_paddr),
    .ring_pwdata(ring_pwdata),
    .ring_prdata(ring_prdata),
    .ring_pready(ring_pready),
    .ring_pslverr(ring_pslverr),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error reporting
  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (failures == 25) begin
      $display("stopping after %0d errors", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // tdo changes on falling tck edges, so it must never move on a rising one
  realtime tck_rise_time = -1.0;

  always @(posedge tck)
    tck_rise_time = $realtime;

  always @(tdo)
    if ($realtime == tck_rise_time)
      fail($sformatf("tdo changed to %b on a rising tck edge", tdo));

  // Frames and packets
  class Frame;
    octets_t data;
    int port;
    int queue;
    int number;
    route_t route;
    int entry;
    bit bad_fcs;
    bit ptp_event;
    int correction_at = -1;
    int phase = -1;
    longint not_before;
    bit optional;
    bit never;
    string never_reason;
    bit may_truncate;
    bit may_cut;
    longint forbid_from = -1;
    longint rx_cycle = -1;
    longint done_cycle = -1;
    longint tx_cycle = -1;
    longint residence = -1;
    bit seen;
    bit written_off;
    bit [31:0] deadline;
  endclass

  // Keep every per-port list in an object of its own, because the simulator (5.046) mishandles a
  // queue reached through a variable array index: pop_front and delete(index) empty it, and
  // writes in a foreach over it are lost
  class FrameList;
    Frame items[$];
    int skipped[$];
    int lost;

    function void push(Frame f);
      items.push_back(f);
    endfunction

    function void push_first(Frame f);
      items.push_front(f);
    endfunction

    function Frame pop();
      return items.pop_front();
    endfunction

    function Frame head();
      return items.size() > 0 ? items[0] : null;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int count(bit include_optional);
      int total = 0;
      foreach (items[i])
        total += include_optional || !items[i].optional;
      return total;
    endfunction

    function void mark_optional();
      foreach (items[i])
        items[i].optional = 1;
    endfunction

    // Take out the frame with this number; skipped lists the frames before it that were owed
    function Frame take(int number);
      int found = -1;
      Frame f;
      skipped.delete();
      lost = 0;
      foreach (items[i])
        if (items[i].number == number) begin
          found = i;
          break;
        end
      if (found < 0)
        return null;
      for (int i = 0; i < found; i++) begin
        f = items.pop_front();
        if (f.optional)
          lost++;
        else
          skipped.push_back(f.number);
      end
      return items.pop_front();
    endfunction

    // Number of the first frame shorter than bytes, or -1
    function int first_shorter(int bytes);
      foreach (items[i])
        if (items[i].data.size() < bytes)
          return items[i].number;
      return -1;
    endfunction

    // Packets taken whole must not leave after from; returns them for the bookkeeping
    function void forbid_whole(longint from, ref Frame forbidden[$]);
      foreach (items[i])
        if (items[i].done_cycle >= 0 && items[i].forbid_from < 0) begin
          items[i].forbid_from = from;
          forbidden.push_back(items[i]);
        end
    endfunction
  endclass

  class ByteList;
    octets_t bytes;

    function void add(bit [7:0] value);
      bytes.push_back(value);
    endfunction

    function int size();
      return bytes.size();
    endfunction

    function octets_t copy();
      return bytes;
    endfunction

    function void clear();
      bytes.delete();
    endfunction
  endclass

  // Frames seen at one mac_tx, for the throughput figure
  class StartLog;
    longint start[$];
    int length[$];
    bit is_local[$];

    function void add(longint at, int bytes, bit from_queue);
      start.push_back(at);
      length.push_back(bytes);
      is_local.push_back(from_queue);
    endfunction

    // Frames that started later than the MAC's pacing allowed, and the cycles lost before them
    function void late_starts(longint from, int count, output int late, output int late_local,
                              output real lost, output longint first_late);
      int first = -1;
      first_late = -1;
      late = 0;
      late_local = 0;
      lost = 0;
      foreach (start[i])
        if (start[i] >= from) begin
          first = i;
          break;
        end
      if (first < 0 || start.size() < first + count + 1)
        return;
      for (int i = first; i < first + count; i++) begin
        real extra = real'(start[i+1] - start[i]) - 1.5 * real'((length[i] + 3) / 4) - 7.5;
        if (extra >= 1.0) begin
          if (late == 0)
            first_late = start[i+1];
          late++;
          late_local += is_local[i+1];
          lost += extra;
        end
      end
    endfunction

    function int count_from(longint from);
      int total = 0;
      foreach (start[i])
        total += start[i] >= from;
      return total;
    endfunction

    // Rate in Gbps over count frames from the first start at or after from, preamble and gap
    // included; 0 when there are too few
    function real rate(longint from, int count, real period, output real local_percent);
      int first = -1;
      longint bytes = 0;
      longint local_bytes = 0;
      local_percent = 0;
      foreach (start[i])
        if (start[i] >= from) begin
          first = i;
          break;
        end
      if (first < 0 || start.size() < first + count + 1)
        return 0;
      for (int i = first; i < first + count; i++) begin
        bytes += longint'(length[i]) + 20;
        if (is_local[i])
          local_bytes += longint'(length[i]) + 20;
      end
      local_percent = 100.0 * real'(local_bytes) / real'(bytes);
      return 8.0 * real'(bytes) / (real'(start[first + count] - start[first]) * period);
    endfunction
  endclass

  int frame_number[PORTS];
  int packet_number[8];

  // Tag the destination address with origin, port and number; the first beat then tells
  // a local packet from a transit frame
  function automatic void tag_frame(Frame f, bit [7:0] origin, int port, int which);
    f.data[0] = 8'h02;
    f.data[1] = origin;
    f.data[2] = 8'(port);
    f.data[3] = 8'(which);
    f.data[4] = 8'(f.number >> 8);
    f.data[5] = 8'(f.number);
  endfunction

  // Ingress frame with its FCS; a bad FCS has one bit flipped
  function automatic Frame ingress_frame(int port, int kind, int length, bit vlan, int id,
                                         int message, bit bad_fcs);
    Frame f = new();
    header_t header;
    cfw_tb_pkg::frame_spec_t spec;
    f.port = port;
    f.number = frame_number[port];
    frame_number[port]++;
    f.bad_fcs = bad_fcs;
    spec = cfw_tb_pkg::frame_spec(cfw_tb_pkg::frame_kind_t'(kind), length, f.number, vlan, 16'(id), 8'(message));
    spec.correction = {16'h0, 16'($urandom), 32'($urandom)};
    f.data = cfw_tb_pkg::build_frame(spec);
    tag_frame(f, "R", port, kind);
    f.data = with_fcs(f.data, 0);
    if (bad_fcs)
      f.data[length - 2] ^= 8'h10;
    header = parse(f.data);
    f.ptp_event = header.ptp_event;
    f.correction_at = header.correction_at;
    return f;
  endfunction

  // Frame of a single 4-byte beat, too short for a header or the tag, whose FCS bytes are wrong
  function automatic Frame single_beat_frame(int port);
    Frame f = new();
    f.port = port;
    f.number = frame_number[port];
    frame_number[port]++;
    f.data = '{8'hA5, 8'(port), 8'(f.number), 8'h3C};
    f.bad_fcs = 1;
    return f;
  endfunction

  // Uplink packet; its FCS bytes are left wrong because the slice replaces them
  function automatic Frame uplink_packet(int slice, int queue, int length, bit [31:0] deadline);
    Frame f = new();
    f.port = slice;
    f.queue = queue;
    f.number = packet_number[slice];
    packet_number[slice]++;
    f.deadline = deadline;
    f.data = cfw_tb_pkg::build_packet(length, f.number, queue);
    tag_frame(f, "U", slice, queue);
    return f;
  endfunction

  // Match table as programmed
  match_entry_t mirror[PORTS][MATCH_ENTRIES];

  function automatic void mirror_clear();
    foreach (mirror[s, i])
      mirror[s][i] = '{default: 0};
  endfunction

  function automatic void route_frame(Frame f);
    decision_t decision = decide(parse(f.data), mirror[f.port]);
    f.route = decision.route;
    f.entry = decision.index;
  endfunction

  // Expected output
  FrameList transit_expect[PORTS];
  FrameList local_expect[PORTS][QUEUES];
  FrameList downlink_expect[PORTS];

  // Traffic counts, as the bench sees them
  int rx_frames[PORTS];
  int rx_bad[PORTS];
  int rx_discards[PORTS];
  int rx_local[PORTS];
  int transit_seen[PORTS];
  int transit_cuts[PORTS];
  int ptp_seen[PORTS];
  int ptp_exact[PORTS];
  int uplink_accepted[8];
  int uplink_seen[PORTS];
  int downlink_seen[PORTS];
  int downlink_truncated[PORTS];
  int downlink_dropped[PORTS];
  int misrouted_beats;
  int optional_lost;

  // Disturbances: core reset and BIST
  bit disturbed;
  longint optional_until;

  // MAC receive drivers
  FrameList rx_queue[PORTS];
  Frame rx_frame[PORTS];
  int rx_index[PORTS];
  int rx_credit[PORTS];
  logic [31:0] rx_data[PORTS];
  logic [3:0] rx_keep[PORTS];
  bit rx_last[PORTS];
  bit rx_first[PORTS];
  bit rx_valid[PORTS];

  // MAC transmit sinks
  int tx_mode[PORTS];
  int tx_random_percent = 70;
  int tx_credit[PORTS];
  bit tx_ready[PORTS];
  bit tx_ready_before[PORTS];
  bit tx_pending[PORTS];
  logic [36:0] tx_offered[PORTS];
  bit tx_in_frame[PORTS];
  longint tx_first_valid[PORTS];
  longint tx_first_taken[PORTS];
  bit tx_first_ready_before[PORTS];
  ByteList tx_bytes[PORTS];
  int tx_frames[PORTS];
  int tx_local_starts[PORTS];
  StartLog tx_log[PORTS];
  bit tx_must_idle;
  bit latency_checks;
  int latency_worst;

  // Uplink source
  Frame ul_queue[$];
  Frame ul_frame;
  int ul_index;
  int ul_idle_percent;
  bit ul_valid;
  logic [127:0] ul_data;
  logic [15:0] ul_keep;
  bit ul_last;
  logic [6:0] ul_dest;
  logic [32:0] ul_user;
  int ul_outstanding[PORTS];
  int ul_lines_used[PORTS][QUEUES];
  int ul_descs_used[PORTS][QUEUES];
  int ul_beats_taken;

  // Downlink sink
  int dl_mode = READY_ALWAYS;
  int dl_random_percent = 80;
  bit dl_ready;
  bit dl_pending;
  logic [155:0] dl_offered;
  ByteList dl_bytes[PORTS];
  int dl_beats[PORTS];
  int dl_entry[PORTS];
  bit dl_must_idle;
  bit dl_log;
  int dl_order[$];

  // Sample bus
  int sample_mode;
  int sample_step;
  logic [263:0] sample_next;
  logic [263:0] sample_history[8];
  longint sample_check_from = 8;

  // Reset monitors
  longint core_release_cycle;
  int core_low_edges;
  int core_high_edges = 1000;
  bit bist_quiet;

  // Cycle from which TOD_INCREMENT has held its reset value
  longint timebase_steady_from;

  // Time of day from the last capture, or from the last core reset
  longint unsigned tod_reference;
  longint tod_reference_cycle;

  function automatic bit [31:0] tod_estimate();
    return 32'(tod_reference + longint'(real'(cycle - tod_reference_cycle) * 0.853333));
  endfunction

  // Disturbances

  // Uplink packets taken whole before the queues were flushed must never leave
  function automatic void forbid_queued();
    Frame forbidden[$];
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < QUEUES; q++)
        local_expect[p][q].forbid_whole(cycle + 40, forbidden);
    foreach (forbidden[i]) begin
      Frame f = forbidden[i];
      f.written_off = 1;
      ul_outstanding[f.port]--;
      ul_lines_used[f.port][f.queue] -= lines_of(f.data.size());
      ul_descs_used[f.port][f.queue]--;
    end
  endfunction

  // Mark every frame in flight as one that may be lost
  function automatic void disturb_begin(bit flushes_queues);
    disturbed = 1;
    for (int p = 0; p < PORTS; p++) begin
      transit_expect[p].mark_optional();
      downlink_expect[p].mark_optional();
      for (int q = 0; q < QUEUES; q++)
        local_expect[p][q].mark_optional();
      if (rx_frame[p] != null)
        rx_frame[p].optional = 1;
    end
    if (ul_frame != null)
      ul_frame.optional = 1;
    if (flushes_queues)
      forbid_queued();
  endfunction

  // Frames that start within margin cycles from now may still meet the disturbance
  function automatic void disturb_end(int margin);
    disturbed = 0;
    optional_until = cycle + longint'(margin);
    for (int p = 0; p < PORTS; p++)
      if (rx_frame[p] != null)
        rx_frame[p].optional = 1;
    if (ul_frame != null)
      ul_frame.optional = 1;
  endfunction

  // Drop partial frames that a reset or BIST abandoned; call it while nothing can come out
  function automatic void sinks_clear();
    for (int p = 0; p < PORTS; p++) begin
      tx_bytes[p].clear();
      tx_in_frame[p] = 0;
      tx_pending[p] = 0;
      dl_bytes[p].clear();
      dl_beats[p] = 0;
    end
    dl_pending = 0;
  endfunction

  function automatic bit optional_now();
    return disturbed || cycle < optional_until;
  endfunction

  // Matching

  // Take a frame out of its list by number; frames before it must have been allowed to get lost
  function automatic Frame take_frame(FrameList list, int number, string where);
    Frame f = list.take(number);
    if (f == null) begin
      fail($sformatf("%s: frame %0d was not expected (duplicate or unknown)", where, number));
      return null;
    end
    foreach (list.skipped[i])
      fail($sformatf("%s: frame %0d is missing or out of order (frame %0d came first)", where,
                     list.skipped[i], number));
    optional_lost += list.lost;
    return f;
  endfunction

  function automatic bit [63:0] correction_of(octets_t data, int at);
    return get64(data, at);
  endfunction

  // Compare a transit frame at mac_tx with its ingress copy
  function automatic void check_transit(int p, Frame f, octets_t got);
    string where = $sformatf("mac_tx %0d frame %0d", p, f.number);
    longint valid_delay = tx_first_valid[p] - f.rx_cycle;
    longint taken_delay = tx_first_taken[p] - f.rx_cycle;
    bit [63:0] added;
    octets_t expected;

    if (got.size() != f.data.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", where, got.size(), f.data.size()));
      return;
    end

    // Residence from the bench's own cycle count
    if (f.ptp_event) begin
      added = correction_of(got, f.correction_at) - correction_of(f.data, f.correction_at);
      if (tx_first_ready_before[p]) begin
        ptp_exact[p]++;
        if ($signed(added) < (valid_delay - 1) * TOD_STEP || $signed(added) > (valid_delay + 1) * TOD_STEP)
          fail($sformatf("%s: correction grew by %0d, expected %0d cycles of %0d", where,
                         $signed(added), valid_delay, TOD_STEP));
      end else begin
        if ($signed(added) < 0 || $signed(added) > (taken_delay + 1) * TOD_STEP)
          fail($sformatf("%s: correction grew by %0d, more than %0d cycles", where, $signed(added),
                         taken_delay));
      end
      // Both ends are timebase samples, so with a steady increment the residence is whole steps
      if (f.rx_cycle >= timebase_steady_from && longint'(added) % TOD_STEP != 0)
        fail($sformatf("%s: correction grew by %0d, which is not a whole number of timebase steps of %0d",
                       where, $signed(added), TOD_STEP));
      ptp_seen[p]++;
      f.residence = longint'($signed(added));
    end else
      added = 0;

    expected = transit_egress(f.data, added);
    foreach (expected[i])
      if (got[i] != expected[i]) begin
        fail($sformatf("%s: byte %0d is %02h, expected %02h (length %0d)", where, i, got[i],
                       expected[i], got.size()));
        return;
      end

    if (latency_checks) begin
      if (valid_delay > longint'(latency_worst))
        latency_worst = int'(valid_delay);
      if (valid_delay > longint'(LATENCY_LIMIT))
        fail($sformatf("%s: transit latency %0d cycles", where, valid_delay));
    end
  endfunction

  // A cut frame is a prefix of its ingress bytes and one beat of inverted FCS over that prefix
  function automatic void check_cut(int p, Frame f, octets_t got);
    string where = $sformatf("mac_tx %0d frame %0d", p, f.number);
    octets_t prefix;
    octets_t expected;
    if (got.size() < 8 || got.size() >= f.data.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d or a cut frame", where, got.size(), f.data.size()));
      return;
    end
    for (int i = 0; i < got.size() - 4; i++)
      prefix.push_back(f.data[i]);
    expected = cut_egress(prefix);
    foreach (expected[i])
      if (got[i] != expected[i]) begin
        fail($sformatf("%s: cut after %0d bytes, byte %0d is %02h, expected %02h", where, prefix.size(), i,
                       got[i], expected[i]));
        return;
      end
    transit_cuts[p]++;
  endfunction

  function automatic void check_local(int p, Frame f, octets_t got);
    string where = $sformatf("mac_tx %0d uplink packet %0d of queue %0d", p, f.number, f.queue);
    octets_t expected = local_egress(f.data);
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", where, got.size(), expected.size()));
      return;
    end
    foreach (expected[i])
      if (got[i] != expected[i]) begin
        fail($sformatf("%s: byte %0d is %02h, expected %02h", where, i, got[i], expected[i]));
        return;
      end
  endfunction

  // A whole frame left mac_tx
  function automatic void tx_complete(int p);
    octets_t got = tx_bytes[p].copy();
    int number;
    Frame f;
    bit is_local = 0;

    // Match a frame too short for the tag to the first such frame owed on its port
    if (got.size() < 6) begin
      number = transit_expect[p].first_shorter(6);
      if (number < 0) begin
        fail($sformatf("mac_tx %0d: frame of %0d bytes that no port sent", p, got.size()));
        return;
      end
      f = take_frame(transit_expect[p], number, $sformatf("mac_tx %0d", p));
      if (f == null)
        return;
      if (f.never || (f.forbid_from >= 0 && tx_first_valid[p] >= f.forbid_from))
        fail($sformatf("mac_tx %0d frame %0d came out, but it met a reset or BIST part-way", p, number));
      check_transit(p, f, got);
      transit_seen[p]++;
    end else if (got.size() < 64) begin
      fail($sformatf("mac_tx %0d: runt frame of %0d bytes", p, got.size()));
      return;
    end else if (got[0] == 8'h02 && got[1] == "R" && got[2] == 8'(p)) begin
      number = {16'b0, got[4], got[5]};
      f = take_frame(transit_expect[p], number, $sformatf("mac_tx %0d", p));
      if (f == null)
        return;
      if (f.never || (f.forbid_from >= 0 && tx_first_valid[p] >= f.forbid_from))
        fail($sformatf("mac_tx %0d frame %0d came out, but it met a reset or BIST part-way", p, number));
      if (f.may_cut && got.size() != f.data.size())
        check_cut(p, f, got);
      else
        check_transit(p, f, got);
      transit_seen[p]++;
    end else if (got[0] == 8'h02 && got[1] == "U" && got[2] == 8'(p) && got[3] < 8'(QUEUES)) begin
      int q = int'(got[3]);
      number = {16'b0, got[4], got[5]};
      is_local = 1;
      f = take_frame(local_expect[p][q], number, $sformatf("mac_tx %0d queue %0d", p, q));
      if (f == null)
        return;
      if (f.never && f.never_reason != "")
        fail($sformatf("mac_tx %0d uplink packet %0d of queue %0d came out, but %s", p, number, q, f.never_reason));
      else if (f.never || (f.forbid_from >= 0 && tx_first_valid[p] >= f.forbid_from))
        fail($sformatf("mac_tx %0d uplink packet %0d of queue %0d came out after its queue was flushed",
                       p, number, q));
      check_local(p, f, got);
      uplink_seen[p]++;
      if (!f.written_off) begin
        ul_outstanding[p]--;
        ul_lines_used[p][q] -= lines_of(f.data.size());
        ul_descs_used[p][q]--;
      end
    end else begin
      fail($sformatf("mac_tx %0d: frame of %0d bytes that no port or queue sent (%02h %02h %02h)",
                     p, got.size(), got[0], got[1], got[2]));
      return;
    end
    f.seen = 1;
    f.tx_cycle = tx_first_valid[p];
    tx_frames[p]++;
    tx_log[p].add(tx_first_taken[p], got.size(), is_local);
  endfunction

  // A whole frame left local_dl
  function automatic void dl_complete(int s, bit bad, bit truncated, int entry, int last_beat_bytes);
    octets_t got = dl_bytes[s].copy();
    string where;
    Frame f;
    int number = got.size() >= 6 ? {16'b0, got[4], got[5]} : -1;

    // A truncated frame may end with bytes from anywhere in it, so take it in order
    if (truncated) begin
      f = downlink_expect[s].head();
      while (f != null && f.optional && f.number != number) begin
        void'(downlink_expect[s].pop());
        optional_lost++;
        downlink_dropped[s]++;
        f = downlink_expect[s].head();
      end
      if (f == null) begin
        fail($sformatf("local_dl slice %0d: truncated frame that no port sent", s));
        return;
      end
      void'(downlink_expect[s].pop());
    end else begin
      if (got.size() < 6 || got[1] != "R" || got[2] != 8'(s)) begin
        fail($sformatf("local_dl slice %0d: frame of %0d bytes that the port did not send", s, got.size()));
        return;
      end
      f = take_frame(downlink_expect[s], number, $sformatf("local_dl slice %0d", s));
      downlink_dropped[s] += downlink_expect[s].lost;
      if (f == null)
        return;
    end
    where = $sformatf("local_dl slice %0d frame %0d", s, f.number);
    downlink_seen[s]++;
    f.seen = 1;
    if (f.never)
      fail($sformatf("%s came out, but it met a reset or BIST part-way", where));

    if (entry != f.entry)
      fail($sformatf("%s: tuser index %0d, expected entry %0d", where, entry, f.entry));
    if (truncated) begin
      downlink_truncated[s]++;
      if (!f.may_truncate)
        fail($sformatf("%s: truncated", where));
      if (got.size() > f.data.size())
        fail($sformatf("%s: truncated frame of %0d bytes is longer than the frame", where, got.size()));
      else
        for (int i = 0; i < got.size() - last_beat_bytes; i++)
          if (got[i] != f.data[i]) begin
            fail($sformatf("%s: truncated frame differs at byte %0d", where, i));
            break;
          end
      return;
    end
    if (bad != f.bad_fcs)
      fail($sformatf("%s: tuser[6] is %0d, ingress FCS was %s", where, bad, f.bad_fcs ? "bad" : "good"));
    if (got.size() != f.data.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", where, got.size(), f.data.size()));
      return;
    end
    foreach (got[i])
      if (got[i] != f.data[i]) begin
        fail($sformatf("%s: byte %0d is %02h, expected %02h", where, i, got[i], f.data[i]));
        return;
      end
  endfunction

  // Port agents

  // First beat of a frame taken at mac_rx
  function automatic void rx_started(int p, Frame f);
    f.rx_cycle = cycle;
    if (optional_now())
      f.optional = 1;
    route_frame(f);
    if (!f.optional) begin
      rx_frames[p]++;
      rx_bad[p] += f.bad_fcs;
      rx_local[p] += f.route == ROUTE_LOCAL;
      rx_discards[p] += f.route == ROUTE_DISCARD;
    end
    if (f.route == ROUTE_LOCAL)
      downlink_expect[p].push(f);
    else if (f.route != ROUTE_DISCARD)
      transit_expect[p].push(f);
  endfunction

  // Two beats in three cycles and a 7.5-cycle gap, kept as credit in thirds of a beat
  function automatic void rx_agent(int p);
    Frame next;
    if (rx_valid[p]) begin
      if (rx_first[p])
        rx_started(p, rx_frame[p]);
      if (rx_last[p]) begin
        rx_frame[p].done_cycle = cycle;
        rx_frame[p] = null;
      end
    end
    rx_valid[p] = 0;
    rx_first[p] = 0;
    rx_last[p] = 0;
    rx_credit[p] += 2;
    if (rx_frame[p] == null) begin
      if (rx_credit[p] > 4)
        rx_credit[p] = 4;
      next = rx_queue[p].head();
      if (next != null && rx_credit[p] >= 3 && cycle >= next.not_before) begin
        rx_frame[p] = rx_queue[p].pop();
        rx_index[p] = 0;
        if (rx_frame[p].phase == 0)
          rx_credit[p] = 4;
        if (rx_frame[p].phase == 1)
          rx_credit[p] = 3;
      end
    end
    if (rx_frame[p] != null && rx_credit[p] >= 3) begin
      int size = rx_frame[p].data.size();
      rx_data[p] = 0;
      rx_keep[p] = 0;
      for (int i = 0; i < 4; i++)
        if (rx_index[p] + i < size) begin
          rx_data[p][8*i +: 8] = rx_frame[p].data[rx_index[p] + i];
          rx_keep[p][i] = 1;
        end
      rx_valid[p] = 1;
      rx_first[p] = rx_index[p] == 0;
      rx_last[p] = rx_index[p] + 4 >= size;
      rx_index[p] += 4;
      rx_credit[p] -= 3;
      if (rx_last[p])
        rx_credit[p] -= 15;
    end else begin
      rx_data[p] = 32'($urandom);
      rx_keep[p] = 4'($urandom);
    end
  endfunction

  // MAC transmit: beat checks, frame assembly and pacing
  function automatic void tx_agent(int p);
    logic valid = mac_tx_tvalid[p];
    logic [31:0] data = mac_tx_tdata[32*p +: 32];
    logic [3:0] keep = mac_tx_tkeep[4*p +: 4];
    logic last = mac_tx_tlast[p];
    bit taken = valid && tx_ready[p] && core_settled();

    if (tx_pending[p] && core_settled() && !disturbed && !bist_quiet && (!valid || {last, keep, data} != tx_offered[p]))
      fail($sformatf("mac_tx %0d: beat withdrawn or changed before it was taken", p));
    tx_pending[p] = valid && !tx_ready[p];
    tx_offered[p] = {last, keep, data};
    if (valid && tx_must_idle)
      fail($sformatf("mac_tx %0d: valid beat while the slices are in BIST", p));

    if (valid && !tx_in_frame[p] && core_settled()) begin
      tx_in_frame[p] = 1;
      tx_first_valid[p] = cycle;
      tx_first_ready_before[p] = tx_ready_before[p];
      if (data[7:0] == 8'h02 && data[15:8] == "U")
        tx_local_starts[p]++;
    end

    if (taken) begin
      if (tx_bytes[p].size() == 0)
        tx_first_taken[p] = cycle;
      if (!last && keep != 4'hF)
        fail($sformatf("mac_tx %0d: tkeep %b without tlast", p, keep));
      if (last && !(keep inside {4'h1, 4'h3, 4'h7, 4'hF}))
        fail($sformatf("mac_tx %0d: tkeep %b on the last beat", p, keep));
      for (int i = 0; i < 4; i++)
        if (keep[i])
          tx_bytes[p].add(data[8*i +: 8]);
      if (last) begin
        tx_complete(p);
        tx_bytes[p].clear();
        tx_in_frame[p] = 0;
      end
    end
    tx_ready_before[p] = tx_ready[p];

    // The MAC owes 5 beats of gap after a frame and may take a missed slot back once
    if (taken)
      tx_credit[p] -= last ? 18 : 3;
    tx_credit[p] += 2;
    if (tx_credit[p] > 6)
      tx_credit[p] = 6;
    case (tx_mode[p])
      READY_LINE: tx_ready[p] = tx_credit[p] >= 3;
      READY_ALWAYS: tx_ready[p] = 1;
      READY_RANDOM: tx_ready[p] = $urandom_range(99) < tx_random_percent;
      default: tx_ready[p] = 0;
    endcase
  endfunction

  // First beat of a packet taken at local_ul
  function automatic void ul_started(Frame f);
    f.rx_cycle = cycle;
    if (optional_now())
      f.optional = 1;
    if (f.port >= PORTS) begin
      misrouted_beats += (f.data.size() + 15) / 16;
      return;
    end
    if (!f.optional)
      uplink_accepted[f.port]++;
    local_expect[f.port][f.queue].push(f);
  endfunction

  function automatic void ul_agent();
    bit taken = ul_valid && local_ul_tready;
    if (taken) begin
      ul_beats_taken++;
      if (ul_index == 0)
        ul_started(ul_frame);
      ul_index += 16;
      if (ul_index >= ul_frame.data.size()) begin
        ul_frame.done_cycle = cycle;
        ul_frame = null;
      end
    end
    if (ul_valid && !taken)
      return;
    ul_valid = 0;
    if (ul_frame == null && ul_queue.size() > 0 && cycle >= ul_queue[0].not_before) begin
      ul_frame = ul_queue.pop_front();
      ul_index = 0;
    end
    if (ul_frame != null && $urandom_range(99) >= ul_idle_percent) begin
      int size = ul_frame.data.size();
      ul_data = 0;
      ul_keep = 0;
      for (int i = 0; i < 16; i++)
        if (ul_index + i < size) begin
          ul_data[8*i +: 8] = ul_frame.data[ul_index + i];
          ul_keep[i] = 1;
        end
      ul_valid = 1;
      ul_last = ul_index + 16 >= size;
      ul_dest = {3'(ul_frame.port), 4'(ul_frame.queue)};
      ul_user = ul_index == 0 ? {1'b1, ul_frame.deadline} : {1'b0, 32'($urandom)};
    end
  endfunction

  // Downlink: beat checks, per-slice reassembly and the framer's ready
  function automatic void dl_agent();
    logic [155:0] beat = {local_dl_tuser, local_dl_tdest, local_dl_tlast, local_dl_tkeep, local_dl_tdata};
    bit taken = local_dl_tvalid && dl_ready && core_settled();
    int s = int'(local_dl_tdest);

    if (dl_pending && core_settled() && !disturbed && !bist_quiet && (!local_dl_tvalid || beat != dl_offered))
      fail("local_dl: beat withdrawn or changed before it was taken");
    dl_pending = local_dl_tvalid && !dl_ready;
    dl_offered = beat;
    if (local_dl_tvalid && dl_must_idle)
      fail("local_dl: valid beat while the slices are in BIST");

    if (taken) begin
      if (s >= PORTS)
        fail($sformatf("local_dl: tdest %0d", s));
      else begin
        if (dl_log)
          dl_order.push_back(s);
        if (dl_beats[s] == 0)
          dl_entry[s] = int'(local_dl_tuser[5:0]);
        else if (dl_entry[s] != int'(local_dl_tuser[5:0]))
          fail($sformatf("local_dl slice %0d: tuser index changed from %0d to %0d inside a frame", s,
                         dl_entry[s], local_dl_tuser[5:0]));
        if (!local_dl_tlast && local_dl_tkeep != 16'hFFFF)
          fail($sformatf("local_dl slice %0d: tkeep %h without tlast", s, local_dl_tkeep));
        if (local_dl_tlast && (local_dl_tkeep == 0 || ((local_dl_tkeep + 16'd1) & local_dl_tkeep) != 0))
          fail($sformatf("local_dl slice %0d: tkeep %h on the last beat", s, local_dl_tkeep));
        if (!local_dl_tlast && local_dl_tuser[7:6] != 0)
          fail($sformatf("local_dl slice %0d: tuser %h before the last beat", s, local_dl_tuser));
        for (int i = 0; i < 16; i++)
          if (local_dl_tkeep[i])
            dl_bytes[s].add(local_dl_tdata[8*i +: 8]);
        dl_beats[s]++;
        if (local_dl_tlast) begin
          dl_complete(s, local_dl_tuser[6], local_dl_tuser[7], int'(local_dl_tuser[5:0]), $countones(local_dl_tkeep));
          dl_bytes[s].clear();
          dl_beats[s] = 0;
        end
      end
    end

    case (dl_mode)
      READY_ALWAYS: dl_ready = 1;
      READY_RANDOM: dl_ready = $urandom_range(99) < dl_random_percent;
      default: dl_ready = 0;
    endcase
  endfunction

  // Sample bus: the output must be the input of four cycles before
  function automatic void sample_agent();
    sample_history[3'(cycle)] = sample_in;
    if (cycle >= sample_check_from && sample_out != sample_history[3'(cycle - 4)])
      fail($sformatf("sample_out differs from sample_in of four cycles before in bits %h",
                     sample_out ^ sample_history[3'(cycle - 4)]));
    case (sample_mode)
      1: sample_next = 264'd1 << (sample_step % 264);
      2: sample_next = ~(264'd1 << (sample_step % 264));
      default:
        for (int i = 0; i < 264; i += 32)
          sample_next[i +: 32] = 32'($urandom);
    endcase
    sample_step++;
  endfunction

  // Ports refuse transfers while their logic is in reset
  function automatic void reset_monitor();
    bit in_reset;
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    in_reset = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 2);
    if (in_reset) begin
      if (mac_tx_tvalid != 0)
        fail($sformatf("mac_tx_tvalid %b in core reset", mac_tx_tvalid));
      if (local_dl_tvalid)
        fail("local_dl_tvalid high in core reset");
      if (local_ul_tready)
        fail("local_ul_tready high in core reset");
    end
    if (!core_rst_n)
      sample_check_from = cycle + 12;
  endfunction

  // Outputs mean nothing until the core reset has acted and for the cycles it takes to end
  function automatic bit core_settled();
    return core_rst_n && core_high_edges > 3;
  endfunction

  // Every core-side agent samples the cycle that just ended, then drives the next one
  always @(posedge core_clk) begin
    cycle++;
    reset_monitor();
    for (int p = 0; p < PORTS; p++) begin
      rx_agent(p);
      tx_agent(p);
    end
    ul_agent();
    dl_agent();
    sample_agent();

    for (int p = 0; p < PORTS; p++) begin
      mac_rx_tdata[32*p +: 32] <= rx_data[p];
      mac_rx_tkeep[4*p +: 4] <= rx_keep[p];
      mac_rx_tlast[p] <= rx_last[p];
      mac_rx_tuser[p] <= rx_first[p];
      mac_rx_tvalid[p] <= rx_valid[p];
      mac_tx_tready[p] <= tx_ready[p];
    end
    local_ul_tvalid <= ul_valid;
    local_ul_tdata <= ul_data;
    local_ul_tkeep <= ul_keep;
    local_ul_tlast <= ul_last;
    local_ul_tdest <= ul_dest;
    local_ul_tuser <= ul_user;
    local_dl_tready <= dl_ready;
    sample_in <= sample_next;
    -> core_tick;
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  // APB master

  int unsigned apb_rdata;
  bit apb_error;
  int apb_cycles;

  // One access; apb_cycles counts ring cycles from the setup phase, or is -1 when a ring reset
  // abandoned it. With now set, the setup phase starts at once instead of at the next edge.
  task automatic apb(bit write, int node, int address, int unsigned wdata, bit now = 0);
    if (!now)
      @(posedge ring_clk);
    ring_psel <= 1;
    ring_penable <= 0;
    ring_pwrite <= write;
    ring_paddr <= {3'(node), 13'(address)};
    ring_pwdata <= wdata;
    @(posedge ring_clk);
    ring_penable <= 1;
    apb_cycles = 1;
    forever begin
      @(posedge ring_clk);
      apb_cycles++;
      if (!ring_rst_n) begin
        ring_psel <= 0;
        ring_penable <= 0;
        apb_cycles = -1;
        apb_error = 1;
        apb_rdata = 0;
        return;
      end
      if (ring_pready)
        break;
      if (apb_cycles > 1300) begin
        fail($sformatf("APB access to node %0d address %h never completed", node, address));
        break;
      end
    end
    apb_rdata = ring_prdata;
    apb_error = ring_pslverr;
    ring_psel <= 0;
    ring_penable <= 0;
  endtask

  task automatic reg_write(int node, int address, int unsigned value);
    apb(1, node, address, value);
    if (apb_error)
      fail($sformatf("APB write of %h to node %0d address %h ended with an error", value, node, address));
  endtask

  task automatic reg_read(int node, int address, output int unsigned value);
    apb(0, node, address, 0);
    value = apb_rdata;
    if (apb_error)
      fail($sformatf("APB read of node %0d address %h ended with an error", node, address));
  endtask

  task automatic reg_expect(int node, int address, int unsigned expected, string name);
    int unsigned value;
    reg_read(node, address, value);
    if (value != expected)
      fail($sformatf("node %0d %s reads %0d (%h), expected %0d (%h)", node, name, value, value,
                     expected, expected));
  endtask

  task automatic program_entry(int slice, int index, int key, int mask, int action, bit enable);
    reg_write(slice, MATCH_KEY + 8 * index, key);
    reg_write(slice, MATCH_MASK + 8 * index, {enable, 5'b0, 2'(action), 7'b0, 17'(mask)});
    mirror[slice][index].enable = enable;
    mirror[slice][index].key = 17'(key);
    mirror[slice][index].mask = 17'(mask);
    mirror[slice][index].action = 2'(action);
  endtask

  task automatic tod_capture(output longint unsigned value, output longint at);
    int unsigned low;
    int unsigned high;
    at = cycle;
    reg_write(TOP, TOD_COMMAND, 4);
    reg_read(TOP, TOD_READ_LO, low);
    reg_read(TOP, TOD_READ_HI, high);
    value = {high, low};
    tod_reference = value;
    tod_reference_cycle = at;
  endtask

  // JTAG

  longint jtag_update_cycle;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic shift_dr(int length, bit [63:0] data, output bit [63:0] captured);
    bit unused;
    captured = 0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], captured[i]);
    tap_step(1, 0, unused);
    jtag_update_cycle = cycle;
    tap_step(0, 0, unused);
  endtask

  task automatic read_idcode(string when);
    bit [63:0] value;
    bit [3:0] captured;
    shift_ir(IR_IDCODE, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("%s: Capture-IR loaded %b, expected xx01", when, captured));
    shift_dr(32, 0, value);
    if (value[31:0] != IDCODE)
      fail($sformatf("%s: IDCODE reads %h", when, value[31:0]));
  endtask

  task automatic mbist_status(bit [1:0] command, output bit done, output bit running, output bit [29:0] failed);
    bit [63:0] value;
    shift_dr(32, 64'(command), value);
    done = value[31];
    running = value[30];
    failed = value[29:0];
  endtask

  // Scan the MBIST register from Run-Test/Idle with tck parked and restarted 0.2 ns after the
  // core_clk edge of cycle anchor. Every such scan then has the same tck edges relative to
  // core_clk, so its capture samples the status, and its Update-DR starts a BIST, a fixed number of
  // core cycles after its anchor.
  task automatic mbist_scan_at(longint anchor, bit [1:0] command, output bit [31:0] status);
    bit [63:0] value;
    tck_on = 0;
    tck_hold = 1;
    wait (tck_held);
    if (cycle >= anchor)
      fail($sformatf("MBIST scan anchored at core cycle %0d begins late", anchor));
    while (cycle < anchor)
      @(core_tick);
    #0.2;
    tck_on = 1;
    tck_hold = 0;
    -> tck_resume;
    shift_dr(32, 64'(command), value);
    status = value[31:0];
  endtask

  // Traffic helpers

  function automatic void send(int p, Frame f);
    rx_queue[p].push(f);
  endfunction

  function automatic void ul_send(Frame f);
    if (f.port < PORTS) begin
      ul_outstanding[f.port]++;
      ul_lines_used[f.port][f.queue] += lines_of(f.data.size());
      ul_descs_used[f.port][f.queue]++;
    end
    ul_queue.push_back(f);
  endfunction

  function automatic bit rx_idle(int p);
    return rx_queue[p].size() == 0 && rx_frame[p] == null;
  endfunction

  function automatic int pending_count(bit include_optional);
    int count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += transit_expect[p].count(include_optional);
      count += downlink_expect[p].count(include_optional);
      for (int q = 0; q < QUEUES; q++)
        count += local_expect[p][q].count(include_optional);
      count += rx_queue[p].size() + (rx_frame[p] != null);
    end
    return count + ul_queue.size() + (ul_frame != null);
  endfunction

  // Wait until every expected frame has come out; frames that may be lost are then dropped
  task automatic wait_drained(int limit, string when);
    int waited = 0;
    while (pending_count(0) > 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(64);
    if (pending_count(0) > 0) begin
      for (int p = 0; p < PORTS; p++) begin
        if (transit_expect[p].count(0) > 0)
          fail($sformatf("%s: mac_tx %0d still owes %0d frames (first %0d)", when, p,
                         transit_expect[p].count(0), transit_expect[p].head().number));
        if (downlink_expect[p].count(0) > 0)
          fail($sformatf("%s: local_dl slice %0d still owes %0d frames (first %0d)", when, p,
                         downlink_expect[p].count(0), downlink_expect[p].head().number));
        for (int q = 0; q < QUEUES; q++)
          if (local_expect[p][q].count(0) > 0)
            fail($sformatf("%s: mac_tx %0d still owes %0d packets of queue %0d", when, p,
                           local_expect[p][q].count(0), q));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      optional_lost += transit_expect[p].size() + downlink_expect[p].size();
      downlink_dropped[p] += downlink_expect[p].size();
      transit_expect[p].clear();
      downlink_expect[p].clear();
      for (int q = 0; q < QUEUES; q++) begin
        optional_lost += local_expect[p][q].size();
        local_expect[p][q].clear();
        ul_lines_used[p][q] = 0;
        ul_descs_used[p][q] = 0;
      end
      ul_outstanding[p] = 0;
    end
  endtask

  // Workload table: a local eCPRI flow and a discarded eCPRI range on every slice. Even slices
  // add a local IEEE 1914.3 flow behind a disabled entry that would hit every key, odd slices a
  // reserved action. Each write takes about 130 core cycles, so the table stays small.
  task automatic program_table(int slice);
    program_entry(slice, 1, 'h0A00 + slice, 'h1FFFF, ACTION_LOCAL, 1);
    program_entry(slice, 3, 'h0B00, 'h1FF00, ACTION_DISCARD, 1);
    if (slice % 2 == 0) begin
      reg_write(slice, MATCH_MASK, {1'b0, 5'b0, 2'(ACTION_DISCARD), 24'b0});
      mirror[slice][0].action = 2'(ACTION_DISCARD);
      program_entry(slice, 2, 'h10040 + slice, 'h1FFFF, ACTION_LOCAL, 1);
    end else
      program_entry(slice, 4, 'h10077, 'h1FFFF, ACTION_RESERVED, 1);
  endtask

  // Any transit frame type, any length from 64 to 64 + 4 * steps bytes
  function automatic Frame transit_frame(int p, int steps, bit odd);
    int pick = $urandom_range(99);
    int length = 64 + 4 * $urandom_range(steps) + (odd ? $urandom_range(3) : 0);
    bit vlan = $urandom_range(3) == 0;
    bit bad = $urandom_range(99) < 3;
    if (pick < 25)
      return ingress_frame(p, KIND_ECPRI, length, vlan, ('h0C00 + $urandom_range(255)), $urandom_range(2), bad);
    if (pick < 32)
      return ingress_frame(p, KIND_ECPRI, length, vlan, 'h0A00 + p, 5, bad);
    if (pick < 38)
      return ingress_frame(p, KIND_ECPRI, length, vlan, ('h2000 + $urandom_range(255)), $urandom_range(2), bad);
    if (pick < 44)
      return ingress_frame(p, KIND_ROE, length, vlan, 'h77, 0, bad);
    if (pick < 50)
      return ingress_frame(p, KIND_ROE, length, vlan, 'h80 + $urandom_range(127), 0, bad);
    if (pick < 64)
      return ingress_frame(p, KIND_PTP, length, vlan, 0, $urandom_range(3), bad);
    if (pick < 69)
      return ingress_frame(p, KIND_PTP, length, vlan, 0, 8 + $urandom_range(5), bad);
    if (pick < 74)
      return ingress_frame(p, KIND_PTP_UDP, length < 92 ? 92 : length, vlan, 0, 0, bad);
    return ingress_frame(p, KIND_PLAIN, length, vlan, 0, 0, bad);
  endfunction

  // A frame for this radio, through entry 1 or 2
  function automatic Frame local_frame(int p, int length, bit bad);
    if (1'($urandom))
      return ingress_frame(p, KIND_ECPRI, length, 1'($urandom), 'h0A00 + p, $urandom_range(2), bad);
    return ingress_frame(p, KIND_ROE, length, 1'($urandom), 'h40 + p, 0, bad);
  endfunction

  bit background_on;

  // Random mix of transit, local and discarded frames with random idle time
  task automatic background_source(int p, int local_percent);
    while (background_on) begin
      Frame f;
      int pick = $urandom_range(99);
      if (pick < local_percent)
        f = local_frame(p, 64 + $urandom_range(120), $urandom_range(19) == 0);
      else if (pick < local_percent + 5)
        f = ingress_frame(p, KIND_ECPRI, 64 + $urandom_range(60), 0, 'h0B00 + $urandom_range(255), 0, 0);
      else
        f = transit_frame(p, 40, 1);
      f.not_before = cycle + longint'($urandom_range(30));
      send(p, f);
      while (!rx_idle(p))
        @(core_tick);
    end
  endtask

  bit uplink_on;
  int uplink_target = 3;
  int uplink_queues = 4;
  int uplink_max = 208;
  bit uplink_whole_beats;

  // Keep a few packets of every slice on their way, within each queue's default region
  task automatic uplink_source();
    int next_queue[PORTS];
    while (uplink_on) begin
      for (int s = 0; s < PORTS; s++) begin
        if (ul_outstanding[s] < uplink_target) begin
          int q = next_queue[s];
          int length = uplink_whole_beats ? 128 + 4 * $urandom_range((uplink_max - 128) / 4)
                                          : 128 + $urandom_range(uplink_max - 128);
          next_queue[s] = (q + 1) % uplink_queues;
          if (ul_lines_used[s][q] + lines_of(length) <= 64 && ul_descs_used[s][q] < 8)
            ul_send(uplink_packet(s, q, length, tod_estimate() + 20000 + 8 * ul_outstanding[s]));
        end
      end
      @(core_tick);
    end
  endtask

  // Bring-up

  task automatic bring_up();
    mirror_clear();
    for (int p = 0; p < PORTS; p++) begin
      transit_expect[p] = new();
      downlink_expect[p] = new();
      rx_queue[p] = new();
      tx_bytes[p] = new();
      dl_bytes[p] = new();
      tx_log[p] = new();
      for (int q = 0; q < QUEUES; q++)
        local_expect[p][q] = new();
      tx_mode[p] = READY_LINE;
      tx_credit[p] = 6;
      rx_credit[p] = 4;
      rx_data[p] = 0;
    end
    sample_next = 0;
    #20;
    trst_n = 1;
    #15;
    ring_rst_n = 1;
    #10.2;
    core_rst_n = 1;
    core_release_cycle = cycle;
    tod_reference_cycle = cycle + 3;
    tap_reset();
    $display("[%s] out of reset at core cycle %0d", test_name, cycle);
  endtask

  // Ring monitor

  int ring_low_edges;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 3 && ring_pready)
        fail("ring_pready high in ring reset");
    end else
      ring_low_edges = 0;
  end

  // Shared steps

  task automatic start_traffic(int local_percent, int uplink_packets);
    background_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        background_source(port, local_percent);
      join_none
    end
    if (uplink_packets > 0) begin
      uplink_target = uplink_packets;
      uplink_on = 1;
      fork
        uplink_source();
      join_none
    end
  endtask

  task automatic stop_traffic();
    background_on = 0;
    uplink_on = 0;
    for (int p = 0; p < PORTS; p++)
      while (!rx_idle(p))
        @(core_tick);
  endtask

  function automatic void clear_counts();
    for (int p = 0; p < PORTS; p++) begin
      rx_frames[p] = 0;
      rx_bad[p] = 0;
      rx_discards[p] = 0;
      rx_local[p] = 0;
      transit_seen[p] = 0;
      transit_cuts[p] = 0;
      ptp_seen[p] = 0;
      uplink_accepted[p] = 0;
      uplink_seen[p] = 0;
      downlink_seen[p] = 0;
      downlink_truncated[p] = 0;
      downlink_dropped[p] = 0;
    end
  endfunction

  // Workload

  bit workload_on;

  // Bursts of transit at line rate; the next burst starts as a local packet starts at mac_tx, after
  // enough local packets to give them about 40% of the link
  task automatic burst_source(int p);
    while (workload_on) begin
      int transit_cycles = 0;
      int locals;
      int mark;
      int waited = 0;
      if (1'($urandom)) begin
        if ($urandom_range(9) < 7)
          send(p, local_frame(p, 64, 0));
        else
          send(p, ingress_frame(p, KIND_ECPRI, 64, 0, 'h0B00 + $urandom_range(255), 0, 0));
      end
      repeat ($urandom_range(5, 9)) begin
        Frame f = transit_frame(p, 34, 0);
        transit_cycles += (3 * beats_of(f.data.size()) + 15) / 2;
        send(p, f);
      end
      while (!rx_idle(p))
        @(core_tick);
      mark = tx_local_starts[p];
      locals = (transit_cycles * 2 / 3 + 35) / 71;
      if (locals < 1)
        locals = 1;
      while (workload_on && tx_local_starts[p] < mark + locals) begin
        @(core_tick);
        waited++;
        if (waited == 4000)
          fail($sformatf("mac_tx %0d: no local packet started for 4000 cycles", p));
      end
    end
  endtask

  task automatic test_workload();
    localparam int WINDOW = 210;
    longint from;
    real lowest = 1.0e9;
    real share_low = 100.0;
    real share_high = 0.0;

    $display("[workload] programming the match tables");
    for (int s = 0; s < PORTS; s++)
      program_table(s);
    dl_mode = READY_RANDOM;
    dl_random_percent = 80;
    uplink_target = 6;
    uplink_queues = 4;
    uplink_max = 208;
    // The MAC models pace whole beats, so packets of whole beats keep the rate a measure of the link
    uplink_whole_beats = 1;
    uplink_on = 1;
    fork
      uplink_source();
    join_none
    wait_cycles(300);

    $display("[workload] six ports at line rate from core cycle %0d", cycle);
    workload_on = 1;
    from = cycle + 1500;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        burst_source(port);
      join_none
    end
    forever begin
      bit enough = 1;
      wait_cycles(250);
      for (int p = 0; p < PORTS; p++)
        if (tx_log[p].count_from(from) <= WINDOW)
          enough = 0;
      if (enough)
        break;
      if (cycle > from + 40000) begin
        fail("workload: too few frames at mac_tx");
        break;
      end
    end
    workload_on = 0;
    uplink_on = 0;
    $display("[workload] traffic stopped at core cycle %0d, draining", cycle);
    wait_drained(6000, "workload");

    // Throughput of every port
    for (int p = 0; p < PORTS; p++) begin
      real share;
      real rate = tx_log[p].rate(from, WINDOW, core_period, share);
      int late;
      int late_local;
      real lost;
      longint first_late;
      tx_log[p].late_starts(from, WINDOW, late, late_local, lost, first_late);
      $display("[workload] mac_tx %0d: %0.3f Gbps over %0d frames, %0.1f%% of the link local, %0d frames in all",
               p, rate, WINDOW, share, tx_frames[p]);
      if (late > 0)
        $display("[workload] mac_tx %0d: %0d frames (%0d of them local) started %0.1f cycles late in all, the first at cycle %0d",
                 p, late, late_local, lost, first_late);
      if (rate < lowest)
        lowest = rate;
      if (share < share_low)
        share_low = share;
      if (share > share_high)
        share_high = share;
    end
    $display("FIGURE line_gbps %0.3f", lowest);
    $display("FIGURE local_uplink_percent %0.1f", share_low);
    check(share_low >= 30.0 && share_high <= 50.0, $sformatf("workload: local share %0.1f%% to %0.1f%%, outside 30%% to 50%%",
                                                            share_low, share_high));
    for (int p = 0; p < PORTS; p++)
      $display("[workload] port %0d: %0d frames in, %0d local, %0d discarded, %0d uplink packets out",
               p, rx_frames[p], rx_local[p], rx_discards[p], uplink_seen[p]);

    // Every slice's path through the ring, and each counter on one slice
    $display("[workload] reading the counters");
    for (int s = 0; s < PORTS; s++) begin
      reg_expect(s, TRANSIT_FRAMES, transit_seen[s], "TRANSIT_FRAMES");
      reg_expect(s, UL_SENT, uplink_seen[s], "UL_SENT");
    end
    reg_expect(0, RX_FRAMES, rx_frames[0], "RX_FRAMES");
    reg_expect(1, RX_FCS_ERRORS, rx_bad[1], "RX_FCS_ERRORS");
    reg_expect(2, DISCARDS, rx_discards[2], "DISCARDS");
    reg_expect(3, DL_FRAMES, downlink_seen[3], "DL_FRAMES");
    reg_expect(4, PTP_UPDATES, ptp_seen[4], "PTP_UPDATES");
    reg_expect(5, UL_PACKETS, uplink_accepted[5], "UL_PACKETS");
    reg_expect(0, TRANSIT_DROPS, 0, "TRANSIT_DROPS");
    reg_expect(1, UL_DROPS, 0, "UL_DROPS");
  endtask

  // Latency

  int latency_by_phase[2];
  int latency_ports_done;

  function automatic Frame latency_frame(int p, int kind, int length);
    case (kind)
      0: return ingress_frame(p, KIND_PLAIN, length, 0, 0, 0, 0);
      1: return ingress_frame(p, KIND_PLAIN, length, 1, 0, 0, 0);
      2: return ingress_frame(p, KIND_ECPRI, length, 0, 'h0123, 0, 0);
      3: return ingress_frame(p, KIND_ECPRI, length, 0, 'h0C11, 1, 0);
      4: return ingress_frame(p, KIND_ECPRI, length, 1, 'h0C22, 2, 0);
      5: return ingress_frame(p, KIND_ECPRI, length, 0, 'h0C33, 5, 0);
      6: return ingress_frame(p, KIND_ROE, length, 0, 'h77, 0, 0);
      7: return ingress_frame(p, KIND_ROE, length, 1, 'h12, 0, 0);
      8: return ingress_frame(p, KIND_PTP, length, 0, 0, 0, 0);
      9: return ingress_frame(p, KIND_PTP, length, 1, 0, 1, 0);
      10: return ingress_frame(p, KIND_PTP, length, 0, 0, 3, 0);
      11: return ingress_frame(p, KIND_PTP, length, 1, 0, 2, 1);
      12: return ingress_frame(p, KIND_PTP, length, 0, 0, 8, 0);
      default: return ingress_frame(p, KIND_PTP_UDP, length < 92 ? 92 : length, 0, 0, 0, 0);
    endcase
  endfunction

  // One frame at a time, each after the last has left mac_tx
  task automatic latency_port(int p);
    for (int size = 0; size < 2; size++)
      for (int kind = 0; kind < 14; kind++)
        for (int phase = 0; phase < 2; phase++) begin
          int length = size == 0 ? 64 : 100 + 4 * $urandom_range(50) + $urandom_range(3);
          int waited = 0;
          Frame f = latency_frame(p, kind, length);
          f.phase = phase;
          f.not_before = cycle + 2;
          send(p, f);
          while (!(rx_idle(p) && transit_expect[p].size() == 0 && !tx_in_frame[p]) && waited < 1000) begin
            @(core_tick);
            waited++;
          end
          if (waited >= 1000)
            fail($sformatf("mac_tx %0d: frame %0d of kind %0d never came out", p, f.number, kind));
          else if (f.tx_cycle - f.rx_cycle > longint'(latency_by_phase[phase]))
            latency_by_phase[phase] = int'(f.tx_cycle - f.rx_cycle);
          wait_cycles(10);
        end
    latency_ports_done++;
  endtask

  task automatic test_latency();
    $display("[latency] programming transit, reserved and discard entries on every slice");
    for (int s = 0; s < PORTS; s++) begin
      program_entry(s, 1, 'h0C00, 'h1FF00, ACTION_TRANSIT, 1);
      program_entry(s, 2, 'h10077, 'h1FFFF, ACTION_RESERVED, 1);
      // No frame here is IEEE 1914.3 flow 0 or 2, but PTP frames carry 0x02 and UDP frames 0x00
      // in the byte where that header has its flow ID
      program_entry(s, 3, 'h10000, 'h1FFFD, ACTION_DISCARD, 1);
    end
    latency_checks = 1;
    $display("[latency] 14 frame types, two lengths, both MAC phases, every port");
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        latency_port(port);
      join_none
    end
    while (latency_ports_done < PORTS)
      wait_cycles(50);
    latency_checks = 0;
    $display("[latency] worst %0d cycles with the first beat first in a pair, %0d with it second",
             latency_by_phase[0], latency_by_phase[1]);
    $display("FIGURE transit_latency_cycles %0d", latency_worst);
    wait_drained(200, "latency");
    for (int s = 0; s < PORTS; s++) begin
      reg_expect(s, TRANSIT_FRAMES, transit_seen[s], "TRANSIT_FRAMES");
      reg_expect(s, PTP_UPDATES, ptp_seen[s], "PTP_UPDATES");
    end
  endtask

  // Resets

  task automatic test_resets();
    Frame edge_frame[PORTS];
    Frame long_packet;
    Frame packet;
    longint release_cycle;
    longint at;
    longint unsigned tod;
    int unsigned value;
    bit [63:0] captured;
    bit [3:0] ir;

    $display("[resets] local entries, HEAD_LIMIT of slice 2, traffic on every port");
    for (int s = 0; s < PORTS; s++)
      program_entry(s, 1, 'h0A00 + s, 'h1FFFF, ACTION_LOCAL, 1);
    reg_write(2, HEAD_LIMIT, 12345);
    dl_mode = READY_RANDOM;
    dl_random_percent = 70;
    start_traffic(20, 2);
    wait_cycles(700);

    // A long packet for slice 5 is part-way through local_ul when the reset comes
    uplink_on = 0;
    while (ul_queue.size() > 0 || ul_frame != null)
      @(core_tick);
    ul_idle_percent = 60;
    long_packet = uplink_packet(5, 5, 1000, tod_estimate() + 20000);
    ul_send(long_packet);
    packet = uplink_packet(5, 6, 160, tod_estimate() + 20000);
    ul_send(packet);
    ul_send(uplink_packet(1, 6, 160, tod_estimate() + 20000));
    while (ul_frame != long_packet || ul_index < 160)
      @(core_tick);

    $display("[resets] core reset alone at core cycle %0d", cycle);
    disturb_begin(1);
    long_packet.never = 1;
    #0.3;
    core_rst_n = 0;
    mirror_clear();
    background_on = 0;

    // Accesses while the core domain is in reset
    apb(0, 2, HEAD_LIMIT, 0);
    check(apb_error, "read of slice 2 in core reset ended without an error");
    check(apb_cycles < 100, $sformatf("read of slice 2 in core reset took %0d ring cycles", apb_cycles));
    apb(1, 3, HEAD_LIMIT, 99);
    check(apb_error, "write to slice 3 in core reset ended without an error");
    apb(0, TOP, TOD_INCREMENT, 0);
    check(apb_error, "read of the top in core reset ended without an error");
    for (int p = 0; p < PORTS; p++)
      while (!rx_idle(p))
        @(core_tick);

    // Ports 3 to 5 are part-way through a frame when the reset ends
    for (int p = 3; p < PORTS; p++)
      send(p, ingress_frame(p, KIND_PLAIN, 200, 0, 0, 0, 0));
    wait_cycles(24);
    for (int p = 3; p < PORTS; p++)
      rx_frame[p].never = 1;

    // Ports 0 to 2 start a frame in the first cycle after it
    for (int p = 0; p < 3; p++) begin
      edge_frame[p] = ingress_frame(p, KIND_ECPRI, 96, 0, 'h0A00 + p, 0, 0);
      edge_frame[p].not_before = cycle + 1;
      send(p, edge_frame[p]);
    end
    dl_mode = READY_ALWAYS;
    sinks_clear();
    @(core_tick);
    core_rst_n <= 1;
    release_cycle = cycle;
    tod_reference = 0;
    tod_reference_cycle = cycle + 3;
    disturb_end(4);
    clear_counts();
    fork
      read_idcode("JTAG right after the core reset");
      begin
        apb(0, 2, HEAD_LIMIT, 0, 1);
        check(apb_error || apb_rdata == 1000000,
              $sformatf("slice 2 HEAD_LIMIT read right after the core reset gave %0d without an error", apb_rdata));
        $display("[resets] first APB access after the core reset: %s", apb_error ? "error" : "reset value");
      end
    join
    reg_expect(2, HEAD_LIMIT, 1000000, "HEAD_LIMIT after core reset");
    tod_capture(tod, at);
    check(tod <= longint'(real'(cycle - release_cycle) * 0.86) && tod + 200 >= longint'(real'(at - release_cycle) * 0.85),
          $sformatf("time of day %0d after core reset, %0d cycles after the release", tod, at - release_cycle));
    wait_cycles(300);

    // Each edge frame on ports 0 to 2 went through whole or was a fragment
    for (int p = 0; p < 3; p++)
      reg_expect(p, RX_FRAGMENTS, edge_frame[p].seen ? 0 : 1, "RX_FRAGMENTS");
    for (int p = 3; p < PORTS; p++)
      reg_expect(p, RX_FRAGMENTS, 1, "RX_FRAGMENTS");
    reg_expect(5, UL_FRAGMENTS, 1, "UL_FRAGMENTS");
    reg_expect(1, UL_FRAGMENTS, 0, "UL_FRAGMENTS");
    check(packet.seen, "uplink packet behind the fragment did not come out of mac_tx 5");
    for (int p = 0; p < 3; p++)
      $display("[resets] frame in the first cycle after the core reset on port %0d: %s", p,
               edge_frame[p].seen ? "taken whole" : "discarded as a fragment");

    $display("[resets] traffic again after the core reset");
    for (int s = 0; s < PORTS; s++)
      program_entry(s, 1, 'h0A00 + s, 'h1FFFF, ACTION_LOCAL, 1);
    ul_idle_percent = 0;
    dl_mode = READY_RANDOM;
    start_traffic(20, 2);
    wait_cycles(600);

    // Ring reset while a write is in flight; traffic must not notice
    $display("[resets] ring reset alone at core cycle %0d", cycle);
    fork
      apb(1, 4, HEAD_LIMIT, 777);
    join_none
    repeat (6)
      @(posedge ring_clk);
    #0.7;
    ring_rst_n = 0;
    repeat (20)
      @(posedge ring_clk);
    check(apb_cycles == -1, "APB access went on through a ring reset");
    ring_rst_n <= 1;
    fork
      read_idcode("JTAG right after the ring reset");
      begin
        @(core_tick);
        edge_frame[1] = transit_frame(1, 20, 1);
        edge_frame[1].not_before = cycle;
        rx_queue[1].push_first(edge_frame[1]);
      end
      begin
        apb(0, 4, HEAD_LIMIT, 0, 1);
        check(!apb_error && (apb_rdata == 1000000 || apb_rdata == 777),
              $sformatf("slice 4 HEAD_LIMIT right after the ring reset: error %0d, value %0d", apb_error, apb_rdata));
        $display("[resets] write in flight at the ring reset was %s, access in the first cycle took %0d ring cycles",
                 apb_rdata == 777 ? "done" : "not done", apb_cycles);
      end
    join
    wait_cycles(400);

    // Test reset with tck stopped, over the BYPASS instruction
    $display("[resets] test reset alone at core cycle %0d", cycle);
    reg_write(2, HEAD_LIMIT, 4242);
    shift_ir(IR_BYPASS, ir);
    tck_on = 0;
    #25;
    trst_n = 0;
    #40;
    trst_n = 1;
    #3;
    tck_on = 1;
    fork
      begin
        apb(0, 2, HEAD_LIMIT, 0, 1);
        check(!apb_error && apb_rdata == 4242, "register changed or access failed at the test reset");
      end
      begin
        tap_step(0, 0, captured[0]);
        shift_dr(32, 0, captured);
        check(captured[31:0] == IDCODE, $sformatf("data register after test reset reads %h, expected IDCODE",
                                                  captured[31:0]));
      end
    join
    shift_ir(IR_MBIST, ir);
    shift_dr(32, 0, captured);
    check(captured[31:30] == 0, $sformatf("MBIST status %h after test reset", captured[31:0]));
    reg_expect(2, HEAD_LIMIT, 4242, "HEAD_LIMIT after test reset");

    $display("[resets] stopping traffic");
    stop_traffic();
    wait_drained(3000, "resets");
  endtask

  // Register access

  task automatic test_r3();
    int unsigned value;
    real nominal_period;

    $display("[r3] identity and reset values");
    for (int node = 0; node <= TOP; node++)
      reg_expect(node, ID, 32'h4346_0001 | (node << 8), "ID");
    apb(0, 3, ID + 3, 0);
    check(!apb_error && apb_rdata == 32'h4346_0301, "ring_paddr[1:0] is not ignored");
    reg_expect(2, HEAD_LIMIT, 1000000, "HEAD_LIMIT");
    reg_expect(4, GCL_LENGTH, 1, "GCL_LENGTH");
    reg_expect(3, QUEUE_LINES + 8 * 3, (64 << 16) | 192, "QUEUE_LINES[3]");
    reg_expect(3, QUEUE_DESCS + 8 * 3, (8 << 16) | 24, "QUEUE_DESCS[3]");
    reg_expect(TOP, TOD_INCREMENT, 32'(TOD_STEP), "TOD_INCREMENT");
    reg_expect(TOP, TOD_COMMAND, 0, "TOD_COMMAND");

    $display("[r3] node 7, unmapped addresses and field widths");
    apb(0, 7, ID, 0);
    check(apb_error && apb_cycles <= 4, $sformatf("read of node 7: error %0d after %0d cycles", apb_error, apb_cycles));
    apb(1, 7, ID, 5);
    check(apb_error && apb_cycles <= 4, $sformatf("write to node 7: error %0d after %0d cycles", apb_error, apb_cycles));
    reg_write(1, 'h7F0, 32'hFFFF_FFFF);
    reg_expect(1, 'h7F0, 0, "unmapped address");
    reg_expect(TOP, 'h100, 0, "unmapped top address");
    reg_write(3, HEAD_LIMIT, 32'hFFFF_FFFF);
    reg_expect(3, HEAD_LIMIT, 32'h3FFF_FFFF, "HEAD_LIMIT");
    reg_write(0, MATCH_KEY + 40, 32'hFFFF_FFFF);
    reg_write(0, MATCH_MASK + 40, 32'hFFFF_FFFF);
    reg_expect(0, MATCH_KEY + 40, 32'h0001_FFFF, "MATCH_KEY[5]");
    reg_expect(0, MATCH_MASK + 40, 32'h8301_FFFF, "MATCH_MASK[5]");
    reg_write(0, MATCH_MASK + 40, 0);
    reg_write(5, ID, 0);
    reg_expect(5, ID, 32'h4346_0501, "ID after a write");

    $display("[r3] core reset: an access as it starts, during it and right after it");
    reg_write(2, HEAD_LIMIT, 'h1234);
    fork
      apb(0, 5, ID, 0);
      begin
        repeat (4)
          @(posedge ring_clk);
        #0.4;
        core_rst_n = 0;
      end
    join
    check(apb_error || apb_rdata == 32'h4346_0501, $sformatf("read of slice 5 as the core reset began gave %h", apb_rdata));
    apb(0, 2, HEAD_LIMIT, 0);
    check(apb_error && apb_cycles < 100, $sformatf("read of slice 2 in core reset: error %0d after %0d cycles", apb_error, apb_cycles));
    apb(1, 2, HEAD_LIMIT, 'h5678);
    check(apb_error, "write to slice 2 in core reset ended without an error");
    apb(0, TOP, ID, 0);
    check(apb_error, "read of the top in core reset ended without an error");
    @(posedge ring_clk);
    #0.5;
    core_rst_n = 1;
    apb(0, 2, HEAD_LIMIT, 0, 1);
    check(apb_error || apb_rdata == 1000000, $sformatf("slice 2 HEAD_LIMIT right after the core reset gave %h without an error",
                                                      apb_rdata));
    $display("[r3] access in the first ring cycle after the core reset: %s", apb_error ? "error" : "reset value");
    reg_expect(2, HEAD_LIMIT, 1000000, "HEAD_LIMIT after core reset");
    for (int node = 0; node <= TOP; node++)
      reg_expect(node, ID, 32'h4346_0001 | (node << 8), "ID after core reset");

    $display("[r3] time-out with the core clock stopped");
    reg_write(1, HEAD_LIMIT, 4321);
    core_clock_on = 0;
    apb(0, 1, ID, 0);
    check(apb_error && apb_rdata == 0, $sformatf("read with the core clock stopped: error %0d, data %h", apb_error, apb_rdata));
    check(apb_cycles >= 1024 && apb_cycles <= 1024 + 40, $sformatf("time-out after %0d ring cycles", apb_cycles));
    apb(1, 0, HEAD_LIMIT, 999);
    check(apb_error, "write with the core clock stopped ended without an error");
    core_clock_on = 1;

    // The late answers of both timed-out accesses must not be taken for these
    reg_expect(1, HEAD_LIMIT, 4321, "HEAD_LIMIT after a time-out");
    reg_expect(4, ID, 32'h4346_0401, "ID after a time-out");
    reg_expect(1, CONTROL, 0, "CONTROL after a time-out");
    reg_read(0, HEAD_LIMIT, value);
    $display("[r3] write that timed out was %s", value == 999 ? "done later" : "dropped");

    // At 850 ns a core cycle, slice 2 takes the read well inside the time-out and answers it well
    // after, so the next read reaches a node that is still busy with the first
    $display("[r3] a read behind a timed-out read of the same node, with a slow core clock");
    reg_write(2, HEAD_LIMIT, 'h2468);
    nominal_period = core_period;
    core_period = 850.0;
    apb(0, 2, ID, 0);
    check(apb_error ? apb_rdata == 0 : apb_rdata == 32'h4346_0201,
          $sformatf("slow read of slice 2 ID: error %0d, data %h", apb_error, apb_rdata));
    $display("[r3] first read with the slow core clock %s", apb_error ? "timed out" : "was answered");
    apb(0, 2, HEAD_LIMIT, 0);
    check(apb_error || apb_rdata == 'h2468,
          $sformatf("read of slice 2 HEAD_LIMIT behind a timed-out read gave %h without an error", apb_rdata));
    core_period = nominal_period;
    reg_expect(2, HEAD_LIMIT, 'h2468, "HEAD_LIMIT after the slow reads");
  endtask

  // Memory BIST

  task automatic test_r4();
    bit [63:0] value;
    bit [63:0] pattern;
    bit [3:0] ir;
    bit done;
    bit running;
    bit [29:0] failed;
    longint start;
    longint captured_at;
    int unsigned frames_before[PORTS];
    int unsigned now;
    int beats_before;
    Frame held[2];

    $display("[r4] IDCODE from Test-Logic-Reset, then BYPASS");
    tap_reset();
    shift_dr(32, 0, value);
    check(value[31:0] == IDCODE, $sformatf("IDCODE after Test-Logic-Reset reads %h", value[31:0]));
    pattern = {$urandom, $urandom};
    shift_ir(IR_BYPASS, ir);
    check(ir[1:0] == 2'b01, $sformatf("Capture-IR loaded %b", ir));
    shift_dr(40, pattern, value);
    check(value[0] == 0 && value[39:1] == pattern[38:0], "BYPASS is not one bit that captures zero");
    shift_ir(4'b0101, ir);
    shift_dr(40, pattern, value);
    check(value[0] == 0 && value[39:1] == pattern[38:0], "code 0101 does not select BYPASS");
    read_idcode("IDCODE instruction");

    $display("[r4] traffic, and two packets held behind closed gates on slice 0");
    for (int s = 0; s < PORTS; s++)
      program_entry(s, 1, 'h0A00 + s, 'h1FFFF, ACTION_LOCAL, 1);
    reg_write(0, GCL_CYCLE, 1000);
    reg_write(0, CONTROL, 1);
    held[0] = uplink_packet(0, 7, 128, tod_estimate() + 20000);
    held[1] = uplink_packet(0, 7, 144, tod_estimate() + 20000);
    ul_send(held[0]);
    ul_send(held[1]);
    dl_mode = READY_RANDOM;
    start_traffic(20, 2);
    wait_cycles(600);
    reg_expect(0, QUEUE_STATUS + 4 * 7, 32'h8002_0000 | 17, "QUEUE_STATUS[7] before BIST");
    for (int s = 0; s < PORTS; s++)
      reg_read(s, RX_FRAMES, frames_before[s]);
    shift_ir(IR_MBIST, ir);
    mbist_status(0, done, running, failed);
    check(!done && !running && failed == 0, $sformatf("MBIST status before BIST: done %0d running %0d fail %h", done, running, failed));

    $display("[r4] entering BIST under traffic at core cycle %0d", cycle);
    dl_mode = READY_ALWAYS;
    disturb_begin(0);
    shift_dr(32, 1, value);
    forbid_queued();
    wait_cycles(40);
    sinks_clear();
    bist_quiet = 1;
    tx_must_idle = 1;
    dl_must_idle = 1;
    beats_before = ul_beats_taken;
    reg_read(3, STATUS, now);
    check(now[0], "STATUS[0] of slice 3 is low in BIST");

    shift_dr(32, 3, value);
    start = jtag_update_cycle;
    captured_at = cycle;
    mbist_status(1, done, running, failed);
    check(running && !done, $sformatf("MBIST status %0d cycles after the start: done %0d running %0d",
                                      captured_at - start, done, running));
    forever begin
      captured_at = cycle;
      mbist_status(1, done, running, failed);
      if (done)
        break;
      if (captured_at - start > 3020) begin
        fail($sformatf("BIST not done %0d cycles after the start", captured_at - start));
        break;
      end
    end
    check(!running, "MBIST running stays high after done");
    check(failed == 0, $sformatf("BIST failed SRAMs %h", failed));
    $display("[r4] done between %0d and %0d core cycles after the start", captured_at - start - 460, captured_at - start);
    check(ul_beats_taken - beats_before <= 8, $sformatf("local_ul took %0d beats in BIST", ul_beats_taken - beats_before));

    $display("[r4] leaving BIST");
    bist_quiet = 0;
    tx_must_idle = 0;
    dl_must_idle = 0;
    shift_dr(32, 0, value);
    disturb_end(40);
    dl_mode = READY_RANDOM;
    wait_cycles(300);
    reg_expect(0, QUEUE_STATUS + 4 * 7, 0, "QUEUE_STATUS[7] after BIST");
    reg_expect(0, CONTROL, 1, "CONTROL after BIST");
    for (int s = 0; s < PORTS; s++) begin
      reg_read(s, RX_FRAMES, now);
      check(now >= frames_before[s], $sformatf("slice %0d RX_FRAMES went from %0d to %0d over BIST", s, frames_before[s], now));
    end
    reg_write(0, CONTROL, 0);
    check(held[0].forbid_from >= 0 && held[1].forbid_from >= 0, "held packets were not queued");
    ul_send(uplink_packet(0, 7, 128, tod_estimate() + 20000));
    wait_cycles(800);

    $display("[r4] test reset in the middle of a BIST at core cycle %0d", cycle);
    disturb_begin(0);
    shift_dr(32, 1, value);
    forbid_queued();
    wait_cycles(40);
    sinks_clear();
    bist_quiet = 1;
    tx_must_idle = 1;
    dl_must_idle = 1;
    shift_dr(32, 3, value);
    wait_cycles(600);
    #0.3;
    trst_n = 0;
    bist_quiet = 0;
    tx_must_idle = 0;
    dl_must_idle = 0;
    disturb_end(40);
    #30;
    trst_n = 1;
    tap_step(0, 0, value[0]);
    shift_dr(32, 0, value);
    check(value[31:0] == IDCODE, "IDCODE is not selected after test reset");
    shift_ir(IR_MBIST, ir);
    mbist_status(0, done, running, failed);
    check(!done && !running, $sformatf("MBIST status after test reset: done %0d running %0d", done, running));
    wait_cycles(800);

    $display("[r4] stopping traffic");
    stop_traffic();
    wait_drained(3000, "r4");
  endtask

  // Memory BIST with a stuck bit

  // The run's plusargs put a stuck bit into SRAMs of one slice and give the fail bits that BIST must
  // report. Those SRAMs run in lockstep, so at every sample they must have failed all or none.
  task automatic test_bist();
    bit [63:0] value;
    bit [3:0] ir;
    bit done;
    bit running;
    bit [29:0] failed;
    bit [29:0] expected = 0;
    int row = 0;
    int first_idle;
    bit unused;
    int found = 0;
    longint start;
    longint captured_at;
    int beats_before;
    Frame held;

    if (!$value$plusargs("bist_fail=%h", expected) || expected == 0)
      fail("the bist run needs +bist_fail with the fail bits that the stuck bit gives");
    void'($value$plusargs("sram_stuck_row=%d", row));

    $display("[bist] BIST entered, fail bits %h expected from a stuck bit in row %0d", expected, row);
    shift_ir(IR_MBIST, ir);
    mbist_status(1, done, running, failed);
    tx_must_idle = 1;
    dl_must_idle = 1;

    // The top's buffers toward slice 5 take a few beats of this packet and then hold it
    wait_cycles(20);
    held = uplink_packet(5, 0, 208, tod_estimate() + 40000);
    held.optional = 1;
    ul_send(held);
    beats_before = ul_beats_taken;

    // Element 0 writes all 256 words and element 1 reads row N after 2N more operations, which is
    // about 23 tck after the start for a small N. The samples go one tck apart across that time.
    first_idle = (256 + 2 * row) / 12 - 2;
    $display("[bist] restarts sampled %0d to %0d tck after the start", first_idle + 3, first_idle + 10);
    mbist_status(3, done, running, failed);
    for (int idle = first_idle; idle < first_idle + 8; idle++) begin
      repeat (idle)
        tap_step(0, 0, unused);
      mbist_status(idle < first_idle + 7 ? 3 : 1, done, running, failed);
      $display("[bist] %0d tck after the start: fail bits %h", idle + 3, failed);
      if ((failed & ~expected) != 0 || ((failed & expected) != 0 && (failed & expected) != expected))
        fail($sformatf("BIST sampled %0d tck after its start reports %h, which is not none or all of %h",
                       idle + 3, failed, expected));
      found += failed == expected;
    end
    check(found > 0 && found < 8, $sformatf("BIST reported the stuck bit in %0d of 8 samples", found));
    check(ul_beats_taken - beats_before <= 8, $sformatf("local_ul took %0d beats for slice 5 in BIST",
                                                        ul_beats_taken - beats_before));

    $display("[bist] whole BIST at core cycle %0d", cycle);
    shift_dr(32, 3, value);
    start = jtag_update_cycle;
    forever begin
      captured_at = cycle;
      mbist_status(1, done, running, failed);
      if (done)
        break;
      if (captured_at - start > 3020) begin
        fail($sformatf("BIST not done %0d cycles after the start", captured_at - start));
        break;
      end
    end
    check(!running, "MBIST running stays high after done");
    check(failed == expected, $sformatf("BIST reports failed SRAMs %h, expected %h", failed, expected));
    $display("[bist] done with fail bits %h", failed);

    $display("[bist] leaving BIST: done falls, the fail bits stay");
    shift_dr(32, 0, value);
    tx_must_idle = 0;
    dl_must_idle = 0;
    repeat (4)
      tap_step(0, 0, unused);
    mbist_status(0, done, running, failed);
    check(!done && !running && failed == expected,
          $sformatf("MBIST status after BIST: done %0d running %0d fail %h", done, running, failed));
    for (int waited = 0; waited < 1500 && !held.seen; waited += 16)
      wait_cycles(16);
    $display("[bist] the slice 5 packet held through BIST %s", held.seen ? "came out whole" : "was discarded");
    wait_drained(200, "bist");
  endtask

  // Downlink

  function automatic void dl_round_robin_check(string when);
    for (int i = 0; i + 6 <= dl_order.size(); i++) begin
      bit [PORTS-1:0] seen = 0;
      for (int k = i; k < i + 6; k++)
        seen[dl_order[k]] = 1;
      if (seen != '1) begin
        fail($sformatf("%s: local_dl slices %p are not round robin", when, dl_order));
        break;
      end
    end
  endfunction

  // Eight local entries a slice, each comparing one bit of the eAxC ID with the key's zero, so a
  // frame hits the first entry whose bit it has clear. The window moves by eight entries a slice.
  int window_next[PORTS];

  function automatic int window_first(int slice);
    return 8 * (slice % 3);
  endfunction

  task automatic program_window(int slice);
    for (int b = 0; b < 8; b++) begin
      int index = window_first(slice) + b;
      reg_write(slice, MATCH_MASK + 8 * index, {1'b1, 5'b0, 2'(ACTION_LOCAL), 7'b0, 17'(1 << b)});
      mirror[slice][index].enable = 1;
      mirror[slice][index].key = 0;
      mirror[slice][index].mask = 17'(1 << b);
      mirror[slice][index].action = 2'(ACTION_LOCAL);
    end
  endtask

  // Build a local frame for the next entry of its slice's window
  function automatic Frame window_frame(int p, int length, bit bad);
    int position = window_next[p] % 8;
    window_next[p]++;
    return ingress_frame(p, KIND_ECPRI, length, 1'($urandom), (1 << position) - 1, $urandom_range(2), bad);
  endfunction

  // Six ports of local frames at line rate, all starting in one cycle, with tready held low for
  // stall cycles from the cycle their first beats are taken
  task automatic dl_burst(int frames, int stall, bit may_truncate);
    longint start = cycle + 3;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < frames; k++) begin
        Frame f = window_frame(p, 256, k == 3);
        f.not_before = start;
        f.may_truncate = may_truncate;
        // A frame that finds its slice's buffer full is dropped whole
        f.optional = may_truncate;
        send(p, f);
      end
    while (cycle < start)
      @(core_tick);
    dl_mode = READY_HOLD;
    wait_cycles(stall);
    dl_order.delete();
    dl_log = 1;
    dl_mode = READY_ALWAYS;
    wait_cycles(14);
    dl_log = 0;
    dl_round_robin_check($sformatf("after a %0d-cycle stall", stall));
    for (int p = 0; p < PORTS; p++)
      while (!rx_idle(p))
        @(core_tick);
  endtask

  task automatic test_r5();
    $display("[r5] eight local entries on every slice");
    for (int s = 0; s < PORTS; s++)
      program_window(s);

    $display("[r5] %0d-cycle stall from empty buffers, six ports at line rate", DL_STALL_LIMIT);
    dl_burst(16, DL_STALL_LIMIT, 0);
    wait_drained(3000, "stall within the limit");
    for (int s = 0; s < PORTS; s++)
      reg_expect(s, DL_TRUNCATED, 0, "DL_TRUNCATED");

    $display("[r5] 300-cycle stall, six ports at line rate");
    dl_burst(10, 300, 1);
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++)
        send(p, window_frame(p, 64 + $urandom_range(200), k == 1));
    wait_drained(3000, "stall beyond the limit");
    for (int s = 0; s < PORTS; s++) begin
      check(downlink_truncated[s] > 0, $sformatf("slice %0d truncated nothing in a 300-cycle stall", s));
      $display("[r5] slice %0d: %0d frames, %0d truncated", s, downlink_seen[s], downlink_truncated[s]);
    end

    $display("[r5] random tready at a third of the line rate");
    dl_mode = READY_RANDOM;
    dl_random_percent = 60;
    for (int k = 0; k < 12; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        Frame f = window_frame(p, 64 + $urandom_range(250), $urandom_range(9) == 0);
        f.not_before = cycle + longint'(f.data.size()) + longint'($urandom_range(46));
        send(p, f);
      end
      for (int p = 0; p < PORTS; p++)
        while (!rx_idle(p))
          @(core_tick);
    end
    wait_drained(3000, "random tready");
    for (int s = 0; s < PORTS; s++) begin
      reg_expect(s, DL_FRAMES, downlink_seen[s], "DL_FRAMES");
      reg_expect(s, DL_TRUNCATED, downlink_truncated[s] + downlink_dropped[s], "DL_TRUNCATED");
    end
  endtask

  // Sample bus

  task automatic test_sample();
    $display("[sample] walking one over 264 bits");
    sample_step = 0;
    sample_mode = 1;
    wait_cycles(270);
    $display("[sample] walking zero over 264 bits");
    sample_step = 0;
    sample_mode = 2;
    wait_cycles(270);
    $display("[sample] random words, through a ring reset and a test reset");
    sample_mode = 0;
    wait_cycles(100);
    ring_rst_n = 0;
    wait_cycles(40);
    ring_rst_n = 1;
    trst_n = 0;
    wait_cycles(20);
    trst_n = 1;
    wait_cycles(200);
  endtask

  // Transmit stalls

  int stall_dropped[PORTS];

  // Hold mac_tx while a frame of length bytes and a 100-byte frame arrive, then drain at line rate.
  // Depending on length, the first is sent whole or cut and the second sent whole or dropped.
  task automatic stall_round(int p, int length);
    Frame first = ingress_frame(p, KIND_PLAIN, length, 0, 0, 0, 0);
    Frame second = ingress_frame(p, KIND_ECPRI, 100, 1'($urandom), 'h0C00 + $urandom_range(255), 0, 0);
    first.may_cut = 1;
    first.optional = 1;
    second.optional = 1;
    tx_mode[p] = READY_HOLD;
    send(p, first);
    send(p, second);
    while (!rx_idle(p))
      @(core_tick);
    wait_cycles(10);
    tx_mode[p] = READY_LINE;
    wait_cycles(220);
    stall_dropped[p] += !first.seen + !second.seen;
  endtask

  // Hold mac_tx while a 64-byte frame and three 64-byte PTP event frames fill the FIFO to 64 beats,
  // then take every beat. Each held event frame then has tready high in the cycle before its first
  // beat, so its residence, the stall included, is checked to one period.
  task automatic stall_ptp_round(int p, int hold, bit lead_event);
    Frame lead = ingress_frame(p, lead_event ? KIND_PTP : KIND_PLAIN, 64, 0, 0, 0, 0);
    Frame held[3];
    int exact_before = ptp_exact[p];
    int waited = 0;
    tx_mode[p] = READY_HOLD;
    send(p, lead);
    for (int k = 0; k < 3; k++) begin
      held[k] = ingress_frame(p, KIND_PTP, 64, k == 1, 0, (k + p) % 4, 0);
      send(p, held[k]);
    end
    while (!rx_idle(p))
      @(core_tick);
    wait_cycles(hold);
    tx_mode[p] = READY_ALWAYS;
    while (!(lead.seen && held[2].seen) && waited < 400) begin
      @(core_tick);
      waited++;
    end
    wait_cycles(20);
    tx_mode[p] = READY_LINE;
    foreach (held[k])
      check(held[k].seen, $sformatf("mac_tx %0d: PTP event frame %0d held in a %0d-cycle stall did not leave",
                                    p, held[k].number, hold));
    check(ptp_exact[p] - exact_before >= 3,
          $sformatf("mac_tx %0d: %0d of the 3 held PTP event frames had tready high before their first beat",
                    p, ptp_exact[p] - exact_before));
  endtask

  // Cycles from a cut frame's first beat at mac_rx to the release of mac_tx. The 600-byte frame
  // takes 225 cycles at mac_rx and the frame behind follows 7.5 cycles later, while the 64 beats
  // in the FIFO need at least 64 cycles to leave, so the two meet at a release near 165.
  localparam int CUT_HOLD_FIRST = 160;
  localparam int CUT_HOLD_LAST = 176;

  // Hold mac_tx while a 600-byte frame overflows the FIFO and is cut, and release it so that the
  // cut frame's closing beat leaves the FIFO around the cycle in which the first beat of the frame
  // behind enters it. The release moves one cycle a round, and the frame behind must leave whole.
  task automatic stall_cut_handover(int p);
    int cuts_before = transit_cuts[p];
    for (int hold = CUT_HOLD_FIRST; hold <= CUT_HOLD_LAST; hold++) begin
      Frame cut = ingress_frame(p, KIND_PLAIN, 600, 0, 0, 0, 0);
      Frame behind = ingress_frame(p, KIND_ECPRI, 100, 0, 'h0C00 + hold, 0, 0);
      int waited = 0;
      cut.may_cut = 1;
      cut.optional = 1;
      tx_mode[p] = READY_HOLD;
      send(p, cut);
      send(p, behind);
      while (cut.rx_cycle < 0)
        @(core_tick);
      while (cycle < cut.rx_cycle + hold)
        @(core_tick);
      tx_mode[p] = READY_ALWAYS;
      while (!behind.seen && waited < 400) begin
        @(core_tick);
        waited++;
      end
      stall_dropped[p] += !cut.seen;
      check(behind.seen, $sformatf("mac_tx %0d: frame behind a cut frame released %0d cycles after its first beat did not leave",
                                   p, hold));
    end
    tx_mode[p] = READY_LINE;
    $display("[stall] port %0d: %0d of %0d handover rounds cut their first frame", p,
             transit_cuts[p] - cuts_before, CUT_HOLD_LAST - CUT_HOLD_FIRST + 1);
  endtask

  int stall_ports_done;

  task automatic stall_port(int p);
    for (int length = 240; length <= 304; length += 16)
      stall_round(p, length);
    stall_round(p, 600);

    // PTP event frames held in the FIFO through stalls of several lengths
    stall_ptp_round(p, 30 + 53 * p, 0);
    stall_ptp_round(p, 400 - 41 * p, 1);

    // Cut frames whose closing beat leaves as the next frame arrives
    stall_cut_handover(p);

    // Send whole frames behind the stalls, PTP event frames among them
    for (int k = 0; k < 6; k++) begin
      Frame f = k % 3 == 1 ? ingress_frame(p, KIND_PTP, 90 + 4 * k, k == 4, 0, k % 4, 0) : transit_frame(p, 30, 1);
      send(p, f);
    end
    while (!rx_idle(p))
      @(core_tick);
    stall_ports_done++;
  endtask

  task automatic test_stall();
    $display("[stall] mac_tx held on every port while a frame of 240 to 600 bytes and one of 100 arrive, then while PTP event frames wait in the FIFO");
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        stall_port(port);
      join_none
    end
    while (stall_ports_done < PORTS)
      wait_cycles(50);
    wait_drained(1000, "stall");
    for (int s = 0; s < PORTS; s++) begin
      $display("[stall] port %0d: %0d frames cut, %0d dropped, %0d PTP residences checked to one period", s,
               transit_cuts[s], stall_dropped[s], ptp_exact[s]);
      check(transit_cuts[s] > 0 && stall_dropped[s] > 0, $sformatf("port %0d cut %0d frames and dropped %0d",
                                                                   s, transit_cuts[s], stall_dropped[s]));
      reg_expect(s, TRANSIT_CUTS, transit_cuts[s], "TRANSIT_CUTS");
      reg_expect(s, TRANSIT_DROPS, stall_dropped[s], "TRANSIT_DROPS");
      reg_expect(s, PTP_UPDATES, ptp_seen[s], "PTP_UPDATES");
    end
  endtask

  // Local queues

  int streams_active;

  // Send count packets to one queue, never more than depth of them queued
  task automatic queue_stream(int s, int q, int count, int depth);
    streams_active++;
    repeat (count) begin
      while (ul_descs_used[s][q] >= depth)
        @(core_tick);
      ul_send(uplink_packet(s, q, 64 + $urandom_range(12), tod_estimate() + 20000));
      @(core_tick);
    end
    streams_active--;
  endtask

  // Mark a packet that must never leave its slice
  function automatic void never_sent(Frame f, string reason);
    f.never = 1;
    f.optional = 1;
    f.never_reason = reason;
  endfunction

  task automatic test_queues();
    Frame fits[PORTS];
    int held_lines[PORTS];

    $display("[queues] on slices 0, 2 and 4, queue 13 takes descriptors 92 to 127, queues 11, 12, 14 and 15 one each");
    for (int s = 0; s < PORTS; s += 2) begin
      automatic int slice = s;
      reg_write(s, QUEUE_DESCS + 8 * 11, (1 << 16) | 88);
      reg_write(s, QUEUE_DESCS + 8 * 12, (1 << 16) | 89);
      reg_write(s, QUEUE_DESCS + 8 * 14, (1 << 16) | 90);
      reg_write(s, QUEUE_DESCS + 8 * 15, (1 << 16) | 91);
      reg_write(s, QUEUE_DESCS + 8 * 13, (36 << 16) | 92);
      fork
        queue_stream(slice, 13, 40, 10);
      join_none
    end

    // Write the next list's cycle while the gates stay disabled
    for (int s = 0; s < PORTS; s++)
      reg_write(s, GCL_CYCLE, 40);
    while (streams_active > 0)
      @(core_tick);
    wait_drained(3000, "queue 13 past the wrap of its region");

    $display("[queues] every gate closed; two packets in most queues, 64 lines and one more packet in queue 2, nine in queue 9, expired heads in queues 6 and 7");
    for (int s = 0; s < PORTS; s++)
      reg_write(s, CONTROL, 1);
    for (int s = 0; s < PORTS; s++) begin
      held_lines[s] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int count = (s % 2 == 0 && q inside {11, 12, 14, 15}) ? 1 : (q == 9 ? 9 : q == 2 ? 6 : 2);
        for (int k = 0; k < count; k++) begin
          Frame f;
          if (q inside {6, 7} && k == 0) begin
            f = uplink_packet(s, q, 64 + $urandom_range(36), tod_estimate() - 1100000);
            never_sent(f, "it was queued past HEAD_LIMIT");
          end else if (q == 2) begin
            // Fill the 64 lines with four packets of 13 lines and one of 12, so the sixth finds no line
            f = uplink_packet(s, q, k < 4 ? 208 : k == 4 ? 192 : 64, tod_estimate() + 40000);
            if (k == 5)
              never_sent(f, "no line of its queue was free");
          end else begin
            f = uplink_packet(s, q, q == 9 ? 64 : 64 + $urandom_range(36), tod_estimate() + 40000);
            if (q == 9 && k == 8)
              never_sent(f, "no descriptor of its queue was free");
            else if (q == 9)
              held_lines[s] += lines_of(f.data.size());
          end
          ul_send(f);
        end
      end
    end
    while (ul_queue.size() > 0 || ul_frame != null)
      @(core_tick);
    wait_cycles(100);
    for (int s = 0; s < PORTS; s++) begin
      reg_expect(s, UL_DROPS, 2, "UL_DROPS");
      reg_expect(s, HEAD_EXPIRED, 2, "HEAD_EXPIRED");
      reg_expect(s, QUEUE_STATUS + 4 * 9, 32'h8008_0000 | held_lines[s], "QUEUE_STATUS[9]");
    end

    // A disabled list opens every gate, however short its cycle. The next list is written meanwhile,
    // all but its cycle, which stays at 40 ns until the queues have drained.
    $display("[queues] gates disabled with the 40 ns cycle still programmed");
    for (int s = 0; s < PORTS; s++)
      reg_write(s, CONTROL, 0);
    fork
      wait_drained(3000, "held packets");
      for (int s = 0; s < PORTS; s++) begin
        reg_write(s, GCL_LENGTH, 2);
        reg_write(s, GCL_INTERVAL, 335);
        reg_write(s, GCL_MASK, 32'h1FFFF);
        reg_write(s, GCL_MASK + 8, 32'h0FFFF);
      end
    join
    for (int s = 0; s < PORTS; s++)
      reg_write(s, GCL_CYCLE, 1000);

    // D + 16 ns is 215 ns for 600 bytes and 336 ns for 980 bytes
    $display("[queues] 335 ns protected windows: a 600-byte packet fits, a 980-byte one never does");
    for (int s = 0; s < PORTS; s++)
      reg_write(s, CONTROL, 1);
    for (int s = 0; s < PORTS; s++) begin
      Frame too_long = uplink_packet(s, 5, 980, tod_estimate() + 30000);
      never_sent(too_long, "a 980-byte packet needs 336 ns of protected window");
      ul_send(too_long);
      fits[s] = uplink_packet(s, 4, 600, tod_estimate() + 31000);
      ul_send(fits[s]);
    end
    for (int waited = 0; waited < 4000; waited += 16) begin
      bit all_seen = 1;
      for (int s = 0; s < PORTS; s++)
        all_seen &= fits[s].seen;
      if (all_seen)
        break;
      wait_cycles(16);
    end
    wait_cycles(1200);
    wait_drained(200, "packets in protected windows");

    // The 600-byte packet lasts 199 ns, so it starts no later than 136 ns into the window. The
    // bench's time of day is good to a few ns, and 12 ns are allowed on either side.
    for (int s = 0; s < PORTS; s++) begin
      longint start;
      if (!fits[s].seen)
        continue;
      start = longint'(tod_reference) + longint'(real'(fits[s].tx_cycle - tod_reference_cycle) * 0.853333);
      $display("[queues] slice %0d: 600-byte packet started %0d ns into the cycle", s, start % 1000);
      check(start % 1000 <= 136 + 12 || start % 1000 >= 1000 - 12,
            $sformatf("slice %0d: 600-byte packet started %0d ns into the 1,000 ns cycle, outside the window that holds it",
                      s, start % 1000));
    end
  endtask

  // Time of day

  bit ptp_on;

  // Isolated PTP event frames, so that every correction can be checked to the cycle
  task automatic ptp_source(int p);
    while (ptp_on) begin
      Frame f = ingress_frame(p, KIND_PTP, 64 + $urandom_range(60), 1'($urandom), 0, $urandom_range(3), 0);
      f.not_before = cycle + longint'($urandom_range(8));
      send(p, f);
      while (!rx_idle(p))
        @(core_tick);
    end
  endtask

  // Check a capture against an earlier one: expected step plus elapsed core cycles at rate
  function automatic void tod_compare(string what, longint unsigned older, longint older_at,
                                      longint unsigned newer, longint newer_at, longint step, real rate);
    longint expected = step + longint'(real'(newer_at - older_at) * 0.853333 * rate);
    longint got = longint'(newer - older);
    check(got >= expected - 12 && got <= expected + 12,
          $sformatf("%s: time of day moved %0d ns, expected %0d", what, got, expected));
  endfunction

  // Cycles from the start of a capture's APB write to the capture itself
  longint capture_delay;

  // Local packet on slice 2 queue 0 must start when the time of day reaches base
  task automatic gate_wait(Frame f, longint unsigned base, longint unsigned tod, longint tod_at, string what);
    longint due = tod_at + capture_delay + longint'(real'(base - tod) / 0.853333);
    int waited = 0;
    while (!f.seen && waited < 6000) begin
      @(core_tick);
      waited++;
    end
    check(f.seen, $sformatf("%s: gated packet never came out", what));
    if (f.seen) begin
      check(f.tx_cycle >= due - 8, $sformatf("%s: packet started %0d cycles before the gate opened", what, due - f.tx_cycle));
      check(f.tx_cycle <= due + 40, $sformatf("%s: packet started %0d cycles after the gate opened", what, f.tx_cycle - due));
      $display("[tod] %s: packet started %0d cycles after the time of day reached the base", what, f.tx_cycle - due);
    end
  endtask

  task automatic test_tod();
    longint unsigned first;
    longint unsigned second;
    longint unsigned base;
    longint unsigned set_value = 64'h0000_0123_4567_8000;
    longint first_at;
    longint second_at;
    longint adjust;
    int unsigned status;
    Frame gated;
    Frame valid[2];

    $display("[tod] reset values and capture");
    reg_expect(TOP, ID, 32'h4346_0601, "ID");
    reg_expect(TOP, TOD_INCREMENT, 32'(TOD_STEP), "TOD_INCREMENT");
    reg_expect(TOP, UL_MISROUTED, 0, "UL_MISROUTED");
    // The time of day starts from zero as the core reset ends, which places the capture
    tod_capture(first, first_at);
    capture_delay = longint'(real'(first) / 0.853333) - (first_at - core_release_cycle - 3);
    $display("[tod] capture %0d core cycles into its APB write", capture_delay);
    check(capture_delay >= 0 && capture_delay <= 200,
          $sformatf("time of day %0d at core cycle %0d, %0d cycles after the core reset", first, first_at,
                    first_at - core_release_cycle));
    wait_cycles(1000);
    tod_capture(second, second_at);
    tod_compare("free run", first, first_at, second, second_at, 0, 1.0);

    $display("[tod] set and adjust with PTP event frames in flight");
    for (int p = 0; p < PORTS; p++)
      tx_mode[p] = READY_ALWAYS;
    ptp_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        ptp_source(port);
      join_none
    end
    reg_write(TOP, TOD_SET_LO, set_value[31:0]);
    reg_write(TOP, TOD_SET_HI, set_value[63:32]);
    first_at = cycle;
    reg_write(TOP, TOD_COMMAND, 1);
    tod_capture(second, second_at);
    tod_compare("set", set_value, first_at, second, second_at, 0, 1.0);
    first = second;
    first_at = second_at;
    reg_write(TOP, TOD_ADJUST, 1000000);
    reg_write(TOP, TOD_COMMAND, 2);
    tod_capture(second, second_at);
    tod_compare("adjust by +1 ms", first, first_at, second, second_at, 1000000, 1.0);
    first = second;
    first_at = second_at;
    reg_write(TOP, TOD_ADJUST, -750000);
    reg_write(TOP, TOD_COMMAND, 2);
    tod_capture(second, second_at);
    tod_compare("adjust by -0.75 ms", first, first_at, second, second_at, -750000, 1.0);
    ptp_on = 0;
    for (int p = 0; p < PORTS; p++)
      while (!rx_idle(p))
        @(core_tick);

    $display("[tod] TOD_INCREMENT at twice and at zero");
    timebase_steady_from = 64'h3FFF_FFFF_FFFF_FFFF;
    reg_write(TOP, TOD_INCREMENT, 32'(2 * TOD_STEP));
    tod_capture(first, first_at);
    wait_cycles(1000);
    tod_capture(second, second_at);
    tod_compare("double increment", first, first_at, second, second_at, 0, 2.0);
    reg_write(TOP, TOD_INCREMENT, 0);
    tod_capture(first, first_at);
    wait_cycles(300);
    tod_capture(second, second_at);
    check(second == first, $sformatf("time of day moved from %0d to %0d with a zero increment", first, second));
    reg_write(TOP, TOD_INCREMENT, 32'(TOD_STEP));
    timebase_steady_from = cycle;
    tod_capture(first, first_at);
    wait_cycles(500);
    tod_capture(second, second_at);
    tod_compare("increment restored", first, first_at, second, second_at, 0, 1.0);

    $display("[tod] gate schedule of slice 2 against the time of day");
    base = second + 1000000;
    reg_write(2, GCL_INTERVAL, 10000);
    reg_write(2, GCL_MASK, 32'h1FFFF);
    reg_write(2, GCL_CYCLE, 10000);
    reg_write(2, GCL_BASE_LO, base[31:0]);
    reg_write(2, GCL_BASE_HI, base[63:32]);
    reg_write(2, CONTROL, 1);
    gated = uplink_packet(2, 0, 128, 32'(base + 50000));
    ul_send(gated);
    wait_cycles(600);
    check(!gated.seen, "packet left slice 2 before its gate schedule started");
    reg_read(2, STATUS, status);
    check(status[1] == 0, "slice 2 STATUS says the schedule runs before its base");

    // Transit on port 2 would hold the gated packet back, so the PTP frames use the other ports
    ptp_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      if (port != 2)
        fork
          ptp_source(port);
        join_none
    end

    // Step to 2 us before the base
    tod_capture(first, first_at);
    adjust = longint'(base - 2000) - longint'(first) - longint'(real'(cycle - first_at + 90) * 0.853333);
    reg_write(TOP, TOD_ADJUST, 32'(adjust));
    reg_write(TOP, TOD_COMMAND, 2);
    tod_capture(second, second_at);
    check(second < base, "adjust overshot the base");
    gate_wait(gated, base, second, second_at, "after an adjust");
    reg_read(2, STATUS, status);
    check(status[1] == 1, "slice 2 STATUS says the schedule does not run after its base");

    // Step back before the base: the gates close until it comes again
    gated = uplink_packet(2, 0, 128, 32'(base + 50000));
    reg_write(TOP, TOD_SET_LO, 32'(base - 3000));
    reg_write(TOP, TOD_SET_HI, 32'((base - 3000) >> 32));
    reg_write(TOP, TOD_COMMAND, 1);
    ul_send(gated);
    tod_capture(second, second_at);
    check(second < base, "time of day is past the base after the set");
    gate_wait(gated, base, second, second_at, "after a set");
    ptp_on = 0;
    for (int p = 0; p < PORTS; p++)
      while (!rx_idle(p))
        @(core_tick);

    $display("[tod] uplink beats for slices 6 and 7");
    reg_write(2, CONTROL, 0);
    ul_send(uplink_packet(6, 3, 40, tod_estimate()));
    valid[0] = uplink_packet(1, 2, 96, tod_estimate() + 20000);
    ul_send(valid[0]);
    ul_send(uplink_packet(7, 9, 20, tod_estimate()));
    valid[1] = uplink_packet(4, 1, 112, tod_estimate() + 20000);
    ul_send(valid[1]);
    ul_send(uplink_packet(6, 0, 16, tod_estimate()));
    wait_drained(2000, "time of day");
    check(valid[0].seen && valid[1].seen, "uplink packets around the misrouted ones were lost");
    reg_expect(TOP, UL_MISROUTED, misrouted_beats, "UL_MISROUTED");
    for (int s = 0; s < PORTS; s++) begin
      reg_expect(s, UL_PACKETS, uplink_accepted[s], "UL_PACKETS");
      reg_expect(s, PTP_UPDATES, ptp_seen[s], "PTP_UPDATES");
    end
  endtask

  // Top ports

  // Test reset with tck stopped low in Shift-DR of BYPASS, while tdo shifts out a one
  task automatic ports_test_reset();
    bit [63:0] value;
    bit [3:0] ir;
    bit out;

    $display("[ports] test reset with tck stopped in Shift-DR of BYPASS");
    shift_ir(IR_BYPASS, ir);

    // Enter Shift-DR and shift two ones
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 1, out);
    tap_step(0, 1, out);
    tap_step(0, 1, out);
    check(out == 1, "BYPASS does not pass a one to tdo in Shift-DR");

    // Stop tck low after the falling edge that drives the one
    @(negedge tck);
    tck_on = 0;
    #12;
    check(tdo == 1, "tdo is low in Shift-DR of BYPASS after two ones");
    $display("[ports] tck stopped in Shift-DR with tdo %b", tdo);

    // Pulse trst_n, then one tck cycle with TMS low
    trst_n = 0;
    #4;
    trst_n = 1;
    #3;
    check(tdo == 0, "tdo is high in Test-Logic-Reset");
    tms = 0;
    tck_on = 1;
    @(posedge tck);
    #1;
    check(tdo == 0, "tdo rose on the rising tck edge from Test-Logic-Reset to Run-Test/Idle");
    @(negedge tck);
    #1;
    check(tdo == 0, "tdo is high in Run-Test/Idle after the test reset");
    $display("[ports] tdo %b in Run-Test/Idle after the test reset", tdo);

    // Read IDCODE, which the test reset selected
    shift_dr(32, 0, value);
    check(value[31:0] == IDCODE, $sformatf("data register after the test reset reads %h, expected IDCODE",
                                           value[31:0]));
  endtask

  // Core cycles between MBIST scans anchored one after another; a scan takes about 452
  localparam int SCAN_SPACING = 470;

  // Status of a BIST that finds a fault only at its last read: checked as the TAP polls it, after
  // core resets alone, and at captures one core cycle apart around the rise of done
  task automatic ports_bist(bit [29:0] expected);
    bit [63:0] value;
    bit [31:0] status;
    bit [31:0] before_done[2];
    bit [3:0] ir;
    bit done;
    bit running;
    bit [29:0] failed;
    bit unused;
    longint anchor;
    longint release_cycle;
    longint last_clear;
    longint first_done;
    longint delay;
    int reset_cycles[3] = '{2, 17, 40};

    $display("[ports] BIST started once and polled as fast as the TAP allows");
    shift_ir(IR_MBIST, ir);
    mbist_status(1, done, running, failed);
    tx_must_idle = 1;
    dl_must_idle = 1;

    // Start, then poll until done
    anchor = cycle + 40;
    mbist_scan_at(anchor, 3, status);
    last_clear = 0;
    first_done = -1;
    for (delay = SCAN_SPACING; first_done < 0; delay += SCAN_SPACING) begin
      mbist_scan_at(anchor + delay, 1, status);
      $display("[ports] capture %0d core cycles after the start scan: status %h", delay, status);
      if (status[31]) begin
        first_done = delay;
        check(status[29:0] == expected, $sformatf("first capture with done shows fail bits %h, expected %h",
                                                  status[29:0], expected));
        check(!status[30], "MBIST running stays high after done");
      end else begin
        last_clear = delay;
        check(delay == SCAN_SPACING || status[30], $sformatf("MBIST status %h: neither running nor done", status));
      end
      if (delay > 3600) begin
        fail($sformatf("BIST not done %0d core cycles after the start scan", delay));
        break;
      end
    end

    $display("[ports] core resets of 2, 17 and 40 cycles with no JTAG activity, tck stopped in the second");
    foreach (reset_cycles[i]) begin
      // Reset the core alone, then capture a few hundred cycles after the release
      if (i == 1)
        tck_on = 0;
      @(core_tick);
      core_rst_n <= 0;
      wait_cycles(reset_cycles[i]);
      core_rst_n <= 1;
      release_cycle = cycle;
      wait_cycles(400);
      tck_on = 1;
      mbist_status(1, done, running, failed);
      $display("[ports] core reset of %0d cycles: done %0d running %0d %0d core cycles after the release",
               reset_cycles[i], done, running, cycle - release_cycle);
      check(!done && !running, $sformatf("core reset of %0d cycles alone: MBIST done %0d running %0d",
                                         reset_cycles[i], done, running));
    end

    if (first_done < 0)
      return;

    // Each scan captures the BIST that the one before it started, then starts the next. Halve the
    // interval between the last capture without done and the first with it down to one core cycle.
    $display("[ports] BIST restarted to find the first capture with done, between %0d and %0d core cycles",
             last_clear, first_done);
    anchor = cycle + 40;
    mbist_scan_at(anchor, 3, status);
    while (first_done - last_clear > 1) begin
      delay = (last_clear + first_done) / 2;
      anchor += delay;
      mbist_scan_at(anchor, 3, status);
      $display("[ports] capture %0d core cycles after the start scan: status %h", delay, status);
      if (status[31]) begin
        first_done = delay;
        check(status[29:0] == expected, $sformatf("capture with done shows fail bits %h, expected %h",
                                                  status[29:0], expected));
      end else
        last_clear = delay;
    end

    // In simulation the synchronizer takes the status exactly as it stands at its sampling edge. Done
    // rises two or more core cycles after the last fail bit changes, so the captures one and two
    // core cycles before the first with done must already show every fail bit.
    for (int back = 1; back <= 2; back++) begin
      anchor += first_done - back;
      mbist_scan_at(anchor, back == 1 ? 2'd3 : 2'd1, before_done[back - 1]);
      $display("[ports] capture %0d core cycles after the start scan, %0d before the first with done: status %h",
               first_done - back, back, before_done[back - 1]);
      check(before_done[back - 1] == {2'b01, expected},
            $sformatf("capture %0d core cycles before done shows status %h, expected running with fail bits %h",
                      back, before_done[back - 1], expected));
    end

    $display("[ports] leaving BIST: done falls, the fail bits stay");
    shift_dr(32, 0, value);
    tx_must_idle = 0;
    dl_must_idle = 0;
    repeat (4)
      tap_step(0, 0, unused);
    mbist_status(0, done, running, failed);
    check(!done && !running && failed == expected,
          $sformatf("MBIST status after BIST: done %0d running %0d fail %h", done, running, failed));
  endtask

  // PTP Sync frames whose first beat is taken 3 to 10 cycles after a five-cycle core reset. Cycle 0
  // ends with the first core_clk edge that samples core_rst_n high, so cycle 3 is the first in which
  // every port must work normally.
  task automatic ports_ptp_after_reset();
    Frame sync[PORTS];
    longint asserted;
    longint release_cycle;
    longint delay;
    int waited;
    bit all_seen;

    $display("[ports] PTP Sync taken 3 to 10 cycles after a core reset, mac_tx_tready high");
    for (int p = 0; p < PORTS; p++)
      tx_mode[p] = READY_ALWAYS;
    for (int taken = 3; taken <= 10; taken++) begin
      // Hold the core reset for five cycles, with a Sync queued on every port
      @(core_tick);
      asserted = cycle;
      core_rst_n <= 0;
      for (int p = 0; p < PORTS; p++) begin
        sync[p] = ingress_frame(p, KIND_PTP, 90, 0, 0, 0, 0);
        sync[p].not_before = asserted + 5 + taken;
        send(p, sync[p]);
      end
      wait_cycles(5);
      core_rst_n <= 1;
      release_cycle = cycle;
      tod_reference = 0;
      tod_reference_cycle = cycle + 3;

      // Wait for all six to leave
      all_seen = 0;
      for (waited = 0; waited < 300 && !all_seen; waited++) begin
        @(core_tick);
        all_seen = 1;
        for (int p = 0; p < PORTS; p++)
          all_seen &= sync[p].seen;
      end

      // Check the cycle taken and the residence added
      for (int p = 0; p < PORTS; p++) begin
        Frame f = sync[p];
        check(f.rx_cycle == release_cycle + 1 + taken,
              $sformatf("port %0d Sync first beat taken %0d cycles after the release, expected %0d", p,
                        f.rx_cycle - release_cycle - 1, taken));
        if (!f.seen) begin
          fail($sformatf("port %0d Sync taken in cycle %0d after a core reset never left mac_tx", p, taken));
          continue;
        end
        delay = f.tx_cycle - f.rx_cycle;
        check(f.residence >= (delay - 1) * TOD_STEP && f.residence <= (delay + 1) * TOD_STEP,
              $sformatf("port %0d Sync taken in cycle %0d after a core reset: correctionField grew by %0d, expected %0d to %0d",
                        p, taken, f.residence, (delay - 1) * TOD_STEP, (delay + 1) * TOD_STEP));
      end
      $display("[ports] Sync taken in cycle %0d: port 0 sends it %0d cycles later, correctionField +%0d",
               taken, sync[0].tx_cycle - sync[0].rx_cycle, sync[0].residence);
      wait_cycles(20);
    end
    for (int p = 0; p < PORTS; p++)
      tx_mode[p] = READY_LINE;
  endtask

  // A frame of one beat is the first after a core reset, and again after a BIST left without a
  // start, on every port, with a Sync right behind it. Each leaves mac_tx whole, the one-beat frame
  // with the inverted FCS of no bytes, and the Sync with its residence to one period.
  task automatic ports_single_beat_first();
    Frame single[PORTS];
    Frame sync[PORTS];
    bit [3:0] ir;
    bit done;
    bit running;
    bit [29:0] failed;
    longint release_cycle;
    bit all_seen;

    for (int p = 0; p < PORTS; p++)
      tx_mode[p] = READY_ALWAYS;
    for (int way = 0; way < 2; way++) begin
      // Release the data path, by a five-cycle core reset or by leaving BIST
      if (way == 0) begin
        $display("[ports] one-beat frame first after a core reset, then a Sync, on every port");
        @(core_tick);
        core_rst_n <= 0;
        wait_cycles(5);
        core_rst_n <= 1;
        release_cycle = cycle;
        tod_reference = 0;
        tod_reference_cycle = cycle + 3;
      end else begin
        $display("[ports] one-beat frame first after a BIST left without a start, then a Sync, on every port");
        shift_ir(IR_MBIST, ir);
        mbist_status(1, done, running, failed);
        wait_cycles(200);
        mbist_status(0, done, running, failed);
        check(!done && !running, $sformatf("MBIST run without a start: done %0d running %0d", done, running));
        release_cycle = cycle + 40;
      end

      // Queue the one-beat frame and the Sync behind it
      for (int p = 0; p < PORTS; p++) begin
        single[p] = single_beat_frame(p);
        single[p].not_before = release_cycle + 6;
        send(p, single[p]);
        sync[p] = ingress_frame(p, KIND_PTP, 90, 0, 0, 0, 0);
        send(p, sync[p]);
      end

      // Wait for all twelve to leave
      all_seen = 0;
      for (int waited = 0; waited < 400 && !all_seen; waited++) begin
        @(core_tick);
        all_seen = 1;
        for (int p = 0; p < PORTS; p++)
          all_seen &= single[p].seen && sync[p].seen;
      end
      for (int p = 0; p < PORTS; p++) begin
        check(single[p].seen, $sformatf("port %0d one-beat frame %0d never left mac_tx", p, single[p].number));
        check(sync[p].seen, $sformatf("port %0d Sync behind a one-beat frame never left mac_tx", p));
      end
      $display("[ports] port 0 sends the one-beat frame %0d cycles after taking it, the Sync %0d cycles after, correctionField +%0d",
               single[0].tx_cycle - single[0].rx_cycle, sync[0].tx_cycle - sync[0].rx_cycle, sync[0].residence);
      wait_cycles(20);
    end
    for (int p = 0; p < PORTS; p++)
      tx_mode[p] = READY_LINE;
  endtask

  task automatic test_ports();
    bit [29:0] expected = 0;

    if (!$value$plusargs("bist_fail=%h", expected) || expected == 0)
      fail("the ports run needs +bist_fail with the fail bits that the coupling fault gives");
    ports_test_reset();
    ports_bist(expected);
    ports_ptp_after_reset();
    ports_single_beat_first();
    wait_drained(300, "ports");
  endtask


  // Run selection

  real watchdog_us = 150.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bring_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "r3": test_r3();
      "r4": test_r4();
      "r5": test_r5();
      "sample": test_sample();
      "tod": test_tod();
      "stall": test_stall();
      "queues": test_queues();
      "bist": test_bist();
      "ports": test_ports();
      default: fail($sformatf("no run called %s", test_name));
    endcase

    if (optional_lost > 0)
      $display("[%s] %0d frames in flight at a reset or BIST were lost, as allowed", test_name, optional_lost);
    $display("[%s] done at core cycle %0d, %0d errors", test_name, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

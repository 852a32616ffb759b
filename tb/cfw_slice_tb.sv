// Peony-CFW slice testbench

module cfw_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cfw_model_pkg::*;
  import cfw_tb_pkg::*;

  localparam int SLICE = 3;
  localparam bit [2:0] NODE = 3'(SLICE);
  localparam real RING_PERIOD = 4.0;

  real core_period = 0.853333;
  string test = "workload";
  int seed = 1;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic bist_run = 0;
  logic bist_start = 0;
  logic bist_run_request = 0;
  logic bist_start_request = 0;
  wire bist_done;
  wire [4:0] bist_fail;
  wire [15:0] scan_out;

  cfw_clock_if clock (core_clk);
  cfw_mac_if mac_rx (core_clk);
  cfw_mac_if mac_tx (core_clk);
  cfw_uplink_if uplink (core_clk);
  cfw_downlink_if downlink (core_clk);
  cfw_ring_if ring (ring_clk);

  cfw_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(3'(SLICE)),
    .mac_rx_tdata(mac_rx.tdata),
    .mac_rx_tkeep(mac_rx.tkeep),
    .mac_rx_tlast(mac_rx.tlast),
    .mac_rx_tuser(mac_rx.tuser),
    .mac_rx_tvalid(mac_rx.tvalid),
    .mac_tx_tdata(mac_tx.tdata),
    .mac_tx_tkeep(mac_tx.tkeep),
    .mac_tx_tlast(mac_tx.tlast),
    .mac_tx_tvalid(mac_tx.tvalid),
    .mac_tx_tready(mac_tx.tready),
    .local_ul_tdata(uplink.tdata),
    .local_ul_tkeep(uplink.tkeep),
    .local_ul_tlast(uplink.tlast),
    .local_ul_tdest(uplink.tdest),
    .local_ul_tuser(uplink.tuser),
    .local_ul_tvalid(uplink.tvalid),
    .local_ul_tready(uplink.tready),
    .local_dl_tdata(downlink.tdata),
    .local_dl_tkeep(downlink.tkeep),
    .local_dl_tlast(downlink.tlast),
    .local_dl_tuser(downlink.tuser),
    .local_dl_tvalid(downlink.tvalid),
    .local_dl_tready(downlink.tready),
    .tod(clock.tod),
    .timebase(clock.timebase),
    .ring_in_data(ring.in_data),
    .ring_in_valid(ring.in_valid),
    .ring_in_last(ring.in_last),
    .ring_out_data(ring.out_data),
    .ring_out_valid(ring.out_valid),
    .ring_out_last(ring.out_last),
    .bist_run(bist_run),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
`ifdef CORE_PERIOD_NS
    // Gate-level builds give the period as a constant, because Verilator 5.046 then schedules the
    // ring node's address compare correctly. The plusarg must give exactly the same value.
    if (core_period != `CORE_PERIOD_NS)
      $fatal(1, "core period %.9f ns from +period_ns differs from CORE_PERIOD_NS %.9f ns", core_period,
             `CORE_PERIOD_NS);
    forever #(`CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
`else
    // verilator lint_off ZERODLY
    forever #(core_period / 2.0) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
`endif
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Time of day and timebase, advanced each core cycle
  bit [15:0] tod_fraction;
  longint tod_step;

  bit [16:0] tod_sum;

  always @(posedge core_clk) begin
    tod_sum = {1'b0, tod_fraction} + 17'(TIMEBASE_STEP);
    clock.cycle <= clock.cycle + 1;
    clock.timebase <= clock.timebase + 48'(TIMEBASE_STEP);
    tod_fraction <= tod_sum[15:0];
    clock.tod <= clock.tod + 64'(tod_sum[16]) + 64'(tod_step);
    tod_step <= 0;
  end

  // BIST controls come from registers, set from requests made at the falling edge
  always @(posedge core_clk) begin
    bist_run <= bist_run_request;
    bist_start <= bist_start_request;
  end

  mac_rx_driver rx;
  mac_tx_sink tx;
  uplink_driver ul;
  downlink_sink dl;
  ring_port ring_bus;
  slice_checker board;

  int rx_id = 1;
  int ul_id = 1;

  // Stimulus helpers

  function automatic rx_frame make_rx(frame_spec_t spec, int phase = 0, longint not_before = 0);
    rx_frame frame;
    spec.id = rx_id;
    rx_id++;
    frame = new(spec.id, phase, not_before);
    frame.bytes = build_frame(spec);
    return frame;
  endfunction

  function automatic rx_frame send_rx(frame_spec_t spec, int phase = 0, longint not_before = 0);
    rx_frame frame = make_rx(spec, phase, not_before);
    rx.send(frame);
    return frame;
  endfunction

  function automatic local_packet send_ul(int queue, int length, bit [31:0] deadline,
                                          int slice = SLICE, longint not_before = 0);
    local_packet packet = new();
    uplink_packet item;
    packet.id = ul_id;
    ul_id++;
    packet.queue = queue;
    packet.deadline = deadline;
    packet.bytes = build_packet(length, packet.id, queue);
    item = new(packet, slice, not_before);
    ul.send(item);
    return packet;
  endfunction

  // Mixed transit frame of a given length
  function automatic frame_spec_t transit_spec(int length);
    frame_spec_t spec;
    int pick = $urandom_range(0, 19);
    if (pick < 6)
      spec = frame_spec(FRAME_ECPRI, length, 0, 0, 16'h3000 + 16'($urandom_range(0, 4095)), 8'd0);
    else if (pick < 8)
      spec = frame_spec(FRAME_ECPRI, length, 0, 1, 16'h3000 + 16'($urandom_range(0, 4095)), 8'd1);
    else if (pick < 11)
      spec = frame_spec(FRAME_IEEE1914, length, 0, pick == 10, 16'h0080 + 16'($urandom_range(0, 127)));
    else if (pick < 15)
      spec = frame_spec(FRAME_PLAIN, length, 0, pick == 14);
    else if (pick < 17)
      spec = frame_spec(FRAME_PTP, length, 0, pick == 16, 0, 8'($urandom_range(0, 3)));
    else if (pick < 18)
      spec = frame_spec(FRAME_PTP, length, 0, 0, 0, 8'h8);
    else
      spec = frame_spec(length >= 96 ? FRAME_PTP_UDP : FRAME_PLAIN, length, 0);
    spec.bad_fcs = $urandom_range(0, 63) == 0;
    return spec;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for the rising edge that ends the given cycle
  task automatic until_cycle(longint cycle);
    while (clock.cycle < cycle)
      @(posedge core_clk);
  endtask

  // Step the time of day at the next rising edge
  task automatic step_tod(longint amount);
    bit [63:0] previous;
    @(negedge core_clk);
    previous = clock.tod;
    tod_step = amount;
    @(posedge core_clk);
    @(negedge core_clk);
    if (clock.tod - previous < 64'(amount) || clock.tod - previous > 64'(amount) + 1)
      fail($sformatf("bench: time of day step of %0d ns not applied", amount));
    note($sformatf("time of day stepped by %0d ns to %0d", amount, clock.tod));
  endtask

  function automatic longint cycle_at_tod(bit [63:0] t);
    longint delta = longint'(t - clock.tod);
    return longint'(clock.cycle) + (delta * 65536) / longint'(TIMEBASE_STEP);
  endfunction

  // Register access

  task automatic reg_read(bit [12:0] address, output bit [31:0] data);
    bit error;
    bit timeout;
    ring_bus.access(0, NODE, address, 0, data, error, timeout);
    if (timeout)
      fail($sformatf("ring: read of %03h got no response", address));
    else if (error)
      fail($sformatf("ring: read of %03h ended with an error", address));
  endtask

  task automatic reg_write(bit [12:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit timeout;
    ring_bus.access(1, NODE, address, data, unused, error, timeout);
    if (timeout)
      fail($sformatf("ring: write of %03h got no response", address));
    else if (error)
      fail($sformatf("ring: write of %03h ended with an error", address));
  endtask

  task automatic reg_expect(bit [12:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (%03h) reads %08h, expected %08h", name, address, value,
                     expected));
  endtask

  task automatic set_entry(int index, bit enable, bit [16:0] key, bit [16:0] mask, bit [1:0] action);
    reg_write(REG_MATCH + 13'(8 * index), {15'b0, key});
    reg_write(REG_MATCH + 13'(8 * index + 4), {enable, 5'b0, action, 7'b0, mask});
    board.set_entry(index, enable, key, mask, action);
  endtask

  task automatic set_head_limit(int limit);
    reg_write(REG_HEAD_LIMIT, 32'(limit));
    board.head_limit = limit;
  endtask

  task automatic set_region(int queue, int line_base, int line_count, int desc_base, int desc_count);
    reg_write(REG_QUEUE + 13'(8 * queue), {5'b0, 11'(line_count), 6'b0, 10'(line_base)});
    reg_write(REG_QUEUE + 13'(8 * queue + 4), {8'b0, 8'(desc_count), 9'b0, 7'(desc_base)});
    board.store.line_base[queue] = line_base;
    board.store.line_count[queue] = line_count;
    board.store.desc_base[queue] = desc_base;
    board.store.desc_count[queue] = desc_count;
  endtask

  // Opening the gates takes effect in the model first, closing them after the write
  task automatic gates_off();
    board.gates.enable = 0;
    reg_write(REG_CONTROL, 0);
  endtask

  task automatic gates_on(bit [63:0] base, bit [31:0] cycle_ns, int length, bit [31:0] intervals[],
                          bit [16:0] masks[]);
    gates_off();
    reg_write(REG_GCL_BASE_LO, base[31:0]);
    reg_write(REG_GCL_BASE_HI, base[63:32]);
    reg_write(REG_GCL_CYCLE, cycle_ns);
    reg_write(REG_GCL_LENGTH, 32'(length));
    board.gates.base = base;
    board.gates.cycle_ns = cycle_ns;
    board.gates.length = length;
    for (int e = 0; e < length; e++) begin
      reg_write(REG_GCL + 13'(8 * e), intervals[e]);
      reg_write(REG_GCL + 13'(8 * e + 4), {15'b0, masks[e]});
      board.gates.interval[e] = intervals[e];
      board.gates.mask[e] = masks[e];
    end
    reg_write(REG_CONTROL, 1);
    board.gates.enable = 1;
    board.gates.start(clock.tod);
  endtask

  task automatic check_counters(string when);
    bit [31:0] value;
    board.resolve_optional();
    board.settle_losses();
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 13'(4 * i), value);
      if (value !== board.counts[i][31:0])
        fail($sformatf("counter %s reads %0d, the model counts %0d (%s)", counter_name(i), value,
                       board.counts[i], when));
    end
    note($sformatf("counters checked %s: rx %0d, transit %0d, local %0d, dl %0d, discards %0d",
                   when, board.counts[RX_FRAMES], board.counts[TRANSIT_FRAMES],
                   board.counts[UL_SENT], board.counts[DL_FRAMES], board.counts[DISCARDS]));
  endtask

  // Wait until every expected output has left and the ports are quiet
  task automatic drain(int limit, int leftover_packets = 0);
    int quiet = 0;
    int waited = 0;
    while (quiet < 100 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (rx.idle() && ul.idle() && !board.outputs_pending() &&
          board.store.packets() <= leftover_packets && mac_tx.tvalid !== 1'b1 &&
          downlink.tvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (waited >= limit)
      fail($sformatf("drain: %0d transit, %0d local frames and %0d packets still expected after %0d cycles",
                     board.transit_q.size(), board.local_q.size(), board.store.packets(),
                     limit));
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    board.path_reset(clock.cycle + 1, 1);
    #0.3 core_rst_n = 0;
    note($sformatf("core reset asserted in cycle %0d", clock.cycle));
  endtask

  // Release so that the pin rises in the given cycle
  task automatic core_reset_release(longint cycle);
    until_cycle(cycle - 1);
    board.path_release(cycle);
    #0.3 core_rst_n = 1;
    note($sformatf("core reset released in cycle %0d", cycle));
  endtask

  // Runs

  // Line rate with 60% transit and the local queues backlogged
  bit feeding;

  task automatic test_workload();
    int queued = 0;
    int late = 0;
    int lost = 0;
    int worst = 0;
    int slots = 0;
    int first;
    int last;
    longint ingress_end;
    real bits;
    real span;
    bit [31:0] deadline_base = clock.tod[31:0] + 32'd200000;

    note("workload: transit entries, local flows 0x01xx, discard flows 0x02xx");
    set_entry(1, 1, 17'h00100, 17'h1FF00, 2'd1);
    set_entry(4, 1, 17'h00200, 17'h1FF00, 2'd2);

    // Keep about 40 uplink packets waiting, equal in length to the slots they fill
    feeding = 1;
    fork
      begin
        while (feeding) begin
          if (ul.pending.size() + board.store.packets() < 40) begin
            void'(send_ul(queued % 16, 192, deadline_base + 32'(64 * queued)));
            queued++;
          end
          @(posedge core_clk);
        end
      end
    join_none
    until_cycle(clock.cycle + 800);

    note("workload: 420 frames at line rate");
    for (int k = 0; k < 420; k++) begin
      if ($urandom_range(0, 99) < 50)
        void'(send_rx(transit_spec($urandom_range(64, 532))));
      else begin
        frame_spec_t spec = frame_spec(FRAME_ECPRI, 192, 0, k % 5 == 0, 16'h0100 + 16'(k % 256));
        if ($urandom_range(0, 7) == 0)
          spec.flow = 16'h0200 + 16'(k % 256);
        void'(send_rx(spec));
        slots++;
      end
    end
    while (!rx.idle())
      @(posedge core_clk);
    ingress_end = clock.cycle;
    feeding = 0;
    note($sformatf("workload: ingress done at cycle %0d, %0d slots for local packets", ingress_end,
                   slots));
    drain(20000);

    // Rate over a window of egress frame starts after 100 frames of warm-up
    first = 100;
    last = first;
    while (last + 1 < tx.history.size() && tx.history[last+1].first_accept_cycle <= ingress_end)
      last++;
    if (last - first < 200)
      fail($sformatf("workload: window of %0d frames is too short", last - first));
    else begin
      bits = 0;
      for (int i = first; i < last; i++) begin
        int ideal = (3 * (tx.history[i].bytes.size() + 20) + 7) / 8;
        int spent = int'(tx.history[i+1].first_accept_cycle - tx.history[i].first_accept_cycle);
        bits += 8.0 * (tx.history[i].bytes.size() + 20);
        if (spent > ideal) begin
          late++;
          lost += spent - ideal;
          if (spent - ideal > worst)
            worst = spent - ideal;
          if (late <= 8)
            note($sformatf("workload: %s frame of %0d bytes at cycle %0d starts %0d cycles late behind a %s frame",
                           tx.history[i+1].bytes[8] == TAG_UPLINK ? "local" : "transit",
                           tx.history[i+1].bytes.size(), tx.history[i+1].first_accept_cycle,
                           spent - ideal, tx.history[i].bytes[8] == TAG_UPLINK ? "local" : "transit"));
        end
      end
      note($sformatf("workload: %0d frame starts later than line rate allows, %0d cycles lost, at most %0d at once",
                     late, lost, worst));
      span = real'(tx.history[last].first_accept_cycle - tx.history[first].first_accept_cycle) *
             core_period;
      note($sformatf("workload: %0d frames from cycle %0d to %0d, %0d busy cycles at mac_tx",
                     last - first, tx.history[first].first_accept_cycle,
                     tx.history[last].first_accept_cycle, tx.busy_cycles));
      $display("FIGURE line_gbps %.3f", bits / span);
    end
    check_counters("after the workload");
    if (board.local_seen < slots / 2)
      fail($sformatf("workload: only %0d local packets sent for %0d slots", board.local_seen,
                     slots));
    $display("FIGURE cycles %0d", clock.cycle);
  endtask

  // Every frame type in both MAC phases, alone on the link
  task automatic test_latency();
    frame_spec_t specs[$];
    int lengths[2] = '{97, 131};
    longint start;
    longint wrap_cycle;
    rx_frame wrap_frame;
    note("latency: entries that these frames miss");
    set_entry(0, 1, 17'h01234, 17'h1FFFF, 2'd1);
    set_entry(1, 1, 17'h10001, 17'h1FFFF, 2'd2);

    // A PTP event frame resident while the timebase wraps
    wrap_cycle = longint'(clock.cycle) + longint'((49'h1_0000_0000_0000 - {1'b0, clock.timebase} +
                                                   49'(TIMEBASE_STEP) - 49'd1) / 49'(TIMEBASE_STEP));
    wrap_frame = send_rx(frame_spec(FRAME_PTP, 97, 0, 0, 0, 8'd0), 1, wrap_cycle - 8);
    note($sformatf("latency: PTP event frame across the timebase wrap in cycle %0d", wrap_cycle));
    drain(int'(wrap_cycle - longint'(clock.cycle)) + 2000);
    if (!wrap_frame.seen || wrap_frame.first_cycle >= wrap_cycle || wrap_frame.out_cycle <= wrap_cycle)
      fail($sformatf("latency: frame %0d did not span the timebase wrap (cycles %0d to %0d)",
                     wrap_frame.id, wrap_frame.first_cycle, wrap_frame.out_cycle));

    for (int l = 0; l < 2; l++) begin
      specs.push_back(frame_spec(FRAME_PLAIN, lengths[l], 0));
      specs.push_back(frame_spec(FRAME_PLAIN, lengths[l], 0, 1));
      specs.push_back(frame_spec(FRAME_ECPRI, lengths[l], 0, 0, 16'h0777, 8'd0));
      specs.push_back(frame_spec(FRAME_ECPRI, lengths[l], 0, 1, 16'h0778, 8'd0));
      specs.push_back(frame_spec(FRAME_IEEE1914, lengths[l], 0, 0, 16'h0033));
      specs.push_back(frame_spec(FRAME_PTP, lengths[l], 0, 0, 0, 8'd0));
      specs.push_back(frame_spec(FRAME_PTP, lengths[l], 0, 1, 0, 8'd1));
      specs.push_back(frame_spec(FRAME_PTP_UDP, lengths[l], 0, 0, 0, 8'd0));
    end
    specs.push_back(frame_spec(FRAME_PTP, 64, 0, 0, 0, 8'd2));
    specs.push_back(frame_spec(FRAME_PTP, 64, 0, 0, 0, 8'd3));
    specs.push_back(frame_spec(FRAME_PTP, 64, 0, 0, 0, 8'h8));
    specs.push_back(frame_spec(FRAME_PTP, 68, 0, 0, 0, 8'h0));
    specs[specs.size()-1].correction = 64'h0000_0000_FFFF_FFF0;
    specs.push_back(frame_spec(FRAME_PTP, 72, 0, 1, 0, 8'h1));
    specs[specs.size()-1].correction = 64'hFFFF_FFFF_FFFF_0000;
    specs.push_back(frame_spec(FRAME_ECPRI, 64, 0, 0, 16'h0779, 8'd0));
    specs[specs.size()-1].bad_fcs = 1;

    start = clock.cycle + 20;
    foreach (specs[i])
      for (int phase = 1; phase <= 2; phase++) begin
        int offset = 140 * (2 * i + phase);
        void'(send_rx(specs[i], phase, start + 64'(offset)));
      end
    note($sformatf("latency: %0d frames, one every 140 cycles", 2 * specs.size()));
    drain(40000);

    // PTP event frames right behind another frame, over the alignments of the MAC gap
    note("latency: PTP event frames behind frames of 64 to 92 bytes");
    start = clock.cycle + 20;
    for (int k = 0; k < 16; k++) begin
      int offset = 200 * k;
      void'(send_rx(frame_spec(FRAME_PLAIN, 64 + 4 * (k / 2), 0), 1 + k % 2, start + 64'(offset)));
      void'(send_rx(frame_spec(FRAME_PTP, 80, 0, k % 4 >= 2, 0, 8'(k % 4))));
    end
    drain(10000);
    check_counters("after the latency frames");
    if (board.exact_ptp < 10)
      fail($sformatf("latency: only %0d PTP residences checked exactly", board.exact_ptp));
    $display("FIGURE transit_latency_cycles %0d", board.max_latency);
    if (board.max_latency > 16)
      fail($sformatf("latency: %0d cycles from mac_rx to mac_tx, above 16", board.max_latency));
    if (board.latency_frames != 2 * specs.size() + 17)
      fail($sformatf("latency: %0d of %0d frames measured alone on the link", board.latency_frames,
                     2 * specs.size() + 17));
  endtask

  // Background traffic for the reset and BIST runs, at most two packets a queue
  bit background;

  task automatic start_background(bit [31:0] deadline_base);
    background = 1;
    fork
      begin
        int k = 0;
        int packets = 0;
        while (background) begin
          if (rx.pending.size() < 2) begin
            if (k % 3 == 1)
              void'(send_rx(frame_spec(FRAME_ECPRI, 200, 0, 0, 16'h0100 + 16'(k % 64), 8'd0)));
            else
              void'(send_rx(transit_spec($urandom_range(120, 440))));
            k++;
          end
          if (ul.pending.size() == 0 && !ul.active() &&
              board.store.lists[packets % 16].items.size() < 2) begin
            void'(send_ul(packets % 16, $urandom_range(64, 208), deadline_base + 32'(packets)));
            packets++;
          end
          @(posedge core_clk);
        end
      end
    join_none
  endtask

  task automatic stop_background();
    background = 0;
    @(posedge core_clk);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    bit timeout;
    longint release_cycle;
    rx_frame early;
    local_packet early_packet;
    bit [31:0] limit_seen;

    set_entry(1, 1, 17'h00100, 17'h1FFC0, 2'd1);

    // Core reset alone in mid-traffic
    note("resets: core reset in mid-traffic");
    start_background(clock.tod[31:0] + 32'd100000);
    cycles(1500);

    // Hold an uplink packet after its first beat, then wait for frames part-way at mac_rx and mac_tx
    while (!(ul.active() && ul.position >= 16))
      @(posedge core_clk);
    ul.pause = 1;
    while (!(tx.active() && tx.current.beats > 8 && rx.active() &&
             rx.current.bytes.size() - rx.position >= 40))
      @(posedge core_clk);
    core_reset_assert();
    fork
      begin
        ring_bus.access(0, NODE, REG_ID, 0, value, error, timeout);
        if (timeout || !error)
          fail($sformatf("resets: read during core reset gave error %0b, time-out %0b", error,
                         timeout));
      end
    join_none
    cycles(300);

    // Release while a long frame is in progress at mac_rx
    while (!(rx.active() && rx.current.bytes.size() - rx.position >= 40 &&
             rx.position >= 8))
      @(posedge core_clk);
    release_cycle = clock.cycle + 1;
    board.path_release(release_cycle);
    #0.3 core_rst_n = 1;
    note($sformatf("core reset released in cycle %0d with a frame in progress", release_cycle));
    ul.pause = 0;

    // Register access in the first ring cycle after the release
    ring_bus.access(0, NODE, REG_HEAD_LIMIT, 0, value, error, timeout);
    if (timeout || (!error && value != HEAD_LIMIT_RESET))
      fail($sformatf("resets: read after release gave %08h, error %0b, time-out %0b", value, error,
                     timeout));
    note($sformatf("resets: read in the first ring cycle after release: error %0b", error));

    // Traffic goes on with an empty table, then the entry is restored between frames
    cycles(600);
    rx.hold = 1;
    while (rx.active())
      @(posedge core_clk);
    cycles(40);
    set_entry(1, 1, 17'h00100, 17'h1FFC0, 2'd1);
    rx.hold = 0;
    cycles(1500);
    stop_background();
    drain(20000);
    check_counters("after the first core reset");
    if (board.counts[RX_FRAGMENTS] != 1 || board.counts[UL_FRAGMENTS] != 1)
      fail($sformatf("resets: %0d receive and %0d uplink fragments, expected 1 and 1",
                     board.counts[RX_FRAGMENTS], board.counts[UL_FRAGMENTS]));

    // Core reset with accesses in the first cycle after release
    note("resets: core reset with accesses in the first cycle after release");
    start_background(clock.tod[31:0] + 32'd100000);
    cycles(1200);
    stop_background();
    rx.hold = 1;
    ul.pause = 1;
    while (rx.active() || ul.active())
      @(posedge core_clk);
    rx.hold = 0;
    ul.pause = 0;
    core_reset_assert();
    cycles(30);
    release_cycle = clock.cycle + 12;
    early = send_rx(frame_spec(FRAME_ECPRI, 160, 0, 0, 16'h0555, 8'd0), 1, release_cycle);
    early_packet = send_ul(2, 128, clock.tod[31:0] + 32'd5000, SLICE, release_cycle);
    void'(send_rx(frame_spec(FRAME_PLAIN, 100, 0), 0, release_cycle));
    fork
      begin
        @(posedge ring_clk);
        #0.1;
        ring_bus.access(1, NODE, REG_HEAD_LIMIT, 32'd123456, value, error, timeout);
        if (timeout)
          fail("resets: write in the first ring cycle after release got no response");
        limit_seen = error ? HEAD_LIMIT_RESET : 123456;
      end
    join_none
    until_cycle(release_cycle - 1);
    board.path_release(release_cycle);
    #0.3 core_rst_n = 1;
    note($sformatf("core reset released in cycle %0d; frame and packet start in that cycle",
                   release_cycle));
    cycles(400);
    reg_expect(REG_HEAD_LIMIT, limit_seen, "HEAD_LIMIT after a write at release");
    board.head_limit = limit_seen;
    drain(20000);
    check_counters("after the second core reset");
    if (!board.packet_sent.exists(early_packet.id))
      fail("resets: the packet offered in the first cycle after release was not sent");
    note($sformatf("resets: frame in the first cycle after release was %s",
                   early.seen ? "taken whole" : "discarded"));

    // Ring reset alone in mid-traffic, with a write in flight
    note("resets: ring reset in mid-traffic with a write in flight");
    set_entry(1, 1, 17'h00100, 17'h1FFC0, 2'd1);
    start_background(clock.tod[31:0] + 32'd100000);
    cycles(800);
    fork
      begin
        bit [15:0] flits[$];
        ring_bus.tag++;
        ring_bus.request_flits(1, NODE, REG_HEAD_LIMIT, 32'd777777, flits);
        ring_bus.send(flits);
      end
    join_none
    @(posedge ring_clk);
    @(posedge ring_clk);
    #0.7 ring_rst_n = 0;
    repeat (10) @(posedge ring_clk);
    #0.7 ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_bus.access(0, NODE, REG_ID, 0, value, error, timeout);
    if (timeout || error || value != 32'h4346_0001 + 32'(SLICE << 8))
      fail($sformatf("resets: read in the fourth ring cycle after ring reset gave %08h, error %0b, time-out %0b",
                     value, error, timeout));
    reg_read(REG_HEAD_LIMIT, value);
    if (value != 777777 && value != limit_seen)
      fail($sformatf("resets: write in flight at ring reset left HEAD_LIMIT %0d", value));
    note($sformatf("resets: write in flight at ring reset %s", value == 777777 ? "done" : "not done"));
    board.head_limit = value;
    cycles(1500);
    stop_background();
    drain(20000);
    check_counters("after the ring reset");
  endtask

  // A large head must not block small heads, and waits for a protected window that holds it
  task automatic test_protect();
    bit [31:0] intervals[] = new[3];
    bit [16:0] masks[] = new[3];
    bit [63:0] base;
    bit [31:0] deadline = clock.tod[31:0] + 32'd20000;
    local_packet large_heads[2];
    local_packet closed;
    int sent_before_window = 0;
    bit [63:0] window[3];
    longint transit_stop;
    bit [31:0] status;

    base = (clock.tod + 64'd6000) / 1000 * 1000;
    intervals = '{32'd3000, 32'd600, 32'd1400};
    masks = '{17'h000E9, 17'h100E9, 17'h000E9};
    note("protect: 5 us cycle, 600 ns protected window at 3 us, queues 0, 3, 5, 6 and 7 open");
    set_region(0, 0, 128, 0, 8);
    set_region(1, 128, 32, 8, 8);
    set_region(2, 160, 32, 16, 8);
    gates_on(base, 32'd5000, 3, intervals, masks);
    for (int n = 0; n < 3; n++)
      window[n] = base + 64'(5000 * n + 3000);

    // Two large heads with the earliest deadlines, small packets behind in other queues
    large_heads[0] = send_ul(0, 1024, deadline);
    large_heads[1] = send_ul(0, 1024, deadline + 1);
    closed = send_ul(4, 64, deadline);
    for (int k = 0; k < 32; k++)
      void'(send_ul(k % 4 == 0 ? 3 : 4 + k % 4, $urandom_range(64, 128), deadline + 32'(100 + k)));

    // Transit outside the protected windows only
    for (int n = 0; n < 3; n++) begin
      longint open_cycle = cycle_at_tod(base + 64'(5000 * n) + 64'd200);
      transit_stop = cycle_at_tod(window[n] - 64'd700);
      for (int k = 0; k < 8; k++)
        void'(send_rx(transit_spec($urandom_range(64, 256)), 0, open_cycle + 180 * k));
    end

    // Status while the list runs
    while (clock.tod < base + 64'd1000)
      @(posedge core_clk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[6:4] != 0 || status[0] !== 1'b0)
      fail($sformatf("protect: STATUS %08h in entry 0", status));
    while (clock.tod < window[0] + 64'd50)
      @(posedge core_clk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[6:4] != 1)
      fail($sformatf("protect: STATUS %08h in entry 1", status));

    while (clock.tod < window[2] + 64'd1500)
      @(posedge core_clk);
    drain(8000, 1);

    // Large packets go in separate windows, small ones go outside them
    foreach (board.sent_cycle[id])
      if (id != large_heads[0].id && id != large_heads[1].id && board.sent_cycle[id] < cycle_at_tod(window[0]))
        sent_before_window++;
    if (sent_before_window < 5)
      fail($sformatf("protect: only %0d small packets sent before the first window",
                     sent_before_window));
    if (!board.packet_sent.exists(large_heads[0].id) || !board.packet_sent.exists(large_heads[1].id))
      fail("protect: a large packet was never sent in a protected window");
    else if (board.sent_cycle[large_heads[1].id] < cycle_at_tod(window[1]) - 20)
      fail("protect: the second large packet started in the first window");
    if (board.packet_sent.exists(closed.id))
      fail("protect: a packet of a queue whose gate never opens was sent");
    note($sformatf("protect: %0d small packets before the first window", sent_before_window));
    foreach (large_heads[n])
      if (board.sent_tod.exists(large_heads[n].id))
        note($sformatf("protect: large packet %0d started %0d ns into a window", n,
                       longint'(board.sent_tod[large_heads[n].id] - base) % 5000 - 3000));
    reg_expect(REG_QUEUE_STATUS + 13'(4 * 4), {1'b1, 7'b0, 8'd1, 5'b0, 11'd4}, "QUEUE_STATUS[4]");
    check_counters("after the protected windows");
  endtask

  // Regions changed while their queues are empty, after the queues have moved through them

  // A queue's line region halved once it has passed 40 of its lines, and a queue not used before
  // given the upper half
  task automatic test_line_regions();
    int halved = 4;
    int borrower = 13;
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    bit [31:0] deadline = clock.tod[31:0] + 32'd400000;
    int n = 0;
    intervals[0] = 32'd1000000;
    masks[0] = 17'h0FFFF;

    // Pass 40 lines one packet at a time
    note($sformatf("region: eight 80-byte packets through queue %0d, one at a time", halved));
    for (int k = 0; k < 8; k++) begin
      void'(send_ul(halved, 80, deadline + 32'(n)));
      n++;
      drain(2000);
    end
    reg_expect(REG_QUEUE_STATUS + 13'(4 * halved), 0,
               $sformatf("QUEUE_STATUS[%0d] once empty", halved));

    // Halve the region and lend the upper half
    note($sformatf("region: queue %0d in lines %0d to %0d, queue %0d in lines %0d to %0d", halved,
                   64 * halved, 64 * halved + 31, borrower, 64 * halved + 32, 64 * halved + 63));
    set_region(halved, 64 * halved, 32, 8 * halved, 8);
    set_region(borrower, 64 * halved + 32, 32, 8 * borrower, 8);

    // Fill both behind closed gates
    gates_on(clock.tod + 64'd100000000, 32'd1000000, 1, intervals, masks);
    for (int k = 0; k < 4; k++) begin
      void'(send_ul(borrower, 80, deadline + 32'(n)));
      n++;
    end
    for (int k = 0; k < 2; k++) begin
      void'(send_ul(halved, 80, deadline + 32'(n)));
      n++;
    end
    while (!ul.idle())
      @(posedge core_clk);
    cycles(20);
    reg_expect(REG_QUEUE_STATUS + 13'(4 * borrower), {1'b1, 7'b0, 8'd4, 5'b0, 11'd20},
               $sformatf("QUEUE_STATUS[%0d] in its lent region", borrower));
    reg_expect(REG_QUEUE_STATUS + 13'(4 * halved), {1'b1, 7'b0, 8'd2, 5'b0, 11'd10},
               $sformatf("QUEUE_STATUS[%0d] in its halved region", halved));

    // Open the gates and send all six
    gates_off();
    drain(4000);

    // Restore the reset regions
    set_region(halved, 64 * halved, 64, 8 * halved, 8);
    set_region(borrower, 64 * borrower, 64, 8 * borrower, 8);
    check_counters("after a line region change");
  endtask

  // Descriptor regions shrunk below the number of packets that each queue has passed
  task automatic test_descriptor_regions();
    int passed[QUEUES] = '{7, 2, 7, 3, 7, 2, 7, 2, 6, 3, 5, 2, 4, 4, 7, 3};
    int sizes[QUEUES] = '{6, 1, 5, 2, 4, 1, 3, 1, 5, 2, 4, 1, 3, 2, 6, 1};
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    bit [31:0] deadline = clock.tod[31:0] + 32'd400000;
    int n = 0;
    intervals[0] = 32'd1000000;
    masks[0] = 17'h0FFFF;

    // Pass 2 to 7 packets through each queue
    note("region: 2 to 7 packets through every queue, one at a time in each");
    for (int round = 0; round < 7; round++) begin
      for (int q = 0; q < QUEUES; q++)
        if (round < passed[q]) begin
          void'(send_ul(q, 64, deadline + 32'(n)));
          n++;
        end
      drain(4000);
    end

    // Shrink every descriptor region
    note("region: descriptor regions of 1 to 6, each below the packets its queue has passed");
    for (int q = 0; q < QUEUES; q++)
      set_region(q, 64 * q, 64, 8 * q, sizes[q]);

    // Fill every region behind closed gates, then open them. The first pass sends one packet
    // more than each region holds, which is dropped for want of a descriptor.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        note("region: every queue filled to its descriptors and one packet more");
      else
        note("region: every queue filled to its descriptors again");
      gates_on(clock.tod + 64'd100000000, 32'd1000000, 1, intervals, masks);
      for (int q = 0; q < QUEUES; q++)
        for (int k = 0; k < sizes[q] + (pass == 0 ? 1 : 0); k++) begin
          void'(send_ul(q, 64 + 16 * (k % 2), deadline + 32'(n)));
          n++;
        end
      while (!ul.idle())
        @(posedge core_clk);
      gates_off();
      drain(8000);
    end

    // Restore the reset regions
    for (int q = 0; q < QUEUES; q++)
      set_region(q, 64 * q, 64, 8 * q, 8);
    check_counters("after descriptor region changes");
  endtask

  // Largest packet the room rule admits against every transit arrival
  task automatic test_room();
    bit [31:0] deadline = clock.tod[31:0] + 32'd400000;
    local_packet blocked[$];
    int local_first = 0;
    int first_delay = -1;

    // A 212-byte head waits in every queue but the one of the sweep
    note("room: 212-byte heads in 15 queues, 208-byte packets against a transit frame over 36 cycles");
    for (int q = 0; q < QUEUES; q++)
      if (q != 2)
        blocked.push_back(send_ul(q, 212, deadline - 32'd1000 + 32'(q)));
    for (int delay = 0; delay < 36; delay++) begin
      longint start;
      rx_frame long_frame;
      local_packet packet;
      start = clock.cycle + 10;
      packet = send_ul(2, 208, deadline + 32'(delay), SLICE, start + 20);
      void'(send_rx(transit_spec(256), 1, start));
      long_frame = send_rx(frame_spec(FRAME_ECPRI, 520, 0, 0, 16'h0999, 8'd0), 0,
                           start + 104 + longint'(delay));
      while (!(board.packet_sent.exists(packet.id) && long_frame.seen) &&
             clock.cycle < start + 2000)
        @(posedge core_clk);
      if (!board.packet_sent.exists(packet.id))
        fail($sformatf("room: 208-byte packet not sent in trial %0d", delay));
      else if (board.sent_cycle[packet.id] < long_frame.out_cycle) begin
        local_first++;
        if (first_delay < 0)
          first_delay = delay;
      end
      drain(3000, blocked.size());
    end
    note($sformatf("room: the local packet went ahead of the transit frame in %0d of 36 trials, from an extra gap of %0d cycles",
                   local_first, first_delay));
    if (local_first == 0)
      fail("room: no trial put the local packet ahead of the transit frame");
    foreach (blocked[i])
      if (board.packet_sent.exists(blocked[i].id))
        fail($sformatf("room: a 212-byte packet of queue %0d was sent outside a protected window",
                       blocked[i].queue));
    foreach (blocked[i])
      reg_expect(REG_QUEUE_STATUS + 13'(4 * blocked[i].queue), {1'b1, 7'b0, 8'd1, 5'b0, 11'd14},
                 $sformatf("QUEUE_STATUS[%0d]", blocked[i].queue));
    check_counters("after the room sweep");
  endtask

  // local_dl stalls within the stated limit and beyond it
  task automatic test_dl_stall();
    rx_frame long_frame;
    rx_frame after_frame;
    frame_spec_t spec;
    longint start;
    note("dl_stall: local flows 0x01xx to entry 2");
    set_entry(2, 1, 17'h00100, 17'h1FF00, 2'd1);

    // 90-cycle stall from empty buffers while local frames arrive at line rate
    for (int pass = 0; pass < 2; pass++) begin
      start = clock.cycle + 20;
      for (int k = 0; k < 6; k++) begin
        spec = frame_spec(FRAME_ECPRI, 256, 0, k == 2, 16'h0100 + 16'(k), 8'd0);
        spec.bad_fcs = k == 3;
        void'(send_rx(spec, 0, start));
      end
      until_cycle(start + (pass == 0 ? 0 : 60));
      dl.hold = 1;
      cycles(90);
      dl.hold = 0;
      if (pass == 0)
        note("dl_stall: 90-cycle stall from the first beat");
      else
        note("dl_stall: 90-cycle stall in mid-frame");
      drain(5000);
    end
    if (board.truncated_seen != 0)
      fail("dl_stall: a frame was truncated within the stated stall");

    // A stall beyond the limit truncates the frame in progress only
    board.allow_truncation = 1;
    start = clock.cycle + 20;
    long_frame = send_rx(frame_spec(FRAME_ECPRI, 1500, 0, 0, 16'h0140, 8'd0), 0, start);
    after_frame = send_rx(frame_spec(FRAME_ECPRI, 256, 0, 1, 16'h0141, 8'd0));
    void'(send_rx(frame_spec(FRAME_ECPRI, 300, 0, 0, 16'h0142, 8'd2)));
    until_cycle(start);
    dl.hold = 1;
    cycles(260);
    dl.hold = 0;
    note("dl_stall: 260-cycle stall in a 1,500-byte frame");
    drain(5000);
    if (board.truncated_seen != 1)
      fail($sformatf("dl_stall: %0d frames truncated, expected the long one only",
                     board.truncated_seen));
    check_counters("after the downlink stalls");
  endtask

  // mac_tx stalls long enough to overflow the transit FIFO
  task automatic test_tx_stall();
    longint stall_start;
    tx_frame stalled;
    int cuts_before;
    int drops_before;
    longint drop_start;
    rx_frame waiting;
    rx_frame dropped;
    note("tx_stall: 800-byte transit frames at 70% load, 500-cycle stalls");
    board.allow_transit_loss = 1;

    for (int pass = 0; pass < 2; pass++) begin
      longint start = clock.cycle + 20;
      for (int k = 0; k < 10; k++)
        void'(send_rx(transit_spec(800), 0, start + 440 * k));
      cycles(500);
      cuts_before = board.cut_seen;
      drops_before = board.drop_seen;
      if (pass == 0) begin
        // Mid-frame
        while (!(tx.active() && tx.current.beats >= 20))
          @(posedge core_clk);
        stall_start = clock.cycle;
        stalled = tx.current;
        tx.hold = 1;
        cycles(500);
        tx.hold = 0;
        note($sformatf("tx_stall: stall after %0d beats of a frame", stalled.beats));
      end else begin
        // First beat out of the FIFO but not yet taken
        stall_start = clock.cycle;
        tx.stall_at_first = 500;
        while (tx.stall_at_first != 0)
          @(posedge core_clk);
        stalled = tx.current;
        cycles(510);
        note("tx_stall: stall with a first beat waiting at mac_tx");
      end
      board.loss_from = stall_start - 450;
      board.loss_until = clock.cycle + 100;
      drain(20000);
      if (!stalled.complete || !stalled.started_checked)
        fail("tx_stall: the stalled frame did not end");
      else if (board.cut_seen == cuts_before)
        fail($sformatf("tx_stall: frame %0d at mac_tx during the stall was not cut",
                       stalled.source.id));
      if (board.drop_seen == drops_before)
        fail("tx_stall: no frame was dropped whole during the stall");
    end

    // A PTP event frame that overflows behind a first beat waiting at mac_tx is dropped whole
    note("tx_stall: a PTP event frame overflows behind a waiting 64-byte frame");
    drops_before = board.drop_seen;
    drop_start = clock.cycle + 20;
    tx.stall_at_first = 600;
    waiting = send_rx(frame_spec(FRAME_PLAIN, 64, 0), 0, drop_start);
    dropped = send_rx(frame_spec(FRAME_PTP, 400, 0, 0, 0, 8'd0));
    board.loss_from = drop_start + 16;
    board.loss_until = drop_start + 100;
    while (tx.stall_at_first != 0)
      @(posedge core_clk);
    cycles(610);

    // Frames after the stalls are intact
    for (int k = 0; k < 6; k++)
      void'(send_rx(transit_spec($urandom_range(64, 800))));
    for (int k = 0; k < 4; k++)
      void'(send_rx(frame_spec(FRAME_PTP, 90 + 150 * k, 0, k == 3, 0, 8'(k))));
    drain(10000);
    if (!waiting.seen)
      fail("tx_stall: the frame waiting at mac_tx was not sent");
    if (dropped.seen)
      fail("tx_stall: the PTP event frame that overflowed before its start was sent");
    else if (board.drop_seen != drops_before + 1)
      fail($sformatf("tx_stall: %0d frames dropped whole behind the waiting frame, expected 1",
                     board.drop_seen - drops_before));
    board.loss_from = 0;
    board.loss_until = 0;
    check_counters("after the transmit stalls");
  endtask

  // Runt PTP event frames held in the FIFO ahead of whole ones
  function automatic rx_frame send_ptp(int length, bit vlan, int message_type);
    return send_rx(frame_spec(FRAME_PTP, length, 0, vlan, 0, 8'(message_type)));
  endfunction

  // Hold mac_tx until the frames sent so far are in, then a while longer, and let it take every beat
  task automatic ptp_hold_release(int extra);
    while (!rx.idle())
      @(posedge core_clk);
    cycles(extra);
    tx.hold = 0;
    drain(6000);
  endtask

  task automatic test_ptp_runts();
    int lengths[$];
    rx_frame whole[$];
    rx_frame runts[$];
    int exact_before;
    int drops_before;
    longint burst_start;
    note("ptp_runts: runt PTP event frames held behind a stalled mac_tx, then whole event frames");
    tx.pace = 0;
    exact_before = board.exact_ptp;

    // Six 5-beat runts, which end before their correctionField, and two whole frames behind them
    tx.hold = 1;
    lengths = '{19, 20, 19, 20, 19, 20};
    foreach (lengths[i])
      runts.push_back(send_ptp(lengths[i], 0, i % 4));
    whole.push_back(send_ptp(64, 0, 0));
    whole.push_back(send_ptp(64, 1, 1));
    ptp_hold_release(150);

    // Runts that end inside the correctionField or just after it
    tx.hold = 1;
    runts.push_back(send_ptp(23, 1, 2));
    lengths = '{26, 29, 30, 32, 33};
    foreach (lengths[i])
      runts.push_back(send_ptp(lengths[i], 0, (i + 3) % 4));
    whole.push_back(send_ptp(64, 0, 3));
    ptp_hold_release(150);

    // The same mix at line rate with mac_tx always ready
    lengths = '{19, 34, 23, 35, 26, 64, 30, 40, 33, 52};
    foreach (lengths[i]) begin
      rx_frame frame = send_ptp(lengths[i], lengths[i] == 23 || lengths[i] == 40, i % 4);
      if (lengths[i] >= 34)
        whole.push_back(frame);
      else
        runts.push_back(frame);
    end
    drain(4000);

    // Runts overflow the FIFO during a stall and are dropped whole, as is a whole frame among them
    note("ptp_runts: runts and a 100-byte event frame overflow the FIFO during a stall");
    board.allow_transit_loss = 1;
    drops_before = board.drop_seen;
    burst_start = clock.cycle;
    tx.hold = 1;
    for (int k = 0; k < 16; k++) begin
      runts.push_back(send_ptp(19 + k % 2, 0, k % 4));
      if (k == 9)
        void'(send_ptp(100, k % 2, 0));
    end
    while (!rx.idle())
      @(posedge core_clk);
    board.loss_from = burst_start;
    board.loss_until = clock.cycle;
    cycles(100);
    tx.hold = 0;
    for (int k = 0; k < 6; k++)
      whole.push_back(send_ptp(64 + 12 * k, k % 2, k % 4));
    drain(6000);
    board.loss_from = 0;
    board.loss_until = 0;
    board.allow_transit_loss = 0;
    tx.pace = 1;

    foreach (whole[i])
      if (!whole[i].seen)
        fail($sformatf("ptp_runts: whole PTP event frame %0d (%0d bytes) did not leave mac_tx", whole[i].id,
                       whole[i].bytes.size()));
    if (board.drop_seen == drops_before)
      fail("ptp_runts: no frame was dropped whole in the overflow");
    note($sformatf("ptp_runts: %0d runts sent, %0d dropped whole in the overflow, %0d whole event frames, %0d residences checked to one period",
                   runts.size(), board.drop_seen - drops_before, whole.size(),
                   board.exact_ptp - exact_before));
    if (board.exact_ptp - exact_before < whole.size())
      fail($sformatf("ptp_runts: only %0d of %0d whole event frames had mac_tx_tready high before their first beat",
                     board.exact_ptp - exact_before, whole.size()));
    check_counters("after the runt PTP event frames");
  endtask

  // Local starts behind a transit frame that the MAC holds back

  // A transit frame of leading_length bytes from cycle start, a local packet offered while it
  // leaves mac_tx, and mac_tx held from delay cycles after its last beat at mac_rx. A second
  // transit frame, when its length is not zero, starts at mac_rx 28 cycles into the stall.
  task automatic held_trial(longint start, int stall, int queue, int length, int deadline_ns,
                            int arriving_length, output rx_frame leading,
                            output rx_frame arriving, output local_packet packet,
                            input int delay = 2, input int leading_length = 120);
    longint offered = start + 16;
    longint held_from;
    leading = send_rx(frame_spec(FRAME_PLAIN, leading_length, 0), 0, start);
    packet = send_ul(queue, length, 32'(tod_in_cycle(offered)) + 32'(deadline_ns), SLICE, offered);
    arriving = null;

    // Hold mac_tx after the last beat
    while (!leading.finished)
      @(negedge core_clk);
    if (clock.cycle != leading.last_cycle + 1)
      fail($sformatf("bench: last beat of frame %0d seen in cycle %0d, after it was taken in cycle %0d",
                     leading.id, clock.cycle, leading.last_cycle));
    held_from = leading.last_cycle + delay;
    if (arriving_length > 0)
      arriving = send_rx(frame_spec(FRAME_PLAIN, arriving_length, 0), 0, held_from + 28);
    while (clock.cycle + 1 < held_from)
      @(negedge core_clk);
    tx.stall_left = stall;
    note($sformatf("held: frame %0d taken at mac_rx in cycles %0d to %0d, packet %0d offered from cycle %0d, mac_tx held in cycles %0d to %0d",
                   leading.id, leading.first_cycle, leading.last_cycle, packet.id, offered,
                   held_from, held_from + stall - 1));
  endtask

  // Frame that carried a local packet out of mac_tx, or null
  function automatic tx_frame packet_frame(local_packet packet);
    foreach (tx.history[i])
      if (tx.history[i].packet == packet)
        return tx.history[i];
    return null;
  endfunction

  function automatic bit has_left(rx_frame frame);
    tx_frame egress = board.frame_sent(frame);
    if (egress == null)
      return 0;
    return 1;
  endfunction

  // A transit frame that leaves mac_tx after a local packet must have begun at mac_rx after the
  // start decision, which comes at most START_NS before the packet's first valid beat and only
  // once the last beat ahead of the packet has been taken. The slice may see a first beat at
  // mac_rx up to two cycles late, so that bound is widened by two cycles.
  function automatic void check_transit_ahead(int first, string part);
    int margin = int'($ceil(real'(START_NS) / core_period));
    int valid_lead = -1000000;
    int ahead_lead = -1000000;
    longint after_ahead = 1000000;
    for (int i = first; i < tx.history.size(); i++) begin
      tx_frame local_out = tx.history[i];
      longint ahead_end = (i > 0) ? tx.history[i-1].last_cycle : 0;
      if (local_out.packet == null)
        continue;
      if (local_out.first_valid_cycle - ahead_end < after_ahead)
        after_ahead = local_out.first_valid_cycle - ahead_end;
      for (int j = i + 1; j < tx.history.size(); j++) begin
        rx_frame later = tx.history[j].source;
        longint lead;
        if (later == null)
          continue;
        lead = local_out.first_valid_cycle - later.first_cycle;
        if (lead <= 0)
          break;
        if (lead > valid_lead)
          valid_lead = int'(lead);
        if (ahead_end - later.first_cycle > ahead_lead)
          ahead_lead = int'(ahead_end - later.first_cycle);
        if (lead >= margin)
          fail($sformatf("%s: packet %0d valid at mac_tx in cycle %0d, %0d cycles after transit frame %0d began at mac_rx, and that frame left after it",
                         part, local_out.packet.id, local_out.first_valid_cycle, lead, later.id));
        else if (later.first_cycle + 2 < ahead_end)
          fail($sformatf("%s: packet %0d valid at mac_tx in cycle %0d, ahead of transit frame %0d that began at mac_rx in cycle %0d, before the last beat ahead of the packet was taken in cycle %0d",
                         part, local_out.packet.id, local_out.first_valid_cycle, later.id,
                         later.first_cycle, ahead_end));
      end
    end
    if (valid_lead > -1000000)
      note($sformatf("%s: transit frames that left after a packet began at mac_rx at most %0d cycles before its first valid beat at mac_tx and %0d cycles before the last beat ahead of it was taken",
                     part, valid_lead, ahead_lead));
    if (after_ahead < 1000000)
      note($sformatf("%s: first beats of packets valid at mac_tx from %0d cycles after the last beat ahead was taken",
                     part, after_ahead));
  endfunction

  // Gate closes during a stall at line rate. Queues 9 to 13 take turns in 1.5 us windows, so
  // that five delays fit in one cycle of the list.
  task automatic held_gate_sweep();
    bit [31:0] intervals[] = new[6];
    bit [16:0] masks[] = new[6];
    bit [63:0] base;
    bit [63:0] close[11];
    rx_frame leading[11];
    local_packet packet[11];
    rx_frame arriving;
    tx_frame egress;
    tx_frame sent;
    int queue;

    note("held: mac_tx at line rate, queues 9 to 13 open for 1.5 us each in 8 us cycles, a 120-byte frame at mac_tx 400 ns before each close, mac_tx held 600 cycles from 4 to 14 cycles after its last beat at mac_rx");
    base = (clock.tod + 64'd3000) / 1000 * 1000;
    for (int e = 0; e < 5; e++) begin
      intervals[e] = 32'd1500;
      masks[e] = 17'h00200 << e;
    end
    intervals[5] = 32'd500;
    masks[5] = 17'h00000;
    gates_on(base, 32'd8000, 6, intervals, masks);

    // Start each frame its cut-through latency of 15 cycles before it is due at mac_tx
    for (int k = 0; k < 11; k++) begin
      close[k] = base + 64'(8000 * (k / 5) + 1500 * (k % 5 + 1));
      held_trial(cycle_at_tod(close[k] - 64'd400) - 15, 600, 9 + k % 5, 100, 100000, 0,
                 leading[k], arriving, packet[k], 4 + k);
    end
    drain(20000);

    // Each packet inside its window with time for its length, or in the next window
    for (int k = 0; k < 11; k++) begin
      queue = 9 + k % 5;
      egress = board.frame_sent(leading[k]);
      sent = packet_frame(packet[k]);
      if (!board.sent_whole(leading[k]))
        fail($sformatf("held: 120-byte frame %0d did not leave mac_tx whole", leading[k].id));
      else
        note($sformatf("held: delay %0d, frame %0d valid at mac_tx %0d ns before the gate closed, last beat taken in cycle %0d",
                       4 + k, leading[k].id, longint'(close[k] - egress.first_valid_tod),
                       egress.last_cycle));
      if (sent == null)
        fail($sformatf("held: packet %0d of queue %0d was not sent", packet[k].id, queue));
      else if (!board.window_fits(queue, packet[k].length(), sent.first_valid_tod))
        fail($sformatf("held: packet %0d of queue %0d valid at mac_tx at tod %0d, %0d ns after its gate closed at %0d (mac_tx held from %0d cycles after frame %0d)",
                       packet[k].id, queue, sent.first_valid_tod,
                       longint'(sent.first_valid_tod - close[k]), close[k], 4 + k, leading[k].id));
      else if (sent.first_valid_tod < close[k])
        note($sformatf("held: delay %0d, packet %0d valid at mac_tx %0d ns before its gate closed",
                       4 + k, packet[k].id, longint'(close[k] - sent.first_valid_tod)));
      else
        note($sformatf("held: delay %0d, packet %0d valid at mac_tx %0d ns into the next window",
                       4 + k, packet[k].id, longint'(sent.first_valid_tod - close[k] - 64'd6500)));
    end
    gates_off();
    check_counters("after gates closed behind held frames at line rate");
  endtask

  // A head expires during a stall at line rate
  task automatic held_expiry_sweep();
    bit [31:0] expired_before;
    bit [31:0] sent_before;
    rx_frame leading;
    rx_frame arriving;
    local_packet packet;
    tx_frame sent;

    note("held: mac_tx at line rate, HEAD_LIMIT 100 ns, 100-byte packets due 150 ns after they are offered, mac_tx held 600 cycles from 9 to 14 cycles after the frame's last beat at mac_rx");
    set_head_limit(100);
    for (int delay = 9; delay <= 14; delay++) begin
      reg_read(REG_COUNTERS + 13'(4 * HEAD_EXPIRED), expired_before);
      reg_read(REG_COUNTERS + 13'(4 * UL_SENT), sent_before);
      held_trial(clock.cycle + 20, 600, 7, 100, 150, 0, leading, arriving, packet, delay);
      drain(3000);
      sent = packet_frame(packet);
      if (!board.sent_whole(leading))
        fail($sformatf("held: 120-byte frame %0d did not leave mac_tx whole", leading.id));
      if (sent != null)
        fail($sformatf("held: packet %0d valid at mac_tx in cycle %0d, %0d ns past its deadline with HEAD_LIMIT 100 (mac_tx held from %0d cycles after frame %0d)",
                       packet.id, sent.first_valid_cycle, age_ns(sent.first_valid_tod, packet.deadline),
                       delay, leading.id));
      else if (!board.packet_expired.exists(packet.id))
        fail($sformatf("held: packet %0d neither sent nor expired", packet.id));
      reg_expect(REG_COUNTERS + 13'(4 * HEAD_EXPIRED), expired_before + 1,
                 $sformatf("HEAD_EXPIRED after a head expired, mac_tx held from %0d cycles", delay));
      reg_expect(REG_COUNTERS + 13'(4 * UL_SENT), sent_before,
                 $sformatf("UL_SENT after a head expired, mac_tx held from %0d cycles", delay));
    end
    set_head_limit(HEAD_LIMIT_RESET);
    check_counters("after heads expired behind held frames at line rate");
  endtask

  // Transit arrives during a stall at line rate and must leave ahead of the packet
  task automatic held_order_sweep();
    bit [31:0] drops_before;
    rx_frame leading;
    rx_frame arriving;
    local_packet packet;
    tx_frame sent;
    tx_frame behind;

    note("held: mac_tx at line rate, a 208-byte packet behind a 200-byte frame, mac_tx held 80 cycles from 9 to 14 cycles after its last beat at mac_rx, a 1,000-byte frame 28 cycles into the stall");
    for (int delay = 9; delay <= 14; delay++) begin
      reg_read(REG_COUNTERS + 13'(4 * TRANSIT_DROPS), drops_before);
      held_trial(clock.cycle + 20, 80, 6, 208, 100000, 1000, leading, arriving, packet, delay, 200);
      drain(3000);
      sent = packet_frame(packet);
      behind = board.frame_sent(arriving);
      if (!board.sent_whole(leading))
        fail($sformatf("held: 200-byte frame %0d did not leave mac_tx whole", leading.id));
      if (!board.sent_whole(arriving))
        fail($sformatf("held: 1,000-byte frame %0d that arrived in the stall did not leave mac_tx whole",
                       arriving.id));
      if (sent == null)
        fail($sformatf("held: packet %0d was not sent", packet.id));
      else if (behind == null)
        fail($sformatf("held: packet %0d valid at mac_tx in cycle %0d, %0d cycles after frame %0d began at mac_rx, which never followed it (mac_tx held from %0d cycles)",
                       packet.id, sent.first_valid_cycle,
                       sent.first_valid_cycle - arriving.first_cycle, arriving.id, delay));
      else if (sent.first_valid_cycle < behind.first_valid_cycle)
        fail($sformatf("held: packet %0d valid at mac_tx in cycle %0d, %0d cycles after frame %0d began at mac_rx, and ahead of it (mac_tx held from %0d cycles)",
                       packet.id, sent.first_valid_cycle,
                       sent.first_valid_cycle - arriving.first_cycle, arriving.id, delay));
      else
        note($sformatf("held: delay %0d, frame %0d valid at mac_tx from cycle %0d, packet %0d from cycle %0d",
                       delay, arriving.id, behind.first_valid_cycle, packet.id,
                       sent.first_valid_cycle));
      reg_expect(REG_COUNTERS + 13'(4 * TRANSIT_DROPS), drops_before,
                 $sformatf("TRANSIT_DROPS after a frame arrived in a stall from %0d cycles", delay));
    end
    check_counters("after transit arrived behind held frames at line rate");
  endtask

  // mac_tx_tready drawn in every cycle, the chance of ready changed every 48 cycles
  bit shaking;

  task automatic shake_ready();
    int percent = 50;
    int choices[4] = '{10, 25, 50, 90};
    while (shaking) begin
      @(negedge core_clk);
      if (clock.cycle % 48 == 0)
        percent = choices[$urandom_range(0, 3)];
      tx.hold = $urandom_range(0, 99) >= percent;
    end
    tx.hold = 0;
  endtask

  task automatic held_random(int span);
    rx_frame inflight[$];
    rx_frame frame;
    int outstanding;
    int length;
    int frames = 0;
    int packets = 0;
    longint stop_at;
    int first = tx.history.size();
    bit [31:0] deadline_base = clock.tod[31:0] + 32'd200000;

    note($sformatf("held: mac_tx_tready random in every cycle, transit frames of 64 to 160 bytes and packets of 64 to 208 bytes for %0d cycles",
                   span));

    // The scoreboard's start check counts from the first beat taken, which can trail the first
    // valid beat by many cycles here. It is widened, and the start is judged from the first
    // valid beat by check_transit_ahead instead.
    board.transit_busy_margin = 1000000;
    tx.pace = 0;
    shaking = 1;
    fork
      shake_ready();
    join_none

    // Transit is offered only while no more than 48 beats are on their way to mac_tx, to keep
    // the FIFO from overflowing when mac_tx_tready stays low. Deadlines rise with every packet,
    // so the earliest-deadline pick never depends on when a packet is written.
    stop_at = clock.cycle + span;
    while (clock.cycle < stop_at) begin
      while (inflight.size() > 0 && has_left(inflight[0]))
        void'(inflight.pop_front());
      if (rx.pending.size() == 0) begin
        length = $urandom_range(64, 160);
        outstanding = beats_of(length);
        foreach (inflight[i])
          outstanding += beats_of(inflight[i].bytes.size());
        if (outstanding <= 48) begin
          frame = send_rx(transit_spec(length), $urandom_range(0, 1),
                          clock.cycle + $urandom_range(0, 60));
          inflight.push_back(frame);
          frames++;
        end
      end
      if (ul.idle() && board.store.packets() < 4) begin
        void'(send_ul($urandom_range(0, 15), $urandom_range(64, 208),
                      deadline_base + 32'(32 * packets), SLICE, clock.cycle + $urandom_range(0, 80)));
        packets++;
      end
      @(posedge core_clk);
    end
    shaking = 0;
    drain(20000);
    note($sformatf("held: %0d transit frames and %0d packets offered with random mac_tx_tready",
                   frames, packets));
    check_transit_ahead(first, "held");
    tx.pace = 1;
    board.transit_busy_margin = 24;
    check_counters("after random mac_tx_tready");
  endtask

  task automatic test_held_start();
    bit [31:0] intervals[] = new[2];
    bit [16:0] masks[] = new[2];
    bit [31:0] drops_before;
    bit [31:0] expired_before;
    bit [31:0] sent_before;
    bit [63:0] base;
    bit [63:0] close;
    rx_frame leading;
    rx_frame arriving;
    rx_frame trailing;
    local_packet packet;
    tx_frame egress;
    int first;

    // Stall 80 cycles while transit arrives
    note("held: 208-byte packet behind a 120-byte frame, mac_tx held 80 cycles, a 1,000-byte frame 28 cycles into the stall");

    // Take every beat offered outside the stalls. The 120-byte frame then leaves the FIFO as it
    // arrives, and only its last beats wait at mac_tx, behind an empty FIFO.
    tx.pace = 0;
    reg_read(REG_COUNTERS + 13'(4 * TRANSIT_DROPS), drops_before);
    held_trial(clock.cycle + 20, 80, 6, 208, 100000, 1000, leading, arriving, packet);
    drain(3000);
    if (!board.sent_whole(leading))
      fail($sformatf("held: 120-byte frame %0d did not leave mac_tx whole", leading.id));
    if (!board.sent_whole(arriving))
      fail($sformatf("held: 1,000-byte frame %0d that arrived in the stall did not leave mac_tx whole",
                     arriving.id));
    if (!board.packet_sent.exists(packet.id))
      fail($sformatf("held: packet %0d was not sent", packet.id));
    else if (arriving.seen) begin
      if (board.sent_cycle[packet.id] < arriving.out_cycle)
        fail($sformatf("held: packet %0d started in cycle %0d, ahead of frame %0d in cycle %0d",
                       packet.id, board.sent_cycle[packet.id], arriving.id, arriving.out_cycle));
      else
        note($sformatf("held: frames out from cycles %0d and %0d, packet from %0d",
                       leading.out_cycle, arriving.out_cycle, board.sent_cycle[packet.id]));
    end
    reg_expect(REG_COUNTERS + 13'(4 * TRANSIT_DROPS), drops_before,
               "TRANSIT_DROPS after a frame arrived in an 80-cycle stall");
    check_counters("after a local packet behind a held frame");

    // Expire the head during a 600-cycle stall. The 1,000-byte frame overflows the FIFO in this
    // stall, so a frame after the stall lets the scoreboard settle that loss.
    note("held: HEAD_LIMIT 100 ns, a 208-byte packet due 150 ns after it is offered, mac_tx held 600 cycles");
    set_head_limit(100);
    reg_read(REG_COUNTERS + 13'(4 * HEAD_EXPIRED), expired_before);
    reg_read(REG_COUNTERS + 13'(4 * UL_SENT), sent_before);
    board.allow_transit_loss = 1;
    held_trial(clock.cycle + 20, 600, 7, 208, 150, 1000, leading, arriving, packet);
    board.loss_from = arriving.not_before;
    board.loss_until = arriving.not_before;
    trailing = send_rx(frame_spec(FRAME_PLAIN, 100, 0), 0, leading.last_cycle + 612);
    drain(3000);
    if (!board.sent_whole(leading))
      fail($sformatf("held: 120-byte frame %0d did not leave mac_tx whole", leading.id));
    if (!board.sent_whole(trailing))
      fail($sformatf("held: frame %0d after the stall did not leave mac_tx whole", trailing.id));
    if (board.packet_sent.exists(packet.id))
      fail($sformatf("held: packet %0d sent in cycle %0d, %0d ns past its deadline with HEAD_LIMIT 100",
                     packet.id, board.sent_cycle[packet.id],
                     age_ns(board.sent_tod[packet.id], packet.deadline)));
    else if (!board.packet_expired.exists(packet.id))
      fail($sformatf("held: packet %0d neither sent nor expired", packet.id));
    reg_expect(REG_COUNTERS + 13'(4 * HEAD_EXPIRED), expired_before + 1,
               "HEAD_EXPIRED after a head expired during a stall");
    reg_expect(REG_COUNTERS + 13'(4 * UL_SENT), sent_before,
               "UL_SENT after a head expired during a stall");
    set_head_limit(HEAD_LIMIT_RESET);
    board.allow_transit_loss = 0;
    board.loss_from = 0;
    board.loss_until = 0;
    check_counters("after a head expired behind a held frame");

    // Close the gate during a 600-cycle stall
    note("held: queue 9 open for 1.5 us in 8 us cycles, a 120-byte frame at mac_tx 400 ns before the gate closes, mac_tx held 600 cycles");
    base = (clock.tod + 64'd5000) / 1000 * 1000;
    intervals = '{32'd1500, 32'd6500};
    masks = '{17'h00200, 17'h00000};
    gates_on(base, 32'd8000, 2, intervals, masks);
    close = base + 64'd1500;

    // Start the frame its cut-through latency of 15 cycles before it is due at mac_tx
    held_trial(cycle_at_tod(close - 64'd400) - 15, 600, 9, 100, 100000, 0, leading, arriving,
               packet);
    drain(12000);
    egress = board.frame_sent(leading);
    if (egress != null)
      note($sformatf("held: frame %0d taken at mac_tx %0d ns before the gate closed", leading.id,
                     longint'(close - egress.first_accept_tod)));
    if (!board.sent_whole(leading))
      fail($sformatf("held: 120-byte frame %0d did not leave mac_tx whole", leading.id));
    if (!board.sent_tod.exists(packet.id))
      fail($sformatf("held: packet %0d of queue 9 was not sent", packet.id));
    else if (board.sent_tod[packet.id] < base + 64'd8000)
      fail($sformatf("held: packet %0d of queue 9 started at tod %0d, %0d ns after its gate closed at %0d",
                     packet.id, board.sent_tod[packet.id],
                     longint'(board.sent_tod[packet.id] - close), close));
    else
      note($sformatf("held: packet %0d started %0d ns into the next window", packet.id,
                     longint'(board.sent_tod[packet.id] - base - 64'd8000)));
    gates_off();
    tx.pace = 1;
    check_counters("after a gate closed behind a held frame");

    // The same at line rate, with the stall from later in the frame's tail
    first = tx.history.size();
    held_gate_sweep();
    held_expiry_sweep();
    held_order_sweep();
    check_transit_ahead(first, "held");
    held_random(6000);
  endtask

  // Head expiry, deadline order modulo 2^32, eCPRI message types and region drops
  task automatic test_expiry();
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    bit [63:0] base;
    bit [31:0] now;
    local_packet order[$];
    int expected_order[$];
    int observed[$];
    local_packet stuck;
    local_packet behind;
    local_packet stale[$];
    local_packet after[$];
    bit [31:0] value;

    // Deadline order across the 32-bit wrap, with ties
    note("expiry: 32 packets released together, deadlines across the 2^32 wrap");
    base = clock.tod + 64'd4000;
    intervals[0] = 32'd1000000;
    masks[0] = 17'h0FFFF;
    gates_on(base, 32'd1000000, 1, intervals, masks);
    now = clock.tod[31:0];
    for (int k = 0; k < 32; k++) begin
      bit [31:0] deadline = 32'hFFFF_FE00 + 32'(64 * $urandom_range(0, 15));
      order.push_back(send_ul(k % 16, $urandom_range(64, 160), deadline));
    end
    while (clock.tod < base + 64'd200)
      @(posedge core_clk);
    drain(10000);
    begin
      local_packet heads[QUEUES][$];
      foreach (order[i])
        heads[order[i].queue].push_back(order[i]);
      for (int n = 0; n < 32; n++) begin
        bit [QUEUES-1:0] candidates = 0;
        bit [31:0] deadlines[QUEUES];
        int q;
        for (int i = 0; i < QUEUES; i++)
          if (heads[i].size() > 0) begin
            candidates[i] = 1;
            deadlines[i] = heads[i][0].deadline;
          end
        q = edf_pick(candidates, deadlines);
        expected_order.push_back(heads[q][0].id);
        void'(heads[q].pop_front());
      end
      foreach (order[i])
        if (board.sent_cycle.exists(order[i].id))
          observed.push_back(order[i].id);
      observed.sort() with (board.sent_cycle[item]);
      if (observed != expected_order)
        fail("expiry: packets left in another order than the earliest-deadline pick");
      else
        note("expiry: 32 packets left in earliest-deadline order");
    end

    // A head that can never go expires and frees its queue
    note("expiry: HEAD_LIMIT 3,000 ns, a 512-byte head with no protected window, stale heads");
    gates_off();
    set_head_limit(3000);
    now = clock.tod[31:0];
    stuck = send_ul(4, 512, now + 32'd500);
    behind = send_ul(4, 100, now + 32'd600);
    void'(send_ul(4, 64, now + 32'd700));
    for (int q = 0; q < QUEUES; q++)
      if (q != 4 && q != 6)
        stale.push_back(send_ul(q, 64 + q, now - 32'd10000 - 32'(q)));
    for (int k = 0; k < 5; k++)
      void'(send_ul(6, 80, now + 32'd2000 + 32'(k)));
    drain(12000);
    if (board.packet_sent.exists(stuck.id))
      fail("expiry: the expired 512-byte head was sent");
    foreach (stale[i])
      if (board.packet_sent.exists(stale[i].id))
        fail($sformatf("expiry: the stale head of queue %0d was sent", stale[i].queue));
    if (!board.packet_sent.exists(behind.id))
      fail("expiry: the packet behind the expired head was not sent");
    else begin
      int age = age_ns(board.sent_tod[behind.id], stuck.deadline);
      if (age < 3000 - 2)
        fail($sformatf("expiry: head discarded %0d ns past its deadline, before HEAD_LIMIT", age));
      else if (age > 3000 + 300)
        fail($sformatf("expiry: packet behind the expired head started %0d ns past its deadline",
                       age));
      note($sformatf("expiry: packet behind the expired head left %0d ns past the head's deadline",
                     age));
    end

    // Every queue whose head expired sends again
    now = clock.tod[31:0];
    foreach (stale[i])
      after.push_back(send_ul(stale[i].queue, 100, now + 32'd1000 + 32'(i)));
    drain(6000);
    foreach (after[i])
      if (!board.packet_sent.exists(after[i].id))
        fail($sformatf("expiry: queue %0d sent nothing after its head expired", after[i].queue));
    if (board.counts[HEAD_EXPIRED] != 1 + stale.size())
      fail($sformatf("expiry: model counts %0d expired heads, expected %0d",
                     board.counts[HEAD_EXPIRED], 1 + stale.size()));
    set_head_limit(HEAD_LIMIT_RESET);

    // eCPRI message types against a local entry
    note("expiry: eCPRI message types 0 to 7 with the eAxC of a local entry");
    set_entry(0, 1, 17'h02345, 17'h1FFFF, 2'd1);
    for (int t = 0; t < 8; t++) begin
      void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h2345, 8'(t))));
      void'(send_rx(frame_spec(FRAME_ECPRI, 104, 0, 1, 16'h2345, 8'(t))));
    end
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h2345, 8'h40)));
    drain(5000);
    if (board.counts[DL_FRAMES] != 6)
      fail($sformatf("expiry: %0d frames went local, expected types 0 to 2 only",
                     board.counts[DL_FRAMES]));

    // Region drops for lines and for descriptors while the gates are shut
    note("expiry: region drops with the gates closed");
    gates_on(clock.tod + 64'd100000000, 32'd1000000, 1, intervals, masks);
    for (int k = 0; k < 5; k++)
      void'(send_ul(5, 208, now + 32'(k)));
    void'(send_ul(5, 192, now + 32'd10));
    for (int k = 0; k < 9; k++)
      void'(send_ul(6, 64, now + 32'(20 + k)));
    void'(send_ul(5, 64, now + 32'd40, 5));
    while (!ul.idle())
      @(posedge core_clk);

    // The same in queue 7 with a pause after the dropped packet
    for (int k = 0; k < 5; k++)
      void'(send_ul(7, 208, now + 32'(50 + k)));
    while (!ul.idle())
      @(posedge core_clk);
    cycles(40);
    void'(send_ul(7, 192, now + 32'd60));
    while (!ul.idle())
      @(posedge core_clk);
    cycles(50);
    reg_expect(REG_QUEUE_STATUS + 13'(4 * 5), {1'b1, 7'b0, 8'd5, 5'b0, 11'd64},
               "QUEUE_STATUS[5] after a packet that fills the region right behind a drop");
    reg_expect(REG_QUEUE_STATUS + 13'(4 * 6), {1'b1, 7'b0, 8'd8, 5'b0, 11'd32}, "QUEUE_STATUS[6]");
    reg_expect(REG_QUEUE_STATUS + 13'(4 * 7), {1'b1, 7'b0, 8'd5, 5'b0, 11'd64},
               "QUEUE_STATUS[7] after a packet that fills the region 40 cycles after a drop");
    reg_read(REG_QUEUE_STATUS, value);
    if (value != 0)
      fail($sformatf("expiry: QUEUE_STATUS[0] %08h with an empty queue", value));
    gates_off();
    drain(10000);
    check_counters("after expiry, message types and region drops");
    test_release_room();
  endtask

  // Time of day in a later cycle, from the bench's own count, while no step is pending
  function automatic bit [63:0] tod_in_cycle(longint cycle);
    longint ahead = cycle - longint'(clock.cycle);
    return clock.tod + 64'((longint'(tod_fraction) + ahead * longint'(TIMEBASE_STEP)) >>> 16);
  endfunction

  localparam int RELEASE_QUEUE = 10;

  // One packet whose last beat is taken d cycles after its queue's head passes HEAD_LIMIT. The
  // queue is full up to that head's lines, or up to its descriptors, and the slice's answer is read
  // from QUEUE_STATUS once the head has gone.
  task automatic release_trial(int d, bit by_descriptors, output bit admitted);
    int q = RELEASE_QUEUE;
    longint expire_cycle;
    bit [31:0] later;
    local_packet head;
    local_packet filler;
    local_packet probe;
    longint last_beat = -1;
    bit [31:0] status;
    int filler_lines;

    while (board.store.lists[q].items.size() != 0 || !ul.idle())
      @(posedge core_clk);
    @(negedge core_clk);

    // Expire the head in a cycle in which the time of day rises, at the same phase in every trial
    expire_cycle = (longint'(clock.cycle) + 200 + 63) / 64 * 64;
    while (tod_in_cycle(expire_cycle) == tod_in_cycle(expire_cycle - 1))
      expire_cycle += 64;
    later = 32'(tod_in_cycle(expire_cycle + 64'(d) + 300)) - 32'(board.head_limit);
    head = send_ul(q, 64, 32'(tod_in_cycle(expire_cycle)) - 32'(board.head_limit) - 1);
    filler = send_ul(q, by_descriptors ? 64 : 80, later);
    probe = send_ul(q, 64, later + 1, SLICE, expire_cycle + 64'(d) - 3);
    board.admission_read[probe.id] = 1;
    filler_lines = lines_of(filler.length());

    until_cycle(expire_cycle);
    if (clock.tod != tod_in_cycle(expire_cycle) || age_ns(clock.tod, head.deadline) != board.head_limit + 1)
      fail($sformatf("bench: time of day %0d in cycle %0d is not the one predicted", clock.tod,
                     expire_cycle));
    while (!ul.idle())
      @(posedge core_clk);
    foreach (ul.log[i])
      if (ul.log[i].packet == probe)
        last_beat = ul.log[i].accepts[ul.log[i].accepts.size()-1];
    if (last_beat != expire_cycle + 64'(d))
      fail($sformatf("bench: last beat of packet %0d taken in cycle %0d, not %0d", probe.id,
                     last_beat, expire_cycle + 64'(d)));

    // Read once the head has surely gone, so that only the probe can differ
    until_cycle(expire_cycle + 100 > last_beat + 8 ? expire_cycle + 100 : last_beat + 8);
    reg_read(REG_QUEUE_STATUS + 13'(4 * q), status);
    if (status == {1'b1, 7'b0, 8'd1, 5'b0, 11'(filler_lines)})
      admitted = 0;
    else if (status == {1'b1, 7'b0, 8'd2, 5'b0, 11'(filler_lines + 4)})
      admitted = 1;
    else begin
      admitted = 0;
      fail($sformatf("release: QUEUE_STATUS[%0d] %08h after the head expired, neither the filler alone nor with the probe",
                     q, status));
    end
    board.settle_admission(probe, admitted);
  endtask

  // First offset from the head's expiry at which the probe is taken
  task automatic release_sweep(bit by_descriptors, int from, output int first);
    bit admitted;
    int coarse = from;
    first = -100;
    do begin
      release_trial(coarse, by_descriptors, admitted);
      if (!admitted)
        coarse += 4;
    end while (!admitted && coarse <= 48);
    if (!admitted) begin
      fail($sformatf("release: no packet taken up to 48 cycles after the head expired (%s)",
                     by_descriptors ? "descriptors" : "lines"));
      return;
    end
    first = coarse;
    for (int d = coarse - 3; d < coarse; d++) begin
      if (d < from)
        continue;
      release_trial(d, by_descriptors, admitted);
      if (admitted) begin
        first = d;
        break;
      end
    end
    release_trial(first + 1, by_descriptors, admitted);
    if (!admitted)
      fail($sformatf("release: packet taken at offset %0d but dropped at %0d (%s)", first,
                     first + 1, by_descriptors ? "descriptors" : "lines"));
  endtask

  // A head that passes HEAD_LIMIT frees its lines and its descriptor together, so a packet whose
  // last beat needs either of them must be taken from the same cycle on
  task automatic test_release_room();
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    int by_lines;
    int by_descriptors;
    bit admitted;
    int q = RELEASE_QUEUE;
    note("release: packets whose last beat meets the release of an expired head, queue full up to it");
    intervals[0] = 32'd1000000;
    masks[0] = 17'h0FFFF;
    gates_on(clock.tod + 64'd100000000, 32'd1000000, 1, intervals, masks);
    set_head_limit(1000);

    // Lines: 12-line region, a 4-line head, a 5-line filler and a 4-line probe
    set_region(q, 64 * q, 12, 8 * q, 8);
    release_sweep(0, -4, by_lines);
    note($sformatf("release: with lines short, the probe is first taken %0d cycles after the head's limit",
                   by_lines));

    // Descriptors: 2-descriptor region, a head, a filler and a probe
    while (board.store.lists[q].items.size() != 0)
      @(posedge core_clk);
    set_region(q, 64 * q, 64, 8 * q, 2);
    if (by_lines > -100) begin
      release_trial(by_lines - 1, 1, admitted);
      if (admitted)
        fail($sformatf("release: with descriptors short, the probe is taken at offset %0d, where lines short drop it",
                       by_lines - 1));
      release_trial(by_lines, 1, admitted);
      if (!admitted)
        fail($sformatf("release: with descriptors short, the probe is dropped at offset %0d, where the same release of lines takes it",
                       by_lines));
    end
    release_sweep(1, by_lines > -100 ? by_lines : -4, by_descriptors);
    note($sformatf("release: with descriptors short, the probe is first taken %0d cycles after the head's limit",
                   by_descriptors));
    if ((by_lines > -100 && by_lines < 0) || (by_descriptors > -100 && by_descriptors < 0))
      fail("release: a probe was taken before the head had passed HEAD_LIMIT");
    if (by_descriptors != by_lines)
      fail($sformatf("release: the expired head's descriptor is taken %0d cycles after its lines",
                     by_descriptors - by_lines));

    while (board.store.lists[q].items.size() != 0)
      @(posedge core_clk);
    set_region(q, 64 * q, 64, 8 * q, 8);
    set_head_limit(HEAD_LIMIT_RESET);
    gates_off();
    drain(4000);
    check_counters("after the releases");
  endtask

  // Largest regions, a time-of-day step during residence, writes during reads
  task automatic test_large();
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    bit [31:0] deadline = clock.tod[31:0] + 32'd100000;
    local_packet big;
    rx_frame leading;
    rx_frame event_frames[2];
    int writes = 0;

    // 2,048 bytes in a 128-line region, with back-to-back writes during its read
    note("large: 2,048-byte packet in a 128-line region");
    set_region(0, 0, 128, 0, 8);
    set_region(1, 128, 32, 8, 8);
    set_region(2, 160, 32, 16, 8);
    intervals[0] = 32'd20000;
    masks[0] = 17'h1FFFF;
    gates_on(clock.tod + 64'd4000, 32'd20000, 1, intervals, masks);
    big = send_ul(0, 2048, deadline);
    void'(send_ul(0, 64, deadline + 1));
    while (!ul.idle())
      @(posedge core_clk);
    cycles(20);
    reg_expect(REG_QUEUE_STATUS, {1'b1, 7'b0, 8'd1, 5'b0, 11'd128}, "QUEUE_STATUS[0]");
    while (!board.packet_sent.exists(big.id))
      @(posedge core_clk);
    for (int k = 0; k < 48; k++) begin
      int queue = 3 + k % 13;
      void'(send_ul(queue, 200, deadline + 32'd100 + 32'(k)));
      writes++;
    end
    note($sformatf("large: %0d back-to-back uplink packets written while it is read", writes));
    drain(20000);

    // 16,144 bytes in a 1,009-line region
    note("large: 16,144-byte packet in a 1,009-line region");
    gates_off();
    set_region(0, 0, 1009, 0, 8);
    for (int q = 1; q < QUEUES; q++)
      set_region(q, 1008 + q, 1, 8 * q, 8);
    gates_on(clock.tod + 64'd5000, 32'd20000, 1, intervals, masks);
    big = send_ul(0, 16144, deadline + 32'd1000);
    drain(30000);
    if (!board.packet_sent.exists(big.id))
      fail("large: the 16,144-byte packet was not sent");
    gates_off();
    for (int q = 0; q < QUEUES; q++)
      set_region(q, 64 * q, 64, 8 * q, 8);

    // Time-of-day steps while two PTP event frames wait in the FIFO
    note("large: time-of-day steps while two PTP event frames are resident");
    tx.pace = 0;
    for (int pass = 0; pass < 2; pass++) begin
      longint start = clock.cycle + 20;
      leading = send_rx(frame_spec(FRAME_PLAIN, 100, 0), 1, start);
      event_frames[0] = send_rx(frame_spec(FRAME_PTP, 73, 0, pass == 1, 0, 8'(pass)));
      event_frames[1] = send_rx(frame_spec(FRAME_PTP, 65, 0, pass == 0, 0, 8'(pass + 2)));
      while (!(tx.active() && tx.current.beats >= 2))
        @(posedge core_clk);
      tx.hold = 1;
      while (!event_frames[1].started)
        @(posedge core_clk);
      cycles(5);
      step_tod(pass == 0 ? 64'd1000000000 : -64'd1000000);
      cycles(80);
      tx.hold = 0;
      drain(3000);
    end
    tx.pace = 1;
    check_counters("after the large packets and time steps");
  endtask

  // Gate control list over cycle boundaries and steps of the time of day
  task automatic test_gates();
    bit [31:0] intervals[] = new[4];
    bit [16:0] masks[] = new[4];
    bit [63:0] base = (clock.tod + 64'd5000) / 1000 * 1000;
    bit [31:0] deadline = clock.tod[31:0] + 32'd500000;
    bit [31:0] status;
    int sent[4];
    int k = 0;

    // Queue 3 is open across the cycle boundary, so its packets must not cross it
    intervals = '{32'd1000, 32'd500, 32'd700, 32'd5000};
    masks = '{17'h00009, 17'h00002, 17'h00003, 17'h0000C};
    note("gates: 3 us cycle of four entries, the last cut at the cycle end");
    gates_on(base, 32'd3000, 4, intervals, masks);

    // Keep each queue two packets deep
    background = 1;
    fork
      begin
        int n = 0;
        while (background) begin
          if (ul.pending.size() == 0 && !ul.active() &&
              board.store.lists[n % 4].items.size() < 2) begin
            void'(send_ul(n % 4, $urandom_range(64, 200), deadline + 32'(n)));
            n++;
          end
          @(posedge core_clk);
        end
      end
    join_none

    // Entry and running state
    while (clock.tod < base + 64'd3000 + 64'd1600)
      @(posedge core_clk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[6:4] != 2)
      fail($sformatf("gates: STATUS %08h in entry 2", status));
    while (clock.tod < base + 64'd6000 + 64'd2500)
      @(posedge core_clk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[6:4] != 3)
      fail($sformatf("gates: STATUS %08h in entry 3", status));

    // Steps forward and back by amounts that are not multiples of the cycle
    for (int step = 0; step < 3; step++) begin
      step_tod(step == 0 ? 64'h0001_0000_0000_0007 : (step == 1 ? -64'd1234567 : 64'd999));
      board.tod_stepped(clock.tod);
      note($sformatf("gates: next cycle start %0d", board.gates.first_start));
      while (clock.tod < board.gates.first_start + 64'd7000)
        @(posedge core_clk);
    end
    background = 0;
    drain(8000);

    // Every queue went in its own entries
    foreach (board.sent_cycle[id])
      if (board.packet_by_id.exists(id))
        sent[board.packet_by_id[id].queue]++;
    note($sformatf("gates: %0d, %0d, %0d and %0d packets sent from queues 0 to 3", sent[0], sent[1],
                   sent[2], sent[3]));
    foreach (sent[q])
      if (sent[q] < 4)
        fail($sformatf("gates: only %0d packets from queue %0d", sent[q], q));

    // A packet that would cross the cycle end waits for the next cycle, even where its gate stays open
    note("gates: 200-byte packets of queues 3 and 2 written 30, 50 and 70 ns before a cycle end");
    for (int trial = 0; trial < 3; trial++) begin
      local_packet late[2];
      bit [63:0] cycle_end;
      longint written;
      longint give_up;
      cycle_end = board.gates.first_start +
                  ((clock.tod - board.gates.first_start) / 64'd3000 + 64'd1) * 64'd3000;
      if (cycle_end - clock.tod < 64'd500)
        cycle_end += 64'd3000;
      written = cycle_at_tod(cycle_end - 64'(30 + 20 * trial));
      late[0] = send_ul(3, 200, deadline + 32'd1000 + 32'(trial), SLICE, written - 13);
      late[1] = send_ul(2, 200, deadline + 32'd1000 + 32'(trial), SLICE, written - 13);
      give_up = clock.cycle + 8000;
      while (!(board.sent_tod.exists(late[0].id) && board.sent_tod.exists(late[1].id)) &&
             clock.cycle < give_up)
        @(posedge core_clk);
      foreach (late[i])
        if (!board.sent_tod.exists(late[i].id))
          fail($sformatf("gates: the late packet of queue %0d was never sent", late[i].queue));
        else if (board.sent_tod[late[i].id] < cycle_end)
          fail($sformatf("gates: packet %0d of queue %0d started %0d ns before the cycle end",
                         late[i].id, late[i].queue, longint'(cycle_end - board.sent_tod[late[i].id])));
        else
          note($sformatf("gates: late packet of queue %0d started %0d ns after the cycle end",
                         late[i].queue, longint'(board.sent_tod[late[i].id] - cycle_end)));
    end
    drain(4000);
    check_counters("after the gate schedule");
  endtask

  task automatic test_bist();
    bit [31:0] value;
    bit [4:0] expected_fail = 5'b0;
    longint start_cycle;
    int waited;
    if ($value$plusargs("bist_fail=%h", expected_fail))
      note($sformatf("bist: faulty SRAMs, bist_fail %b expected", expected_fail));
    note("bist: traffic, then bist_run");
    set_entry(1, 1, 17'h00100, 17'h1FFC0, 2'd1);
    start_background(clock.tod[31:0] + 32'd100000);
    cycles(1500);

    // Enter with mac_rx between frames, mac_tx and local_ul mid-transfer
    rx.hold = 1;
    while (rx.active())
      @(posedge core_clk);
    while (!(ul.active() && ul.position >= 16))
      @(posedge core_clk);
    ul.pause = 1;
    while (!(tx.active() && tx.current.beats > 4))
      @(posedge core_clk);
    @(negedge core_clk);
    bist_run_request = 1;
    board.path_reset(clock.cycle + 1, 0, 4);
    rx.hold = 0;
    cycles(40);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("bist: STATUS %08h in BIST", value));

    @(negedge core_clk);
    bist_start_request = 1;
    @(negedge core_clk);
    bist_start_request = 0;
    start_cycle = clock.cycle;
    cycles(2);
    if (bist_done !== 1'b0)
      fail("bist: bist_done high after bist_start");

    // March C- makes 10 accesses to each of 256 words, one a cycle at most
    while (bist_done !== 1'b1 && clock.cycle < start_cycle + 3000)
      @(posedge core_clk);
    waited = int'(clock.cycle - start_cycle);
    if (bist_done !== 1'b1)
      fail("bist: bist_done not high within 3,000 cycles of the start");
    else if (waited < 2560)
      fail($sformatf("bist: bist_done after %0d cycles, too soon for 2,560 accesses", waited));
    if (bist_fail !== expected_fail)
      fail($sformatf("bist: bist_fail %b, expected %b", bist_fail, expected_fail));
    note($sformatf("bist: done %0d cycles after the start, fail %b", waited, bist_fail));
    cycles(100);

    // Leave while a frame is in progress at mac_rx
    while (!(rx.active() && rx.current.bytes.size() - rx.position >= 40 && rx.position >= 8))
      @(posedge core_clk);
    @(negedge core_clk);
    bist_run_request = 0;
    board.path_release(clock.cycle + 1);
    ul.pause = 0;
    cycles(4);
    if (bist_done !== 1'b0)
      fail("bist: bist_done still high 4 cycles after bist_run fell");
    cycles(20);
    for (int q = 0; q < QUEUES; q++) begin
      reg_read(REG_QUEUE_STATUS + 13'(4 * q), value);
      if (value != 0 && board.store.lists[q].items.size() == 0)
        fail($sformatf("bist: QUEUE_STATUS[%0d] %08h after BIST", q, value));
    end
    reg_expect(REG_MATCH + 13'(12), {1'b1, 5'b0, 2'd1, 7'b0, 17'h1FFC0}, "MATCH_MASK[1] after BIST");
    cycles(1500);
    stop_background();
    drain(20000);
    check_counters("after BIST");
    if (board.counts[RX_FRAGMENTS] != 1 || board.counts[UL_FRAGMENTS] != 1)
      fail($sformatf("bist: %0d receive and %0d uplink fragments, expected 1 and 1",
                     board.counts[RX_FRAGMENTS], board.counts[UL_FRAGMENTS]));
  endtask

  // Table size from the registers: entries past the table are unmapped and read zero
  int match_entries;

  task automatic probe_entries();
    bit [31:0] value;
    match_entries = 0;
    for (int i = 0; i < MATCH_ENTRIES; i++)
      reg_write(REG_MATCH + 13'(8 * i), 32'(i + 1));
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      reg_read(REG_MATCH + 13'(8 * i), value);
      if (value == 32'(i + 1) && match_entries == i)
        match_entries++;
      else if (value != 0)
        fail($sformatf("registers: MATCH_KEY[%0d] reads %08h after the table ended at %0d entries",
                       i, value, match_entries));
    end
    for (int i = 0; i < match_entries; i++)
      reg_write(REG_MATCH + 13'(8 * i), 0);
    note($sformatf("registers: the match table holds %0d entries", match_entries));
    if (match_entries < 13)
      fail($sformatf("registers: %0d match entries, too few for this run", match_entries));
  endtask

  // Reset values, field masks, decode, pass-through and the match table
  task automatic test_registers();
    bit [31:0] value;
    bit error;
    bit timeout;
    bit [12:0] unmapped[] = '{13'h010, 13'h03C, 13'h07C, 13'h0FC, 13'h200, 13'h3FC, 13'h4C0,
                              13'h540, 13'h590, 13'h600, 13'h1FFC};

    // Reset values
    note("registers: reset values");
    reg_expect(REG_ID, 32'h4346_0001 + 32'(SLICE << 8), "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_HEAD_LIMIT, HEAD_LIMIT_RESET, "HEAD_LIMIT");
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_COUNTERS + 13'(4 * i), 0, counter_name(i));
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      reg_expect(REG_MATCH + 13'(8 * i), 0, $sformatf("MATCH_KEY[%0d]", i));
      reg_expect(REG_MATCH + 13'(8 * i + 4), 0, $sformatf("MATCH_MASK[%0d]", i));
    end
    for (int q = 0; q < QUEUES; q++) begin
      reg_expect(REG_QUEUE + 13'(8 * q), {16'd64, 16'(64 * q)}, $sformatf("QUEUE_LINES[%0d]", q));
      reg_expect(REG_QUEUE + 13'(8 * q + 4), {16'd8, 16'(8 * q)}, $sformatf("QUEUE_DESCS[%0d]", q));
      reg_expect(REG_QUEUE_STATUS + 13'(4 * q), 0, $sformatf("QUEUE_STATUS[%0d]", q));
    end
    for (int e = 0; e < GCL_ENTRIES; e++) begin
      reg_expect(REG_GCL + 13'(8 * e), 0, $sformatf("GCL_INTERVAL[%0d]", e));
      reg_expect(REG_GCL + 13'(8 * e + 4), 0, $sformatf("GCL_MASK[%0d]", e));
    end
    reg_expect(REG_GCL_CYCLE, 0, "GCL_CYCLE");
    reg_expect(REG_GCL_LENGTH, 1, "GCL_LENGTH");
    reg_expect(REG_GCL_BASE_LO, 0, "GCL_BASE_LO");
    reg_expect(REG_GCL_BASE_HI, 0, "GCL_BASE_HI");
    probe_entries();
    foreach (unmapped[i]) begin
      ring_bus.access(0, NODE, unmapped[i], 0, value, error, timeout);
      if (timeout || error || value != 0)
        fail($sformatf("registers: unmapped %03h reads %08h, error %0b", unmapped[i], value, error));
      ring_bus.access(1, NODE, unmapped[i], 32'hFFFF_FFFF, value, error, timeout);
      if (timeout || error)
        fail($sformatf("registers: write to unmapped %03h gave error %0b", unmapped[i], error));
    end

    // Fields and decode
    note("registers: fields and address decode");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_write(REG_HEAD_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_HEAD_LIMIT, 32'h3FFF_FFFF, "HEAD_LIMIT");
    reg_write(REG_HEAD_LIMIT, 32'h1555_5555);
    reg_expect(REG_HEAD_LIMIT, 32'h1555_5555, "HEAD_LIMIT");
    reg_write(REG_HEAD_LIMIT, 32'hEAAA_AAAA);
    reg_expect(REG_HEAD_LIMIT, 32'h2AAA_AAAA, "HEAD_LIMIT");
    reg_write(REG_HEAD_LIMIT, HEAD_LIMIT_RESET);

    // Write each pattern, then its complement, so that every stored bit is seen at 0 and at 1
    for (int pass = 0; pass < 2; pass++) begin
      bit [31:0] flip = pass == 0 ? 32'h0 : 32'hFFFF_FFFF;
      for (int i = 0; i < match_entries; i++) begin
        bit [16:0] key = 17'(32'h1A5A5 ^ (32'h0F0F1 * i));
        bit [16:0] mask = 17'(32'h15A5A ^ (32'h03331 * i));
        reg_write(REG_MATCH + 13'(8 * i), {15'h7FFF, key} ^ flip);
        reg_write(REG_MATCH + 13'(8 * i + 4), {6'h3E, 2'(i), 7'h7F, mask} ^ flip);
      end
      for (int i = 0; i < match_entries; i++) begin
        bit [16:0] key = 17'(32'h1A5A5 ^ (32'h0F0F1 * i));
        bit [16:0] mask = 17'(32'h15A5A ^ (32'h03331 * i));
        reg_expect(REG_MATCH + 13'(8 * i), ({15'b0, key} ^ flip) & 32'h0001_FFFF,
                   $sformatf("MATCH_KEY[%0d]", i));
        reg_expect(REG_MATCH + 13'(8 * i + 4), ({1'b1, 5'b0, 2'(i), 7'b0, mask} ^ flip) & 32'h8301_FFFF,
                   $sformatf("MATCH_MASK[%0d]", i));
      end
    end
    for (int i = 0; i < match_entries; i++) begin
      reg_write(REG_MATCH + 13'(8 * i), 0);
      reg_write(REG_MATCH + 13'(8 * i + 4), 0);
    end
    for (int pass = 0; pass < 2; pass++) begin
      bit [31:0] flip = pass == 0 ? 32'h0 : 32'hFFFF_FFFF;
      for (int q = 0; q < QUEUES; q++) begin
        reg_write(REG_QUEUE + 13'(8 * q), {5'h1F, 11'(1024 - 60 * q), 6'h3F, 10'(1023 - 61 * q)} ^ flip);
        reg_write(REG_QUEUE + 13'(8 * q + 4), {8'hFF, 8'(128 - 7 * q), 9'h1FF, 7'(127 - 7 * q)} ^ flip);
      end
      for (int q = 0; q < QUEUES; q++) begin
        reg_expect(REG_QUEUE + 13'(8 * q),
                   ({5'b0, 11'(1024 - 60 * q), 6'b0, 10'(1023 - 61 * q)} ^ flip) & 32'h07FF_03FF,
                   $sformatf("QUEUE_LINES[%0d]", q));
        reg_expect(REG_QUEUE + 13'(8 * q + 4),
                   ({8'b0, 8'(128 - 7 * q), 9'b0, 7'(127 - 7 * q)} ^ flip) & 32'h00FF_007F,
                   $sformatf("QUEUE_DESCS[%0d]", q));
      end
      for (int e = 0; e < GCL_ENTRIES; e++) begin
        reg_write(REG_GCL + 13'(8 * e), (32'h9E37_79B9 * (e + 1)) ^ flip);
        reg_write(REG_GCL + 13'(8 * e + 4), 32'hFFFF_FFFF ^ (32'h1111 << e) ^ flip);
      end
      for (int e = 0; e < GCL_ENTRIES; e++) begin
        reg_expect(REG_GCL + 13'(8 * e), (32'h9E37_79B9 * (e + 1)) ^ flip,
                   $sformatf("GCL_INTERVAL[%0d]", e));
        reg_expect(REG_GCL + 13'(8 * e + 4), 32'h0001_FFFF & (32'hFFFF_FFFF ^ (32'h1111 << e) ^ flip),
                   $sformatf("GCL_MASK[%0d]", e));
      end
      reg_write(REG_GCL_CYCLE, 32'hDEAD_BEEF ^ flip);
      reg_write(REG_GCL_LENGTH, 32'hFFFF_FFF8 ^ flip);
      reg_write(REG_GCL_BASE_LO, 32'h8765_4321 ^ flip);
      reg_write(REG_GCL_BASE_HI, 32'h0123_4567 ^ flip);
      reg_expect(REG_GCL_CYCLE, 32'hDEAD_BEEF ^ flip, "GCL_CYCLE");
      reg_expect(REG_GCL_LENGTH, (32'hFFFF_FFF8 ^ flip) & 32'hF, "GCL_LENGTH");
      reg_expect(REG_GCL_BASE_LO, 32'h8765_4321 ^ flip, "GCL_BASE_LO");
      reg_expect(REG_GCL_BASE_HI, 32'h0123_4567 ^ flip, "GCL_BASE_HI");
    end
    for (int q = 0; q < QUEUES; q++) begin
      reg_write(REG_QUEUE + 13'(8 * q), {16'd64, 16'(64 * q)});
      reg_write(REG_QUEUE + 13'(8 * q + 4), {16'd8, 16'(8 * q)});
    end
    for (int e = 0; e < GCL_ENTRIES; e++) begin
      reg_write(REG_GCL + 13'(8 * e), 0);
      reg_write(REG_GCL + 13'(8 * e + 4), 0);
    end
    reg_write(REG_GCL_CYCLE, 0);
    reg_write(REG_GCL_LENGTH, 1);
    reg_write(REG_GCL_BASE_LO, 0);
    reg_write(REG_GCL_BASE_HI, 0);

    // Read-only registers ignore writes
    reg_write(REG_ID, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_COUNTERS, 32'h1234);
    reg_write(REG_QUEUE_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h4346_0001 + 32'(SLICE << 8), "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    reg_expect(REG_COUNTERS, 0, "RX_FRAMES after a write");
    reg_expect(REG_QUEUE_STATUS, 0, "QUEUE_STATUS[0] after a write");

    // Packets for other nodes pass one cycle later, unchanged
    note("registers: ring pass-through");
    begin
      bit [15:0] packets[4][$];
      int from = ring_bus.received.size();
      packets[0] = '{16'h3280, 16'h0004};
      packets[1] = '{16'h7000, 16'h0104, 16'hCAFE, 16'hF00D};
      packets[2] = '{16'h9D80, 16'h1234, 16'h5678};
      packets[3] = '{16'hDF80};
      foreach (packets[i]) begin
        longint sent = ring_bus.cycle + 1;
        ring_bus.send(packets[i]);
        ring_bus.wait_cycles(4);
        if (ring_bus.received.size() <= from)
          fail($sformatf("registers: ring packet %0d was not passed on", i));
        else begin
          ring_packet seen = ring_bus.received[from];
          from++;
          if (seen.flits != packets[i])
            fail($sformatf("registers: ring packet %0d changed on its way", i));
          if (seen.first_cycle != sent + 1)
            fail($sformatf("registers: ring packet %0d passed after %0d cycles", i,
                           seen.first_cycle - sent));
        end
      end

      // A request to this node followed at once by passing packets
      begin
        bit [15:0] flits[$];
        bit [16:0] stream[$];
        int responses = 0;
        from = ring_bus.received.size();
        ring_bus.tag++;
        ring_bus.request_flits(0, NODE, REG_ID, 0, flits);
        foreach (flits[j])
          stream.push_back({j == flits.size() - 1, flits[j]});
        for (int k = 0; k < 6; k++)
          foreach (packets[0][j])
            stream.push_back({j == packets[0].size() - 1, packets[0][j]});
        ring_bus.send_stream(stream);
        ring_bus.wait_cycles(300);
        for (int i = from; i < ring_bus.received.size(); i++) begin
          ring_packet seen = ring_bus.received[i];
          if (seen.flits == packets[0])
            continue;
          if (seen.flits.size() == 3 && seen.flits[0] == {1'b1, 1'b0, 3'(SLICE), ring_bus.tag, 7'b0}
              && {seen.flits[1], seen.flits[2]} == 32'h4346_0001 + 32'(SLICE << 8))
            responses++;
          else
            fail($sformatf("registers: malformed packet on ring_out, %0d flits, flit 0 %h",
                           seen.flits.size(), seen.flits[0]));
        end
        if (responses != 1)
          fail($sformatf("registers: %0d responses to a request among passing packets", responses));
        if (ring_bus.received.size() - from != 7)
          fail($sformatf("registers: %0d packets out for 7", ring_bus.received.size() - from));
      end
    end

    // Match priority, masks, actions and keys
    note("registers: match priority, masks and actions");
    set_entry(0, 0, 17'h01234, 17'h1FFFF, 2'd2);
    set_entry(2, 1, 17'h01234, 17'h1FFFF, 2'd1);
    set_entry(3, 1, 17'h01200, 17'h1FF00, 2'd2);
    set_entry(5, 1, 17'h01299, 17'h1FFFF, 2'd1);
    set_entry(6, 1, 17'h10056, 17'h1FFFF, 2'd1);
    set_entry(7, 1, 17'h00056, 17'h1FFFF, 2'd1);
    set_entry(9, 1, 17'h10000, 17'h10000, 2'd3);
    set_entry(12, 1, 17'h0A000, 17'h1F00F, 2'd1);
    set_entry(match_entries - 1, 1, 17'h00000, 17'h00000, 2'd1);
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h1234, 8'd0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 1, 16'h1234, 8'd0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h1299, 8'd1)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 1, 16'h12AB, 8'd2)));
    void'(send_rx(frame_spec(FRAME_IEEE1914, 100, 0, 0, 16'h0056)));
    void'(send_rx(frame_spec(FRAME_IEEE1914, 100, 0, 1, 16'h0056)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h0056, 8'd0)));
    void'(send_rx(frame_spec(FRAME_IEEE1914, 100, 0, 0, 16'h0057)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'hA5B0, 8'd0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'hA5B1, 8'd0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h1234, 8'd3)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 1, 16'h1234, 8'd5)));
    void'(send_rx(frame_spec(FRAME_PLAIN, 100, 0)));
    void'(send_rx(frame_spec(FRAME_PTP, 100, 0, 0, 0, 8'd0)));
    void'(send_rx(frame_spec(FRAME_PTP_UDP, 100, 0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 22, 0, 1, 16'h1234, 8'd0)));
    void'(send_rx(frame_spec(FRAME_ECPRI, 18, 0, 0, 16'h1234, 8'd0)));
    begin
      frame_spec_t spec = frame_spec(FRAME_ECPRI, 100, 0, 0, 16'h1234, 8'd0);
      spec.bad_fcs = 1;
      void'(send_rx(spec));
      spec.flow = 16'h0999;
      void'(send_rx(spec));
    end
    drain(6000);
    check_counters("after the match frames");
    if (board.counts[DISCARDS] != 2 || board.counts[DL_FRAMES] != 9)
      fail($sformatf("registers: %0d discards and %0d local frames, expected 2 and 9",
                     board.counts[DISCARDS], board.counts[DL_FRAMES]));

    // Without the catch-all entry, keys that miss are transit
    set_entry(match_entries - 1, 0, 17'h00000, 17'h00000, 2'd1);
    void'(send_rx(frame_spec(FRAME_ECPRI, 100, 0, 0, 16'hA5B1, 8'd0)));
    void'(send_rx(frame_spec(FRAME_IEEE1914, 64, 0, 0, 16'h0077)));
    drain(3000);
    check_counters("after clearing the catch-all entry");
    test_counter_rates();
  endtask

  // Every counter at the highest rate that the ports allow while the counters are read back to back

  bit rates_rx;
  bit rates_ul;
  bit rates_sent;
  bit rates_drops;
  bit rates_reading;
  bit rates_reader_busy;
  int rates_reads;
  bit [31:0] rates_first[COUNTERS];
  bit [31:0] rates_last[COUNTERS];

  // Short frames at line rate: local, discarded, PTP event and other transit, some with a bad FCS
  task automatic rates_rx_source();
    int k = 0;
    while (rates_rx) begin
      if (rx.pending.size() < 2) begin
        frame_spec_t spec;
        int pick = $urandom_range(0, 9);
        int length = $urandom_range(28, 72);
        if (pick < 3)
          spec = frame_spec(FRAME_ECPRI, length, 0, pick == 0, 16'h0100 + 16'(k % 256), 8'd0);
        else if (pick < 5)
          spec = frame_spec(FRAME_ECPRI, length, 0, 0, 16'h0200 + 16'(k % 256), 8'd1);
        else if (pick < 7)
          spec = frame_spec(FRAME_PTP, 64 + length % 9, 0, pick == 6, 0, 8'(k % 4));
        else if (pick < 9)
          spec = frame_spec(FRAME_ECPRI, length, 0, 0, 16'h3000 + 16'(k % 256), 8'd2);
        else
          spec = frame_spec(FRAME_PLAIN, length, 0);
        spec.bad_fcs = k % 7 == 3;
        void'(send_rx(spec));
        k++;
      end
      @(posedge core_clk);
    end
  endtask

  // 64-byte packets back to back: sent from queues 0 to 3, stale ones that expire in queues 8 to
  // 15, and drops in queue 5, whose one descriptor is held behind a closed gate
  task automatic rates_ul_source(bit [31:0] hold_deadline);
    int k = 0;
    int stale = 0;
    while (rates_ul) begin
      if (ul.pending.size() == 0) begin
        int slot = k % 4;
        int q = (k / 4) % 4;
        bit [31:0] now = clock.tod[31:0];
        if (slot == 0 && rates_sent && board.store.lists[q].items.size() < 3)
          void'(send_ul(q, 64, now + 32'd5000));
        else if (slot == 3 && rates_drops)
          void'(send_ul(5, 64, hold_deadline));
        else if (board.store.lists[8 + stale % 8].items.size() == 0) begin
          void'(send_ul(8 + stale % 8, 64, now - 32'd100000));
          stale++;
        end
        k++;
      end
      @(posedge core_clk);
    end
  endtask

  // Reads cycle over the 15 counters, and no counter may ever read less than before
  task automatic rates_reader();
    int i = 0;
    rates_reader_busy = 1;
    while (rates_reading) begin
      bit [31:0] value;
      bit error;
      bit timeout;
      ring_bus.access(0, NODE, REG_COUNTERS + 13'(4 * i), 0, value, error, timeout);
      if (timeout || error)
        fail($sformatf("rates: read of %s ended with error %0b, time-out %0b", counter_name(i), error,
                       timeout));
      else if (value < rates_last[i])
        fail($sformatf("rates: %s reads %0d after %0d", counter_name(i), value, rates_last[i]));
      else
        rates_last[i] = value;
      rates_reads++;
      i = (i + 1) % COUNTERS;
    end
    rates_reader_busy = 0;
  endtask

  task automatic test_counter_rates();
    bit [31:0] intervals[] = new[1];
    bit [16:0] masks[] = new[1];
    int disabled[] = '{2, 3, 5, 6, 7, 9, 12};
    longint stall_start;
    bit [63:0] base;
    int wraps = 0;

    note("rates: local flows 0x01xx, discard flows 0x02xx, HEAD_LIMIT 2,000 ns, queue 5 with one descriptor and a closed gate");
    foreach (disabled[i])
      set_entry(disabled[i], 0, 17'h0, 17'h0, 2'd0);
    set_entry(0, 1, 17'h00100, 17'h1FF00, 2'd1);
    set_entry(1, 1, 17'h00200, 17'h1FF00, 2'd2);
    set_head_limit(2000);
    set_region(5, 320, 64, 40, 1);
    base = clock.tod + 64'd1000;
    intervals[0] = 32'd1000000;
    masks[0] = 17'h0FFDF;
    gates_on(base, 32'd1000000, 1, intervals, masks);
    while (clock.tod < base + 64'd20)
      @(posedge core_clk);
    foreach (rates_last[i]) begin
      reg_read(REG_COUNTERS + 13'(4 * i), rates_first[i]);
      rates_last[i] = rates_first[i];
    end

    // Line-rate traffic on every port, every uplink beat taken, reads back to back
    note("rates: short frames at line rate, 64-byte packets back to back, counters read back to back");
    rates_rx = 1;
    rates_ul = 1;
    rates_sent = 1;
    rates_drops = 1;
    rates_reading = 1;
    rates_reads = 0;
    fork
      rates_rx_source();
      rates_ul_source(clock.tod[31:0] + 32'd9000);
      rates_reader();
    join_none
    cycles(6000);

    // Stalls of both outputs: transit frames dropped whole and cut, local frames truncated and
    // dropped whole. No packet is sent meanwhile, so that no local start meets a dropped frame.
    rates_sent = 0;
    while (board.store.lists[0].items.size() + board.store.lists[1].items.size() +
           board.store.lists[2].items.size() + board.store.lists[3].items.size() > 0)
      @(posedge core_clk);
    // Stall with a 600-byte transit frame part-way at mac_tx, so that it is cut
    note("rates: mac_tx held for 600 cycles and local_dl for 400");
    begin
      rx_frame long_frame = send_rx(frame_spec(FRAME_ECPRI, 600, 0, 0, 16'h3999, 8'd0));
      while (!(tx.active() && tx.current.beats >= 4 && {tx.current.bytes[10], tx.current.bytes[11]} ==
               long_frame.id[15:0]))
        @(posedge core_clk);
    end
    board.allow_transit_loss = 1;
    board.allow_truncation = 1;
    board.allow_dl_loss = 1;
    stall_start = clock.cycle;
    board.loss_from = stall_start - 450;
    board.dl_loss_from = stall_start - 100;
    board.loss_until = 64'h0FFF_FFFF_FFFF_FFFF;
    board.dl_loss_until = 64'h0FFF_FFFF_FFFF_FFFF;
    tx.hold = 1;
    dl.hold = 1;
    for (int k = 0; k < 8; k++)
      void'(send_rx(frame_spec(FRAME_ECPRI, 72, 0, k % 2, 16'h0180 + 16'(k), 8'd0)));
    cycles(400);
    dl.hold = 0;
    board.dl_loss_until = clock.cycle + 60;
    cycles(200);
    tx.hold = 0;
    board.loss_until = clock.cycle + 100;
    cycles(1500);

    // BIST entry and exit with a frame and a packet part-way: one fragment of each. The stale
    // heads are left to expire first, since BIST would flush them uncounted.
    note("rates: bist_run with a frame and a packet part-way");
    rates_drops = 0;
    rates_ul = 0;
    while (!ul.idle())
      @(posedge core_clk);
    cycles(100);
    void'(send_ul(6, 64, clock.tod[31:0] + 32'd5000));
    while (!(ul.active() && ul.position >= 16))
      @(posedge core_clk);
    ul.pause = 1;

    // Enter with mac_rx quiet, as a frame that ends as BIST begins may be lost, and with the last
    // four beats of a PTP event frame held on their way to mac_tx, past the point where the
    // correction is made
    rates_rx = 0;
    while (!rx.idle() || board.transit_q.size() > 0 || tx.active())
      @(posedge core_clk);
    begin
      rx_frame tail = send_rx(frame_spec(FRAME_PTP, 72, 0, 0, 0, 8'd0));
      while (!(tx.active() && tx.current.beats >= 14 && {tx.current.bytes[10], tx.current.bytes[11]} ==
               tail.id[15:0]))
        @(posedge core_clk);
    end
    tx.hold = 1;
    cycles(10);
    @(negedge core_clk);
    bist_run_request = 1;
    board.path_reset(clock.cycle + 1, 0, 4);
    cycles(60);
    tx.hold = 0;
    rates_rx = 1;
    fork
      rates_rx_source();
    join_none
    while (!(rx.active() && rx.position >= 8 && rx.current.bytes.size() - rx.position >= 24))
      @(posedge core_clk);
    @(negedge core_clk);
    bist_run_request = 0;
    board.path_release(clock.cycle + 1);
    ul.pause = 0;
    while (!ul.idle())
      @(posedge core_clk);
    rates_ul = 1;
    fork
      rates_ul_source(0);
    join_none
    cycles(1500);

    rates_rx = 0;
    rates_ul = 0;
    while (!rx.idle() || !ul.idle())
      @(posedge core_clk);
    rates_reading = 0;
    while (rates_reader_busy)
      @(posedge core_clk);
    drain(20000);
    board.loss_from = 0;
    board.loss_until = 0;
    board.dl_loss_from = 0;
    board.dl_loss_until = 0;
    board.allow_transit_loss = 0;
    board.allow_truncation = 0;
    board.allow_dl_loss = 0;
    check_counters("after every counter at its highest rate");

    // Every counter moved while it was read, and the fast ones passed many multiples of 32
    for (int i = 0; i < COUNTERS; i++) begin
      int passed = int'(rates_last[i] >> 5) - int'(rates_first[i] >> 5);
      if (rates_last[i] == rates_first[i])
        fail($sformatf("rates: %s did not move while it was read", counter_name(i)));
      wraps += passed;
      note($sformatf("rates: %s from %0d to %0d while read, %0d in the model at the end",
                     counter_name(i), rates_first[i], rates_last[i], board.counts[i]));
    end
    note($sformatf("rates: %0d counter reads, low five bits wrapped %0d times between the first and last reads",
                   rates_reads, wraps));
    gates_off();
    set_region(5, 320, 64, 40, 8);
    set_head_limit(HEAD_LIMIT_RESET);
  endtask

  // Main

  int watchdog;

  initial begin
    watchdog = 120000;
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clock.cycle = 0;
    clock.timebase = 48'hFFFF_FFFF_FFFF - 48'(TIMEBASE_STEP) * 48'd4000;
    clock.tod = (test == "expiry") ? 64'h0000_0005_FFFF_E000 : 64'h0000_0000_4000_0000;
    tod_fraction = 0;
    tod_step = 0;

    rx = new(mac_rx, clock);
    tx = new(mac_tx, clock);
    ul = new(uplink, clock);
    dl = new(downlink, clock);
    ring_bus = new(ring);
    board = new(clock, rx, tx, ul, dl, SLICE);
    board.mac_tx = mac_tx;
    board.uplink = uplink;
    board.downlink = downlink;
    fork
      rx.run();
      tx.run();
      ul.run();
      dl.run();
      ring_bus.monitor();
      board.run();
    join_none

    if (test == "workload" || test == "large")
      watchdog = 200000;
    fork
      begin
        repeat (watchdog) @(posedge core_clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-up reset, with outputs judged once the synchronizer has acted
    board.path_reset(4, 1);

    // Start the sinks at the flush: the path reset register clears the output registers only
    // from its second edge, so the first beats carry power-up values
    tx.judged_from = board.reset_from + board.refuse_after;
    dl.judged_from = tx.judged_from;

    repeat (20) @(posedge core_clk);
    board.path_release(clock.cycle + 1);
    #0.3 core_rst_n = 1;
    @(posedge ring_clk);
    #0.7 ring_rst_n = 1;
    // No flit on ring_out is judged before the ring reset has acted: drop what the monitor
    // collected while the node's registers still held their power-up values
    ring_bus.building = null;
    ring_bus.received.delete();
    repeat (10) @(posedge core_clk);
    note($sformatf("run %s, core period %.6f ns, slice %0d", test, core_period, SLICE));

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "protect": test_protect();
      "room": begin
        test_line_regions();
        test_descriptor_regions();
        test_room();
      end
      "line_regions": test_line_regions();
      "descriptor_regions": test_descriptor_regions();
      "dl_stall": test_dl_stall();
      "tx_stall": test_tx_stall();
      "stalls": begin
        test_dl_stall();
        test_tx_stall();
        test_ptp_runts();
        test_held_start();
      end
      "ptp_runts": test_ptp_runts();
      "held_start": test_held_start();
      "held_random": held_random(6000);
      "expiry": test_expiry();
      "large": test_large();
      "gates": test_gates();
      "bist": test_bist();
      "registers": test_registers();
      default: fail($sformatf("unknown run %s", test));
    endcase

    note($sformatf("run %s: %0d transit, %0d local, %0d downlink frames checked in %0d cycles",
                   test, board.transit_seen, board.local_seen, board.dl_seen, clock.cycle));
    note($sformatf("run %s: %0d PTP residences checked, %0d of them to one period", test,
                   board.ptp_checked, board.exact_ptp));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

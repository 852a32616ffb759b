// Peony-CFW testbench library

package cfw_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import cfw_model_pkg::*;

  // Source MAC tag bytes: frames from mac_rx and packets from local_ul
  localparam bit [7:0] TAG_MAC = 8'h5A;
  localparam bit [7:0] TAG_UPLINK = 8'h4C;

  // Slice register map
  localparam bit [12:0] REG_ID = 13'h000;
  localparam bit [12:0] REG_CONTROL = 13'h004;
  localparam bit [12:0] REG_STATUS = 13'h008;
  localparam bit [12:0] REG_HEAD_LIMIT = 13'h00C;
  localparam bit [12:0] REG_COUNTERS = 13'h040;
  localparam bit [12:0] REG_MATCH = 13'h100;
  localparam bit [12:0] REG_QUEUE = 13'h400;
  localparam bit [12:0] REG_QUEUE_STATUS = 13'h480;
  localparam bit [12:0] REG_GCL = 13'h500;
  localparam bit [12:0] REG_GCL_CYCLE = 13'h580;
  localparam bit [12:0] REG_GCL_LENGTH = 13'h584;
  localparam bit [12:0] REG_GCL_BASE_LO = 13'h588;
  localparam bit [12:0] REG_GCL_BASE_HI = 13'h58C;

  typedef enum int {
    RX_FRAMES,
    RX_FCS_ERRORS,
    RX_FRAGMENTS,
    TRANSIT_FRAMES,
    TRANSIT_DROPS,
    TRANSIT_CUTS,
    DISCARDS,
    DL_FRAMES,
    DL_TRUNCATED,
    UL_PACKETS,
    UL_DROPS,
    UL_FRAGMENTS,
    UL_SENT,
    HEAD_EXPIRED,
    PTP_UPDATES,
    COUNTERS
  } counter_t;

  function automatic string counter_name(int index);
    counter_t counter = counter_t'(index);
    return counter.name();
  endfunction

  // Error count of the whole bench
  int errors;
  int quiet_after = 40;

  // Misses are listed as they happen and the run ends with BENCH FAIL
  function automatic void fail(string message);
    errors++;
    if (errors <= quiet_after)
      $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Frame construction

  typedef enum int {
    FRAME_PLAIN,
    FRAME_ECPRI,
    FRAME_IEEE1914,
    FRAME_PTP,
    FRAME_PTP_UDP
  } frame_kind_t;

  typedef struct {
    frame_kind_t kind;
    bit vlan;
    int length;
    int id;
    bit [7:0] tag;
    bit [7:0] message_type;
    bit [15:0] flow;
    bit [63:0] correction;
    bit bad_fcs;
  } frame_spec_t;

  function automatic frame_spec_t frame_spec(frame_kind_t kind, int length, int id, bit vlan = 0,
                                             bit [15:0] flow = 0, bit [7:0] message_type = 0);
    frame_spec_t spec;
    spec.kind = kind;
    spec.vlan = vlan;
    spec.length = length;
    spec.id = id;
    spec.tag = TAG_MAC;
    spec.message_type = message_type;
    spec.flow = flow;
    spec.correction = 64'h0000_0123_4567_0000 + 64'(id);
    spec.bad_fcs = 0;
    return spec;
  endfunction

  function automatic void push16(ref octets_t data, input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  // Whole frame with FCS, id in the low bytes of the source address
  function automatic octets_t build_frame(frame_spec_t spec);
    octets_t data;
    bit [31:0] state = 32'(spec.id) * 32'd2654435761 + 32'(spec.length) + {24'b0, spec.tag};
    int body = spec.length - 4;

    // Addresses
    if (spec.kind == FRAME_PTP)
      data = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00};
    else
      data = '{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    data.push_back(8'h02);
    data.push_back(8'h00);
    data.push_back(spec.tag);
    data.push_back(8'h00);
    push16(data, spec.id[15:0]);

    // Tag and type
    if (spec.vlan) begin
      push16(data, ETHERTYPE_VLAN);
      push16(data, 16'hA123);
    end
    case (spec.kind)
      FRAME_ECPRI: begin
        push16(data, ETHERTYPE_ECPRI);
        data.push_back(8'h10);
        data.push_back(spec.message_type);
        push16(data, 16'(body - data.size() - 2));
        push16(data, spec.flow);
        push16(data, spec.id[15:0]);
      end
      FRAME_IEEE1914: begin
        push16(data, ETHERTYPE_IEEE1914);
        data.push_back(8'h01);
        data.push_back(spec.flow[7:0]);
        push16(data, 16'(body - data.size() - 2));
      end
      FRAME_PTP: begin
        push16(data, ETHERTYPE_PTP);
        data.push_back({4'h0, spec.message_type[3:0]});
        data.push_back(8'h02);
        push16(data, 16'(body - data.size() + 2));
        data.push_back(8'h00);
        data.push_back(8'h00);
        push16(data, 16'h0200);
        for (int i = 7; i >= 0; i--)
          data.push_back(spec.correction[8*i +: 8]);
        for (int i = 0; i < 4; i++)
          data.push_back(8'h00);
        for (int i = 0; i < 10; i++)
          data.push_back(8'h20 + 8'(i));
        push16(data, spec.id[15:0]);
        data.push_back(8'h00);
        data.push_back(8'h7F);
      end
      FRAME_PTP_UDP: begin
        bit [31:0] sum;
        octets_t ip;
        push16(data, 16'h0800);
        ip = '{8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
               8'h0A, 8'h00, 8'h00, 8'h01, 8'hE0, 8'h00, 8'h01, 8'h81};
        ip[2] = 8'((body - 14 - (spec.vlan ? 4 : 0)) >> 8);
        ip[3] = 8'(body - 14 - (spec.vlan ? 4 : 0));
        sum = 0;
        for (int i = 0; i < 20; i += 2)
          sum += 32'({ip[i], ip[i+1]});
        sum = 32'(sum[15:0]) + 32'(sum[31:16]);
        sum = ~(32'(sum[15:0]) + 32'(sum[31:16]));
        ip[10] = sum[15:8];
        ip[11] = sum[7:0];
        foreach (ip[i])
          data.push_back(ip[i]);
        push16(data, 16'd319);
        push16(data, 16'd319);
        push16(data, 16'(body - data.size() + 4));
        push16(data, 16'h0000);
        data.push_back({4'h0, spec.message_type[3:0]});
        data.push_back(8'h02);
        push16(data, 16'(body - data.size() + 2));
        for (int i = 0; i < 4; i++)
          data.push_back(8'h00);
        for (int i = 7; i >= 0; i--)
          data.push_back(spec.correction[8*i +: 8]);
      end
      default: push16(data, 16'h0800);
    endcase

    // Payload
    while (data.size() < body) begin
      state = state * 32'd1664525 + 32'd1013904223;
      data.push_back(state[31:24]);
    end
    while (data.size() > body)
      void'(data.pop_back());
    return append_fcs(data, spec.bad_fcs);
  endfunction

  // Uplink packet: a whole frame whose FCS bytes the slice replaces
  function automatic octets_t build_packet(int length, int id, int queue);
    frame_spec_t spec = frame_spec(FRAME_ECPRI, length, id, 0, 16'hE000 + 16'(queue), 8'd0);
    octets_t bytes;
    spec.tag = TAG_UPLINK;
    bytes = build_frame(spec);
    for (int i = 0; i < 4; i++)
      bytes[bytes.size()-4+i] = 8'hA5 ^ 8'(id + i);
    return bytes;
  endfunction

  function automatic string hex_of(octets_t data, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // First differing byte, or -1
  function automatic int first_difference(octets_t a, octets_t b, int count);
    for (int i = 0; i < count; i++) begin
      if (i >= a.size() || i >= b.size())
        return i;
      if (a[i] != b[i])
        return i;
    end
    return -1;
  endfunction

  // MAC receive

  class rx_frame;
    octets_t bytes;
    int id;
    int phase;
    longint not_before;
    longint first_cycle;
    longint last_cycle;
    bit [47:0] first_timebase;
    bit [63:0] first_tod;
    bit started;
    bit finished;
    header_t header;
    decision_t decision;
    bit routed;
    bit optional;
    bit counted;
    bit lost;
    bit seen;
    longint out_cycle;

    function new(int id, int phase = 0, longint not_before = 0);
      this.id = id;
      this.phase = phase;
      this.not_before = not_before;
    endfunction
  endclass

  // Paces beats at 25 Gb/s in byte time: two beats in three cycles and 20 bytes between frames
  class mac_rx_driver;
    virtual cfw_mac_if vif;
    virtual cfw_clock_if ck;
    rx_frame pending[$];
    rx_frame log[$];
    rx_frame current;
    rx_frame shown;
    bit shown_first;
    bit shown_last;
    int position;
    int credit;
    bit hold;

    function new(virtual cfw_mac_if vif, virtual cfw_clock_if ck);
      this.vif = vif;
      this.ck = ck;
      credit = 19;
    endfunction

    function void send(rx_frame frame);
      pending.push_back(frame);
    endfunction

    // Keep null tests alone in their condition: Verilator 5.046 gets (h == null) && x wrong
    function bit active();
      if (current == null)
        return 0;
      return 1;
    endfunction

    function bit idle();
      return pending.size() == 0 && !active();
    endfunction

    task run();
      vif.tvalid <= 0;
      vif.tuser <= 0;
      vif.tlast <= 0;
      vif.tkeep <= 0;
      vif.tdata <= 0;
      forever begin
        @(posedge vif.clk);

        // Stamp the beat taken at this edge
        if (shown != null) begin
          if (shown_first) begin
            shown.first_cycle = ck.cycle;
            shown.first_timebase = ck.timebase;
            shown.first_tod = ck.tod;
            shown.started = 1;
            log.push_back(shown);
          end
          if (shown_last) begin
            shown.last_cycle = ck.cycle;
            shown.finished = 1;
          end
        end
        shown = null;

        // Earn byte time
        credit += 8;
        if (credit > 19)
          credit = 19;

        // Start the next frame
        if (!active() && !hold && pending.size() > 0 && ck.cycle + 1 >= pending[0].not_before
            && credit >= 12) begin
          current = pending.pop_front();
          position = 0;
          if (current.phase == 1 && credit < 16)
            credit = 16;
          if (current.phase == 2)
            credit = 12;
        end

        // Present a beat
        if (active() && credit >= 12) begin
          bit [31:0] data = 0;
          bit [3:0] keep = 0;
          int count = current.bytes.size() - position;
          bit last;
          if (count > 4)
            count = 4;
          for (int i = 0; i < count; i++) begin
            data[8*i +: 8] = current.bytes[position+i];
            keep[i] = 1;
          end
          last = position + count >= current.bytes.size();
          vif.tdata <= data;
          vif.tkeep <= keep;
          vif.tlast <= last;
          vif.tuser <= position == 0;
          vif.tvalid <= 1;
          shown = current;
          shown_first = position == 0;
          shown_last = last;
          credit -= 3 * count;
          position += count;
          if (last) begin
            credit -= 60;
            current = null;
          end
        end else begin
          vif.tvalid <= 0;
          vif.tuser <= 0;
          vif.tlast <= 0;
        end
      end
    endtask
  endclass

  // MAC transmit

  class tx_frame;
    octets_t bytes;
    int beats;
    longint first_valid_cycle;
    bit [47:0] first_valid_timebase;
    bit [63:0] first_valid_tod;
    bit ready_before;
    longint first_accept_cycle;
    bit [47:0] first_accept_timebase;
    bit [63:0] first_accept_tod;
    longint last_cycle;
    bit complete;
    bit abandoned;
    bit started_checked;
    rx_frame source;
    local_packet packet;
  endclass

  // Takes beats at 25 Gb/s in byte time with the gap after each frame, or every cycle
  class mac_tx_sink;
    virtual cfw_mac_if vif;
    virtual cfw_clock_if ck;
    bit pace;
    bit hold;
    int stall_at_first;
    int stall_left;
    bit check_protocol;
    tx_frame current;
    tx_frame starts[$];
    tx_frame frames[$];
    tx_frame history[$];
    int credit;
    bit ready_now;
    bit previous_ready;
    bit held;
    bit [36:0] held_beat;
    longint busy_cycles;
    longint unsigned judged_from;

    function new(virtual cfw_mac_if vif, virtual cfw_clock_if ck);
      this.vif = vif;
      this.ck = ck;
      pace = 1;
      check_protocol = 1;
      credit = 19;
    endfunction

    function bit active();
      if (current == null)
        return 0;
      return 1;
    endfunction

    // Drop a frame that stopped without tlast, and return it
    function tx_frame abandon();
      tx_frame frame = current;
      current = null;
      held = 0;
      if (frame != null) begin
        frame.abandoned = 1;
        if (frame.beats > 0)
          frames.push_back(frame);
      end
      return frame;
    endfunction

    function void sample();
      bit valid = vif.tvalid === 1'b1;
      bit ready = ready_now;
      bit [36:0] beat = {vif.tdata, vif.tkeep, vif.tlast};

      // Skip power-up values until the reset has acted
      if (ck.cycle < judged_from) begin
        held = 0;
        previous_ready = ready;
        return;
      end

      // Protocol: a beat is held until taken
      if (check_protocol && held) begin
        if (!valid)
          fail($sformatf("mac_tx: tvalid fell before the beat was taken, cycle %0d", ck.cycle));
        else if (beat !== held_beat)
          fail($sformatf("mac_tx: beat changed while waiting, cycle %0d", ck.cycle));
      end
      held = valid && !ready;
      held_beat = beat;

      if (valid && !active()) begin
        current = new();
        current.first_valid_cycle = ck.cycle;
        current.first_valid_timebase = ck.timebase;
        current.first_valid_tod = ck.tod;
        current.ready_before = previous_ready;
        if (stall_at_first > 0) begin
          stall_left = stall_at_first;
          stall_at_first = 0;
        end
      end

      if (valid && ready) begin
        int count = 0;
        if (vif.tkeep !== 4'hF && !(vif.tlast === 1'b1 &&
            (vif.tkeep === 4'h1 || vif.tkeep === 4'h3 || vif.tkeep === 4'h7)))
          fail($sformatf("mac_tx: tkeep %b with tlast %b, cycle %0d", vif.tkeep, vif.tlast,
                         ck.cycle));
        for (int i = 0; i < 4; i++)
          if (vif.tkeep[i] === 1'b1) begin
            current.bytes.push_back(vif.tdata[8*i +: 8]);
            count++;
          end
        if (current.beats == 0) begin
          current.first_accept_cycle = ck.cycle;
          current.first_accept_timebase = ck.timebase;
          current.first_accept_tod = ck.tod;
          starts.push_back(current);
        end
        current.beats++;
        busy_cycles++;
        if (pace)
          credit -= 3 * count;
        if (vif.tlast === 1'b1) begin
          current.last_cycle = ck.cycle;
          current.complete = 1;
          frames.push_back(current);
          history.push_back(current);
          current = null;
          if (pace)
            credit -= 60;
        end
      end
      previous_ready = ready;
    endfunction

    function void drive();
      credit += 8;
      if (credit > 19)
        credit = 19;
      ready_now = pace ? credit >= 12 : 1'b1;
      if (hold)
        ready_now = 0;
      if (stall_left > 0) begin
        ready_now = 0;
        stall_left--;
      end
      if (stall_at_first > 0 && !active())
        ready_now = 0;
      vif.tready <= ready_now;
    endfunction

    task run();
      vif.tready <= 0;
      forever begin
        @(posedge vif.clk);
        sample();
        drive();
      end
    endtask
  endclass

  // Local uplink

  class uplink_packet;
    local_packet packet;
    int slice;
    longint not_before;
    longint accepts[$];
    bit done;
    bit processed;

    function new(local_packet packet, int slice, longint not_before = 0);
      this.packet = packet;
      this.slice = slice;
      this.not_before = not_before;
    endfunction
  endclass

  class uplink_driver;
    virtual cfw_uplink_if vif;
    virtual cfw_clock_if ck;
    uplink_packet pending[$];
    uplink_packet log[$];
    uplink_packet current;
    int position;
    bit showing;
    bit pause;

    function new(virtual cfw_uplink_if vif, virtual cfw_clock_if ck);
      this.vif = vif;
      this.ck = ck;
    endfunction

    function void send(uplink_packet packet);
      pending.push_back(packet);
    endfunction

    function bit active();
      if (current == null)
        return 0;
      return 1;
    endfunction

    function bit idle();
      return pending.size() == 0 && !active();
    endfunction

    task run();
      vif.tvalid <= 0;
      vif.tlast <= 0;
      vif.tuser <= 0;
      vif.tdest <= 0;
      vif.tkeep <= 0;
      vif.tdata <= 0;
      forever begin
        @(posedge vif.clk);

        // Record the beat taken at this edge
        if (showing && vif.tready === 1'b1) begin
          if (position == 0)
            log.push_back(current);
          current.accepts.push_back(ck.cycle);
          position += 16;
          showing = 0;
          if (position >= current.packet.bytes.size()) begin
            current.done = 1;
            current = null;
          end
        end

        if (!showing) begin
          if (!active() && !pause && pending.size() > 0 &&
              ck.cycle + 1 >= pending[0].not_before) begin
            current = pending.pop_front();
            position = 0;
          end
          if (active() && !pause) begin
            bit [127:0] data = 0;
            bit [15:0] keep = 0;
            int size = current.packet.bytes.size();
            for (int i = 0; i < 16 && position + i < size; i++) begin
              data[8*i +: 8] = current.packet.bytes[position+i];
              keep[i] = 1;
            end
            vif.tdata <= data;
            vif.tkeep <= keep;
            vif.tlast <= position + 16 >= size;
            vif.tdest <= {3'(current.slice), 4'(current.packet.queue)};
            vif.tuser <= (position == 0) ? {1'b1, current.packet.deadline} : 33'd0;
            vif.tvalid <= 1;
            showing = 1;
          end else begin
            vif.tvalid <= 0;
            vif.tlast <= 0;
            vif.tuser <= 0;
          end
        end
      end
    endtask
  endclass

  // Local downlink

  class dl_frame;
    octets_t bytes;
    int beats;
    bit [5:0] index;
    bit index_changed;
    bit bad_fcs;
    bit truncated;
    int last_beat_bytes;
    longint first_cycle;
    longint last_cycle;
    bit complete;
    bit abandoned;
  endclass

  class downlink_sink;
    virtual cfw_downlink_if vif;
    virtual cfw_clock_if ck;
    bit hold;
    bit check_protocol;
    dl_frame current;
    dl_frame frames[$];
    bit ready_now;
    bit held;
    bit [152:0] held_beat;
    longint unsigned judged_from;

    function new(virtual cfw_downlink_if vif, virtual cfw_clock_if ck);
      this.vif = vif;
      this.ck = ck;
      check_protocol = 1;
    endfunction

    function bit active();
      if (current == null)
        return 0;
      return 1;
    endfunction

    function dl_frame abandon();
      dl_frame frame = current;
      current = null;
      held = 0;
      if (frame != null) begin
        frame.abandoned = 1;
        frames.push_back(frame);
      end
      return frame;
    endfunction

    function void sample();
      bit valid = vif.tvalid === 1'b1;
      bit [152:0] beat = {vif.tdata, vif.tkeep, vif.tlast, vif.tuser};

      // Skip power-up values until the reset has acted
      if (ck.cycle < judged_from) begin
        held = 0;
        return;
      end

      if (check_protocol && held) begin
        if (!valid)
          fail($sformatf("local_dl: tvalid fell before the beat was taken, cycle %0d", ck.cycle));
        else if (beat !== held_beat)
          fail($sformatf("local_dl: beat changed while waiting, cycle %0d", ck.cycle));
      end
      held = valid && !ready_now;
      held_beat = beat;
      if (valid && ready_now) begin
        bit contiguous = 1;
        int count = 0;
        for (int i = 0; i < 16; i++) begin
          if (vif.tkeep[i] === 1'b1) begin
            if (count != i)
              contiguous = 0;
            count++;
          end
        end
        if (!contiguous || (count != 16 && vif.tlast !== 1'b1) || count == 0)
          fail($sformatf("local_dl: tkeep %h with tlast %b, cycle %0d", vif.tkeep, vif.tlast,
                         ck.cycle));
        if (current == null) begin
          current = new();
          current.first_cycle = ck.cycle;
          current.index = vif.tuser[5:0];
        end else if (current.index != vif.tuser[5:0])
          current.index_changed = 1;
        for (int i = 0; i < count; i++)
          current.bytes.push_back(vif.tdata[8*i +: 8]);
        current.beats++;
        if (vif.tlast !== 1'b1 && vif.tuser[7:6] != 2'b00)
          fail($sformatf("local_dl: tuser %h on a beat without tlast, cycle %0d", vif.tuser,
                         ck.cycle));
        if (vif.tlast === 1'b1) begin
          current.bad_fcs = vif.tuser[6];
          current.truncated = vif.tuser[7];
          current.last_beat_bytes = count;
          current.last_cycle = ck.cycle;
          current.complete = 1;
          frames.push_back(current);
          current = null;
        end
      end
    endfunction

    task run();
      vif.tready <= 0;
      forever begin
        @(posedge vif.clk);
        sample();
        ready_now = !hold;
        vif.tready <= ready_now;
      end
    endtask
  endclass

  // Register ring

  class ring_packet;
    bit [15:0] flits[$];
    longint first_cycle;
  endclass

  class ring_port;
    virtual cfw_ring_if vif;
    bit [3:0] tag;
    ring_packet received[$];
    ring_packet building;
    longint cycle;
    int timeout_cycles;
    bit [16:0] last_in;
    bit [16:0] previous_in;

    function new(virtual cfw_ring_if vif);
      this.vif = vif;
      timeout_cycles = 1100;
    endfunction

    task monitor();
      vif.in_valid <= 0;
      vif.in_last <= 0;
      vif.in_data <= 0;
      forever begin
        @(posedge vif.clk);
        cycle++;
        if (vif.out_valid === 1'b1) begin
          if (building == null) begin
            building = new();
            building.first_cycle = cycle;
          end
          building.flits.push_back(vif.out_data);
          if (vif.out_last === 1'b1) begin
            received.push_back(building);
            building = null;
          end
        end
      end
    endtask

    // Flits on consecutive cycles from the next edge
    task send(bit [15:0] flits[$]);
      foreach (flits[i]) begin
        vif.in_data <= flits[i];
        vif.in_valid <= 1;
        vif.in_last <= i == flits.size() - 1;
        @(posedge vif.clk);
      end
      vif.in_valid <= 0;
      vif.in_last <= 0;
    endtask

    // Several packets back to back, bit 16 of each flit marking the last
    task send_stream(bit [16:0] flits[$]);
      foreach (flits[i]) begin
        vif.in_data <= flits[i][15:0];
        vif.in_valid <= 1;
        vif.in_last <= flits[i][16];
        @(posedge vif.clk);
      end
      vif.in_valid <= 0;
      vif.in_last <= 0;
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    function void request_flits(bit write, bit [2:0] node, bit [12:0] address, bit [31:0] data,
                                ref bit [15:0] flits[$]);
      flits.delete();
      flits.push_back({1'b0, write, node, tag, 7'b0});
      flits.push_back({3'b0, address});
      if (write) begin
        flits.push_back(data[31:16]);
        flits.push_back(data[15:0]);
      end
    endfunction

    // Wait for the response to the access with the current tag
    task await_response(bit write, bit [2:0] node, int from, output bit [31:0] data,
                        output bit error, output bit timeout);
      int waited = 0;
      int index = from;
      data = 0;
      error = 0;
      timeout = 1;
      while (waited < timeout_cycles) begin
        while (index < received.size()) begin
          ring_packet packet = received[index];
          index++;
          if (packet.flits[0][15] && packet.flits[0][14] == write && packet.flits[0][13:11] == node
              && packet.flits[0][10:7] == tag) begin
            timeout = 0;
            error = packet.flits[0][6];
            if (packet.flits[0][5:0] != 0)
              fail($sformatf("ring: response flit 0 %h has bits 5:0 set", packet.flits[0]));
            if (write && packet.flits.size() != 1)
              fail($sformatf("ring: write response of %0d flits", packet.flits.size()));
            if (!write && packet.flits.size() != 3)
              fail($sformatf("ring: read response of %0d flits", packet.flits.size()));
            else if (!write)
              data = {packet.flits[1], packet.flits[2]};
            return;
          end
        end
        @(posedge vif.clk);
        waited++;
      end
    endtask

    task access(bit write, bit [2:0] node, bit [12:0] address, bit [31:0] write_data,
                output bit [31:0] read_data, output bit error, output bit timeout);
      bit [15:0] flits[$];
      int from;
      tag++;
      request_flits(write, node, address, write_data, flits);
      from = received.size();
      send(flits);
      await_response(write, node, from, read_data, error, timeout);
    endtask
  endclass

  // Scoreboard of one slice against the model

  function automatic bit present(local_packet packet);
    if (packet == null)
      return 0;
    return 1;
  endfunction

  function automatic bit present_tx(tx_frame frame);
    if (frame == null)
      return 0;
    return frame.beats > 0;
  endfunction

  function automatic bit present_dl(dl_frame frame);
    if (frame == null)
      return 0;
    return frame.beats > 0;
  endfunction

  class slice_checker;
    virtual cfw_clock_if ck;
    virtual cfw_mac_if mac_tx;
    virtual cfw_uplink_if uplink;
    virtual cfw_downlink_if downlink;
    mac_rx_driver rx;
    mac_tx_sink tx;
    uplink_driver ul;
    downlink_sink dl;
    int slice_id;

    // Model state
    match_entry_t entries[MATCH_ENTRIES];
    gate_schedule gates;
    queue_store store;
    int head_limit;
    local_packet packet_by_id[int];
    bit admission_read[int];
    bit packet_sent[int];
    bit packet_expired[int];
    longint sent_cycle[int];
    bit [63:0] sent_tod[int];

    // Expected outputs
    rx_frame transit_q[$];
    rx_frame local_q[$];
    rx_frame optional_frames[$];
    int rx_index;
    int ul_index;
    rx_frame in_progress[$];

    // Reset windows: path in reset from reset_from, pins released at reset_release
    bit in_reset;
    bit flush_pending;
    int refuse_after;
    longint reset_from;
    longint reset_release;
    bit reset_clears_config;
    bit release_pending;

    // Options of a run
    bit [63:0] gate_check_from;
    bit allow_transit_loss;
    bit allow_truncation;
    longint loss_from;
    longint loss_until;
    bit allow_dl_loss;
    longint dl_loss_from;
    longint dl_loss_until;
    int transit_busy_margin;

    // Figures
    longint counts[COUNTERS];
    int max_latency;
    int latency_frames;
    int transit_seen;
    int local_seen;
    int dl_seen;
    int ptp_checked;
    int exact_ptp;
    int cut_seen;
    int drop_seen;
    int truncated_seen;
    int dl_dropped_seen;

    function new(virtual cfw_clock_if ck, mac_rx_driver rx, mac_tx_sink tx, uplink_driver ul,
                 downlink_sink dl, int slice_id);
      this.ck = ck;
      this.rx = rx;
      this.tx = tx;
      this.ul = ul;
      this.dl = dl;
      this.slice_id = slice_id;
      gates = new();
      store = new();
      transit_busy_margin = 24;
      reset_config();
    endfunction

    function void reset_config();
      foreach (entries[i])
        entries[i] = '{enable: 0, key: 0, mask: 0, action: 0};
      gates.reset();
      store.reset_regions();
      head_limit = HEAD_LIMIT_RESET;
    endfunction

    function void reset_counts();
      foreach (counts[i])
        counts[i] = 0;
    endfunction

    function void set_entry(int index, bit enable, bit [16:0] key, bit [16:0] mask,
                            bit [1:0] action);
      entries[index] = '{enable: enable, key: key, mask: mask, action: action};
    endfunction

    // Path reset from cycle first, with the clearing of configuration for a core reset. The
    // ports must refuse from settle cycles later: 2 for the reset pin, more for bist_run, which
    // passes a register first.
    function void path_reset(longint first, bit clears_config, int settle = 2);
      refuse_after = settle;
      in_reset = 1;
      tx.check_protocol = 0;
      dl.check_protocol = 0;
      flush_pending = 1;
      reset_from = first;
      reset_release = 64'h0FFF_FFFF_FFFF_FFFF;
      reset_clears_config = clears_config;
    endfunction

    function void path_release(longint cycle);
      reset_release = cycle;
      release_pending = 1;
    endfunction

    // Cycles in which the ports must refuse
    function bit must_refuse(longint cycle);
      return in_reset && cycle >= reset_from + refuse_after && cycle < reset_release;
    endfunction

    // Route a frame at its first beat
    function void route(rx_frame frame);
      frame.header = parse(frame.bytes);
      frame.decision = decide(frame.header, entries);
      frame.routed = 1;
      case (frame.decision.route)
        ROUTE_TRANSIT: transit_q.push_back(frame);
        ROUTE_LOCAL: local_q.push_back(frame);
        default: ;
      endcase
    endfunction

    function void count_frame(rx_frame frame);
      frame.counted = 1;
      counts[RX_FRAMES]++;
      if (!fcs_good(frame.bytes))
        counts[RX_FCS_ERRORS]++;
      if (frame.decision.route == ROUTE_DISCARD)
        counts[DISCARDS]++;
    endfunction

    // New and finished frames at mac_rx
    function void process_rx();
      while (rx_index < rx.log.size()) begin
        rx_frame frame = rx.log[rx_index];
        rx_index++;
        if (frame.first_cycle < reset_release) begin
          frame.lost = 1;
          in_progress.push_back(frame);
          continue;
        end
        if (frame.first_cycle < reset_release + 3) begin
          frame.optional = 1;
          optional_frames.push_back(frame);
        end
        route(frame);
        in_progress.push_back(frame);
      end
      for (int i = 0; i < in_progress.size(); i++) begin
        rx_frame frame = in_progress[i];
        if (!frame.finished)
          continue;
        in_progress.delete(i);
        i--;
        if (frame.lost) begin
          if (frame.last_cycle >= reset_release + 3)
            counts[RX_FRAGMENTS]++;
          else if (frame.last_cycle >= reset_release && !in_reset)
            note($sformatf("frame %0d ends in the release cycles; fragment count not checked",
                           frame.id));
          continue;
        end
        if (!frame.optional)
          count_frame(frame);
      end
    endfunction

    // Uplink packets whose last beat went in
    function void process_ul();
      while (ul_index < ul.log.size()) begin
        uplink_packet item = ul.log[ul_index];
        longint first;
        longint last;
        string reason;
        if (!item.done)
          break;
        ul_index++;
        first = item.accepts[0];
        last = item.accepts[item.accepts.size()-1];
        if (first < reset_release && last >= reset_from) begin
          if (last >= reset_release) begin
            counts[UL_FRAGMENTS]++;
            note($sformatf("uplink packet %0d is a fragment, beats taken in cycles %0d to %0d",
                           item.packet.id, first, last));
          end
          continue;
        end
        if (first < reset_release + 8)
          note($sformatf("uplink packet %0d taken from cycle %0d, %0d cycles after release",
                         item.packet.id, first, first - reset_release));
        if (item.slice != slice_id)
          continue;
        item.packet.written_cycle = last;
        if (admission_read.exists(item.packet.id))
          continue;
        if (sending_head(item.packet.queue) && lines_of(item.packet.length()) >
            store.line_count[item.packet.queue] - store.lines_used[item.packet.queue])
          fail($sformatf("bench: packet %0d reaches queue %0d while its head is sent, so its admission depends on when lines are freed",
                         item.packet.id, item.packet.queue));
        if (store.admit(item.packet, reason)) begin
          counts[UL_PACKETS]++;
          packet_by_id[item.packet.id] = item.packet;
        end else begin
          counts[UL_DROPS]++;
          note($sformatf("uplink packet %0d to queue %0d dropped for %s", item.packet.id,
                         item.packet.queue, reason));
        end
      end
    endfunction

    // A run that reads a packet's admission back from the slice settles it here
    function void settle_admission(local_packet packet, bit admitted);
      string reason;
      admission_read.delete(packet.id);
      if (!admitted) begin
        counts[UL_DROPS]++;
        return;
      end
      if (!store.admit(packet, reason)) begin
        fail($sformatf("bench: packet %0d that the slice took finds no room in the model (%s)",
                       packet.id, reason));
        return;
      end
      counts[UL_PACKETS]++;
      packet_by_id[packet.id] = packet;
    endfunction

    function bit sending_head(int q);
      local_packet head = store.head(q);
      if (!present(head))
        return 0;
      return head.sending;
    endfunction

    // Heads past their limit leave the model a little after the slice may discard them
    function void process_expiry();
      for (int q = 0; q < QUEUES; q++) begin
        local_packet head = store.head(q);
        while (present(head) && !head.sending && age_ns(ck.tod, head.deadline) > head_limit + 60)
        begin
          packet_expired[head.id] = 1;
          counts[HEAD_EXPIRED]++;
          store.remove_head(q);
          head = store.head(q);
        end
      end
    endfunction

    // After a step the schedule is checked again from the next cycle start
    function void tod_stepped(bit [63:0] now);
      gates.start(now);
      gate_check_from = gates.first_start;
    endfunction

    function void gate_view(bit [63:0] t, output bit [16:0] open, output longint left[17]);
      int entry;
      gates.state(t, open, left, entry);
    endfunction

    // Whether a head is eligible at t with margin, an empty FIFO and no transit
    function bit clearly_eligible(local_packet packet, bit [63:0] t, int margin_ns);
      bit [16:0] open;
      longint left[17];
      gate_view(t, open, left);
      return eligible(packet.length(), open[packet.queue], left[packet.queue] - margin_ns, open[16],
                      left[16] - margin_ns, FIFO_BEATS, 0);
    endfunction

    function bit window_fits(int bit_index, int length, bit [63:0] start);
      bit [16:0] open;
      longint left[17];
      gate_view(start, open, left);
      return open[bit_index] && 100 * (left[bit_index] + 2) >= duration_centi_ns(length);
    endfunction

    // Checks at the first beat of a frame on mac_tx, once its source bytes are in
    function void start_transit(tx_frame frame, int id);
      int found = -1;
      foreach (transit_q[i])
        if (transit_q[i].id == id) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("mac_tx: frame %0d at cycle %0d is not an expected transit frame", id,
                       frame.first_accept_cycle));
        return;
      end
      for (int i = 0; i < found; i++) begin
        rx_frame skipped = transit_q[i];
        if (skipped.optional)
          continue;
        if (allow_transit_loss && skipped.first_cycle >= loss_from &&
            skipped.first_cycle <= loss_until) begin
          drop_seen++;
          counts[TRANSIT_DROPS]++;
          note($sformatf("transit frame %0d dropped whole", skipped.id));
          continue;
        end
        fail($sformatf("mac_tx: transit frame %0d missing before frame %0d (cycle %0d)", skipped.id,
                       id, frame.first_accept_cycle));
      end
      frame.source = transit_q[found];
      frame.source.seen = 1;
      frame.source.out_cycle = frame.first_accept_cycle;
      for (int i = 0; i <= found; i++)
        void'(transit_q.pop_front());

      // Latency counts only for frames that find mac_tx idle
      if (tx.history.size() == 0 || tx.history[tx.history.size()-1].last_cycle + 8 <
          frame.source.first_cycle) begin
        if (frame.first_valid_cycle - frame.source.first_cycle > longint'(max_latency))
          max_latency = int'(frame.first_valid_cycle - frame.source.first_cycle);
        latency_frames++;
      end
    endfunction

    function void start_local(tx_frame frame, int id);
      local_packet packet;
      int q;
      longint s = frame.first_accept_cycle;
      bit [63:0] t = frame.first_accept_tod;
      if (!packet_by_id.exists(id) || packet_sent.exists(id)) begin
        fail($sformatf("mac_tx: local packet %0d at cycle %0d was not queued or was sent already",
                       id, s));
        return;
      end
      packet = packet_by_id[id];
      frame.packet = packet;
      q = packet.queue;
      if (packet_expired.exists(id)) begin
        fail($sformatf("mac_tx: packet %0d sent at cycle %0d after it expired (age %0d ns)", id, s,
                       age_ns(t, packet.deadline)));
        return;
      end
      // Heads in front of it may have expired a little before the model let them go
      while (present(store.head(q)) && store.head(q) != packet &&
             age_ns(t, store.head(q).deadline) > head_limit) begin
        local_packet head = store.head(q);
        packet_expired[head.id] = 1;
        counts[HEAD_EXPIRED]++;
        store.remove_head(q);
      end
      if (store.head(q) != packet)
        fail($sformatf("mac_tx: packet %0d of queue %0d sent ahead of packet %0d", id, q,
                       present(store.head(q)) ? store.head(q).id : -1));
      packet.sending = 1;
      packet_sent[id] = 1;
      sent_cycle[id] = s;
      sent_tod[id] = t;

      // Deadline age at the start
      if (age_ns(t, packet.deadline) > head_limit + 20)
        fail($sformatf("mac_tx: packet %0d started %0d ns past its deadline, limit %0d", id,
                       age_ns(t, packet.deadline), head_limit));

      // Gate and room rules
      if (gates.enable && t >= gate_check_from) begin
        if (!window_fits(q, packet.length(), t))
          fail($sformatf("mac_tx: packet %0d (%0d bytes) of queue %0d started at tod %0d outside its gate or too late in it",
                         id, packet.length(), q, t));
      end
      if (beats_of(packet.length()) + ROOM_BEATS > FIFO_BEATS && t >= gate_check_from &&
          !(gates.enable && window_fits(16, packet.length(), t)))
        fail($sformatf("mac_tx: packet %0d (%0d bytes) started at tod %0d outside a protected window that holds it",
                       id, packet.length(), t));

      // No transit in progress or waiting
      foreach (transit_q[i]) begin
        if (transit_q[i].optional)
          continue;
        if (transit_q[i].first_cycle <= s - longint'(transit_busy_margin))
          fail($sformatf("mac_tx: packet %0d started at cycle %0d while transit frame %0d (first beat cycle %0d) waited",
                         id, s, transit_q[i].id, transit_q[i].first_cycle));
        break;
      end

      // Earliest deadline among clearly eligible heads
      for (int other = 0; other < QUEUES; other++) begin
        local_packet head = store.head(other);
        if (other == q || !present(head) || head.sending)
          continue;
        if (head.written_cycle > s - 40)
          continue;
        if (age_ns(t, head.deadline) > head_limit - 200)
          continue;
        if (t < gate_check_from + 30)
          continue;
        if (!clearly_eligible(head, t - 30, 3) || !clearly_eligible(head, t, 3))
          continue;
        if (earlier(head.deadline, packet.deadline) ||
            (head.deadline == packet.deadline && other < q))
          fail($sformatf("mac_tx: packet %0d (queue %0d, deadline %h) sent at cycle %0d ahead of packet %0d (queue %0d, deadline %h)",
                         id, q, packet.deadline, s, head.id, other, head.deadline));
      end
    endfunction

    function void start_frame(tx_frame frame);
      bit [7:0] source_tag = frame.bytes[8];
      int id = int'({frame.bytes[10], frame.bytes[11]});
      frame.started_checked = 1;
      if (source_tag == TAG_MAC)
        start_transit(frame, id);
      else if (source_tag == TAG_UPLINK)
        start_local(frame, id);
      else
        fail($sformatf("mac_tx: frame at cycle %0d has an unknown source %s",
                       frame.first_accept_cycle, hex_of(frame.bytes, 0, 12)));
    endfunction

    // Residence in 2^-16 ns: exact when tready was high before the first beat
    function void check_residence(tx_frame frame, bit [63:0] added);
      longint valid_span = longint'(48'(frame.first_valid_timebase - frame.source.first_timebase));
      longint accept_span = longint'(48'(frame.first_accept_timebase - frame.source.first_timebase));
      longint low = valid_span - longint'(TIMEBASE_STEP) - 1;
      longint high = (frame.ready_before ? valid_span : accept_span) + longint'(TIMEBASE_STEP) + 1;
      ptp_checked++;
      if (frame.ready_before)
        exact_ptp++;
      if ($signed(added) < low || $signed(added) > high)
        fail($sformatf("mac_tx: frame %0d residence %0d, expected %0d within one period (first beat taken at mac_rx in cycle %0d, valid at mac_tx in cycle %0d, taken in cycle %0d, tready before %0b)",
                       frame.source.id, $signed(added), valid_span, frame.source.first_cycle,
                       frame.first_valid_cycle, frame.first_accept_cycle, frame.ready_before));
    endfunction

    function void finish_transit(tx_frame frame);
      rx_frame source = frame.source;
      octets_t expected;
      bit [63:0] added = 0;
      int n = frame.bytes.size();
      int difference;
      if (source.header.ptp_event && n >= source.header.correction_at + 8)
        added = get64(frame.bytes, source.header.correction_at) -
                get64(source.bytes, source.header.correction_at);
      expected = transit_egress(source.bytes, added);
      if (frame.abandoned) begin
        difference = first_difference(frame.bytes, expected, n);
        if (difference >= 0 && difference < expected.size() - 4)
          fail($sformatf("mac_tx: abandoned frame %0d differs at byte %0d", source.id, difference));
        return;
      end
      if (frame.bytes == expected) begin
        if (source.header.ptp_event) begin
          check_residence(frame, added);
          counts[PTP_UPDATES]++;
        end
        counts[TRANSIT_FRAMES]++;
        transit_seen++;
        return;
      end

      // A cut frame is what was sent and one beat of inverted FCS
      if (n % 4 == 0 && n >= 8 && n - 4 <= source.bytes.size() - 4) begin
        octets_t prefix = frame.bytes[0:n-5];
        if (first_difference(prefix, expected, n - 4) < 0 && frame.bytes == cut_egress(prefix)) begin
          if (allow_transit_loss) begin
            cut_seen++;
            counts[TRANSIT_CUTS]++;
            counts[TRANSIT_FRAMES]++;
            note($sformatf("transit frame %0d cut after %0d of %0d bytes", source.id, n - 4,
                           source.bytes.size()));
            return;
          end
          fail($sformatf("mac_tx: frame %0d cut after %0d bytes without cause", source.id, n - 4));
          return;
        end
      end
      difference = first_difference(frame.bytes, expected, expected.size());
      fail($sformatf("mac_tx: frame %0d (%0d bytes out, %0d expected) differs at byte %0d: %s, expected %s",
                     source.id, n, expected.size(), difference, hex_of(frame.bytes, difference, 8),
                     hex_of(expected, difference, 8)));
    endfunction

    function void finish_local(tx_frame frame);
      local_packet packet = frame.packet;
      octets_t expected = local_egress(packet.bytes);
      int difference;
      if (frame.abandoned) begin
        difference = first_difference(frame.bytes, expected, frame.bytes.size());
        if (difference >= 0 && difference < expected.size() - 4)
          fail($sformatf("mac_tx: abandoned packet %0d differs at byte %0d", packet.id, difference));
        return;
      end
      if (store.head(packet.queue) == packet)
        store.remove_head(packet.queue);
      packet.sending = 0;
      if (frame.bytes != expected) begin
        difference = first_difference(frame.bytes, expected, expected.size());
        fail($sformatf("mac_tx: packet %0d (%0d bytes out, %0d expected) differs at byte %0d: %s, expected %s",
                       packet.id, frame.bytes.size(), expected.size(), difference,
                       hex_of(frame.bytes, difference, 8), hex_of(expected, difference, 8)));
        return;
      end
      counts[UL_SENT]++;
      local_seen++;
    endfunction

    function void process_tx();
      // Starts, once the source address is in
      while (tx.starts.size() > 0) begin
        tx_frame frame = tx.starts[0];
        if (frame.bytes.size() < 12 && !frame.complete && !frame.abandoned)
          break;
        void'(tx.starts.pop_front());
        if (frame.bytes.size() < 12) begin
          if (!frame.abandoned)
            fail($sformatf("mac_tx: frame of %0d bytes at cycle %0d", frame.bytes.size(),
                           frame.first_accept_cycle));
          continue;
        end
        start_frame(frame);
      end

      // Whole, cut or abandoned frames
      while (tx.frames.size() > 0) begin
        tx_frame frame = tx.frames[0];
        if (!frame.started_checked && frame.bytes.size() >= 12)
          break;
        void'(tx.frames.pop_front());
        if (frame.source != null)
          finish_transit(frame);
        else if (frame.packet != null)
          finish_local(frame);
      end
    endfunction

    // A local frame that found its downlink buffer full is dropped whole and counted as truncated
    function bit dl_may_lose(rx_frame frame);
      return allow_dl_loss && !frame.optional && frame.first_cycle >= dl_loss_from &&
             frame.first_cycle <= dl_loss_until;
    endfunction

    function void dl_dropped(rx_frame frame);
      dl_dropped_seen++;
      counts[DL_TRUNCATED]++;
      note($sformatf("local frame %0d dropped whole at local_dl", frame.id));
    endfunction

    function void process_dl();
      while (dl.frames.size() > 0) begin
        dl_frame frame = dl.frames.pop_front();
        rx_frame source;
        int checked;
        int difference;
        while (local_q.size() > 0 && local_q[0].optional && frame.bytes.size() >= 12 &&
               {frame.bytes[10], frame.bytes[11]} != local_q[0].id[15:0])
          void'(local_q.pop_front());
        while (local_q.size() > 0 && frame.bytes.size() >= 12 &&
               {frame.bytes[10], frame.bytes[11]} != local_q[0].id[15:0] && dl_may_lose(local_q[0]))
          dl_dropped(local_q.pop_front());
        if (local_q.size() == 0) begin
          fail($sformatf("local_dl: unexpected frame at cycle %0d", frame.first_cycle));
          continue;
        end
        source = local_q.pop_front();
        source.seen = 1;
        if (frame.abandoned) begin
          difference = first_difference(frame.bytes, source.bytes, frame.bytes.size());
          if (difference >= 0)
            fail($sformatf("local_dl: abandoned frame %0d differs at byte %0d", source.id,
                           difference));
          continue;
        end
        dl_seen++;
        counts[DL_FRAMES]++;
        if (frame.index_changed || frame.index != source.decision.index[5:0])
          fail($sformatf("local_dl: frame %0d carries index %0d, entry %0d hit", source.id,
                         frame.index, source.decision.index));
        if (frame.truncated) begin
          truncated_seen++;
          counts[DL_TRUNCATED]++;
          if (!allow_truncation)
            fail($sformatf("local_dl: frame %0d truncated at cycle %0d", source.id,
                           frame.last_cycle));
          checked = (frame.beats - 1) * 16;
          difference = first_difference(frame.bytes, source.bytes, checked);
          if (difference >= 0)
            fail($sformatf("local_dl: truncated frame %0d differs at byte %0d", source.id,
                           difference));
          if (checked >= source.bytes.size())
            fail($sformatf("local_dl: frame %0d marked truncated but whole", source.id));
          note($sformatf("local frame %0d truncated after %0d beats", source.id, frame.beats));
          continue;
        end
        if (frame.bytes != source.bytes) begin
          difference = first_difference(frame.bytes, source.bytes, source.bytes.size());
          fail($sformatf("local_dl: frame %0d (%0d bytes out, %0d expected) differs at byte %0d",
                         source.id, frame.bytes.size(), source.bytes.size(), difference));
        end
        if (frame.bad_fcs != !fcs_good(source.bytes))
          fail($sformatf("local_dl: frame %0d bad-FCS flag %0b", source.id, frame.bad_fcs));
      end
    endfunction

    // Outputs during a reset, and the flush once it has acted
    function void process_reset();
      if (must_refuse(ck.cycle)) begin
        if (mac_tx.tvalid !== 1'b0)
          fail($sformatf("mac_tx_tvalid high in reset, cycle %0d", ck.cycle));
        if (downlink.tvalid !== 1'b0)
          fail($sformatf("local_dl_tvalid high in reset, cycle %0d", ck.cycle));
        if (uplink.tready !== 1'b0)
          fail($sformatf("local_ul_tready high in reset, cycle %0d", ck.cycle));
      end
      if (flush_pending && ck.cycle >= reset_from + refuse_after) begin
        tx_frame partial_tx;
        dl_frame partial_dl;
        flush_pending = 0;
        partial_tx = tx.abandon();
        partial_dl = dl.abandon();
        if (present_tx(partial_tx))
          note($sformatf("mac_tx frame abandoned after %0d bytes", partial_tx.bytes.size()));
        if (present_dl(partial_dl))
          note($sformatf("local_dl frame abandoned after %0d beats", partial_dl.beats));
        process_tx();
        process_dl();
        transit_q.delete();
        local_q.delete();
        optional_frames.delete();
        foreach (in_progress[i])
          in_progress[i].lost = 1;
        store.flush();
        if (reset_clears_config) begin
          reset_config();
          reset_counts();
        end
        note($sformatf("path reset from cycle %0d: expectations flushed", reset_from));
      end
      if (release_pending && ck.cycle >= reset_release + 4) begin
        release_pending = 0;
        in_reset = 0;
        tx.check_protocol = 1;
        dl.check_protocol = 1;
      end
    endfunction

    // Optional frames that never came out were fragments
    function void resolve_optional();
      foreach (optional_frames[i]) begin
        rx_frame frame = optional_frames[i];
        if (!frame.finished)
          continue;
        if (frame.seen)
          count_frame(frame);
        else begin
          counts[RX_FRAGMENTS]++;
          note($sformatf("frame %0d in the first cycles after release was discarded", frame.id));
        end
        foreach (transit_q[j])
          if (transit_q[j] == frame) begin
            transit_q.delete(j);
            break;
          end
        foreach (local_q[j])
          if (local_q[j] == frame) begin
            local_q.delete(j);
            break;
          end
      end
      optional_frames.delete();
    endfunction

    function void step();
      process_rx();
      process_ul();
      process_tx();
      process_dl();
      process_reset();
      process_expiry();
    endfunction

    task run();
      forever begin
        @(negedge ck.clk);
        step();
      end
    endtask

    // Frame that left mac_tx for a received frame, or null
    function tx_frame frame_sent(rx_frame source);
      foreach (tx.history[i])
        if (tx.history[i].source == source)
          return tx.history[i];
      return null;
    endfunction

    // A cut frame differs in length or carries an inverted FCS
    function bit sent_whole(rx_frame source);
      tx_frame frame = frame_sent(source);
      if (frame == null)
        return 0;
      return frame.bytes.size() == source.bytes.size() &&
             fcs_good(frame.bytes) == fcs_good(source.bytes);
    endfunction

    function bit outputs_pending();
      return transit_q.size() > 0 || local_q.size() > 0 || tx.active() || dl.active() ||
             tx.starts.size() > 0;
    endfunction

    // Transit frames still expected that the run allows to lose
    function void settle_losses();
      foreach (transit_q[i]) begin
        if (transit_q[i].optional)
          continue;
        if (allow_transit_loss && transit_q[i].first_cycle >= loss_from &&
            transit_q[i].first_cycle <= loss_until) begin
          drop_seen++;
          counts[TRANSIT_DROPS]++;
          note($sformatf("transit frame %0d dropped whole", transit_q[i].id));
        end else
          fail($sformatf("transit frame %0d (first beat cycle %0d) never left mac_tx",
                         transit_q[i].id, transit_q[i].first_cycle));
      end
      transit_q.delete();
      foreach (local_q[i])
        if (dl_may_lose(local_q[i]))
          dl_dropped(local_q[i]);
        else if (!local_q[i].optional)
          fail($sformatf("local frame %0d never left local_dl", local_q[i].id));
      local_q.delete();
    endfunction
  endclass

endpackage

// Peony-CFW slice reference model

package cfw_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [7:0] octets_t[$];

  // Largest match table the model holds. A slice's own size is found through its registers.
  localparam int MATCH_ENTRIES = 48;
  localparam int QUEUES = 16;
  localparam int GCL_ENTRIES = 8;
  localparam int FIFO_BEATS = 64;
  localparam int ROOM_BEATS = 12;
  localparam int START_NS = 16;
  localparam int LINE_BYTES = 16;
  localparam int STORE_LINES = 1024;
  localparam int STORE_DESCS = 128;
  localparam int DL_BEATS = 16;
  localparam int HEAD_LIMIT_RESET = 1000000;
  localparam longint unsigned TIMEBASE_STEP = 55924;

  localparam bit [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam bit [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam bit [15:0] ETHERTYPE_IEEE1914 = 16'hFC3D;
  localparam bit [15:0] ETHERTYPE_PTP = 16'h88F7;

  typedef enum int {
    ROUTE_TRANSIT,
    ROUTE_LOCAL,
    ROUTE_DISCARD
  } route_t;

  typedef struct {
    bit vlan;
    bit [15:0] ethertype;
    bit has_key;
    bit [16:0] key;
    bit ptp_event;
    int correction_at;
  } header_t;

  typedef struct {
    bit enable;
    bit [16:0] key;
    bit [16:0] mask;
    bit [1:0] action;
  } match_entry_t;

  typedef struct {
    route_t route;
    bit hit;
    int index;
  } decision_t;

  // CRC-32 entries
  bit [31:0] crc_table[256];
  bit crc_table_ready;

  function automatic void build_crc_table();
    for (int n = 0; n < 256; n++) begin
      bit [31:0] value = n;
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[n] = value;
    end
    crc_table_ready = 1;
  endfunction

  // FCS over the first count bytes, in the order it goes on the wire from bit 7 to 0 of the word
  function automatic bit [31:0] fcs_of(octets_t data, int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    if (!crc_table_ready)
      build_crc_table();
    for (int i = 0; i < count; i++)
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[i])];
    return ~crc;
  endfunction

  function automatic bit fcs_good(octets_t frame);
    bit [31:0] fcs;
    int n = frame.size();
    if (n < 5)
      return 0;
    fcs = fcs_of(frame, n - 4);
    return frame[n-4] == fcs[7:0] && frame[n-3] == fcs[15:8] && frame[n-2] == fcs[23:16] &&
           frame[n-1] == fcs[31:24];
  endfunction

  // Replace the last four bytes with the FCS of the rest
  function automatic octets_t with_fcs(octets_t frame, bit invert);
    octets_t result = frame;
    int n = frame.size();
    bit [31:0] fcs = fcs_of(frame, n - 4);
    if (invert)
      fcs = ~fcs;
    for (int i = 0; i < 4; i++)
      result[n-4+i] = fcs[8*i +: 8];
    return result;
  endfunction

  // Append an FCS, inverted when asked
  function automatic octets_t append_fcs(octets_t data, bit invert);
    octets_t result = data;
    bit [31:0] fcs = fcs_of(data, data.size());
    if (invert)
      fcs = ~fcs;
    for (int i = 0; i < 4; i++)
      result.push_back(fcs[8*i +: 8]);
    return result;
  endfunction

  function automatic bit [15:0] get16(octets_t frame, int at);
    return {frame[at], frame[at+1]};
  endfunction

  function automatic bit [63:0] get64(octets_t frame, int at);
    bit [63:0] value = 0;
    for (int i = 0; i < 8; i++)
      value = {value[55:0], frame[at+i]};
    return value;
  endfunction

  function automatic octets_t put64(octets_t frame, int at, bit [63:0] value);
    octets_t result = frame;
    for (int i = 0; i < 8; i++)
      result[at+i] = value[63-8*i -: 8];
    return result;
  endfunction

  // Parse the header of a whole frame, FCS included
  function automatic header_t parse(octets_t frame);
    header_t header;
    int n = frame.size();
    int at = 12;
    header = '{default: 0};
    header.correction_at = -1;
    if (n < 14)
      return header;
    header.ethertype = get16(frame, 12);
    if (header.ethertype == ETHERTYPE_VLAN) begin
      header.vlan = 1;
      at = 16;
      if (n < 18) begin
        header.ethertype = 0;
        return header;
      end
      header.ethertype = get16(frame, 16);
    end

    // eCPRI real-time messages carry the eAxC or RTC ID
    if (header.ethertype == ETHERTYPE_ECPRI && n >= at + 8) begin
      if (frame[at+3] <= 8'd2) begin
        header.has_key = 1;
        header.key = {1'b0, frame[at+6], frame[at+7]};
      end
    end

    if (header.ethertype == ETHERTYPE_IEEE1914 && n >= at + 4) begin
      header.has_key = 1;
      header.key = {1'b1, 8'h00, frame[at+3]};
    end

    if (header.ethertype == ETHERTYPE_PTP && n >= at + 18 + 4) begin
      if (frame[at+2][3:0] < 4'd4) begin
        header.ptp_event = 1;
        header.correction_at = at + 10;
      end
    end
    return header;
  endfunction

  // Lowest enabled entry that hits decides
  function automatic decision_t decide(header_t header, match_entry_t entries[MATCH_ENTRIES]);
    decision_t decision;
    decision.route = ROUTE_TRANSIT;
    decision.hit = 0;
    decision.index = 0;
    if (!header.has_key)
      return decision;
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      if (entries[i].enable && ((header.key ^ entries[i].key) & entries[i].mask) == 17'd0) begin
        decision.hit = 1;
        decision.index = i;
        case (entries[i].action)
          2'd1: decision.route = ROUTE_LOCAL;
          2'd2: decision.route = ROUTE_DISCARD;
          default: decision.route = ROUTE_TRANSIT;
        endcase
        return decision;
      end
    end
    return decision;
  endfunction

  // Transit frame as it must leave mac_tx, for a given residence in 2^-16 ns
  function automatic octets_t transit_egress(octets_t ingress, bit [63:0] residence);
    header_t header = parse(ingress);
    octets_t result = ingress;
    if (header.ptp_event)
      result = put64(result, header.correction_at,
                     get64(ingress, header.correction_at) + residence);
    return with_fcs(result, !fcs_good(ingress));
  endfunction

  // Local uplink packet as it must leave mac_tx
  function automatic octets_t local_egress(octets_t packet);
    return with_fcs(packet, 0);
  endfunction

  // Cut frame: what was sent, then one beat of inverted FCS
  function automatic octets_t cut_egress(octets_t prefix);
    return append_fcs(prefix, 1);
  endfunction

  function automatic int beats_of(int length);
    return (length + 3) / 4;
  endfunction

  function automatic int lines_of(int length);
    return (length + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  // Link time with preamble and gap, in units of 0.01 ns
  function automatic longint duration_centi_ns(int length);
    return 64'd32 * 64'(length + 20);
  endfunction

  // Deadlines compare modulo 2^32
  function automatic bit earlier(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference = a - b;
    return difference[31];
  endfunction

  function automatic int age_ns(bit [63:0] tod, bit [31:0] deadline);
    bit [31:0] difference = tod[31:0] - deadline;
    return $signed(difference);
  endfunction

  // Earliest deadline among the candidates, ties to the lower queue
  function automatic int edf_pick(bit [QUEUES-1:0] candidates, bit [31:0] deadline[QUEUES]);
    int best = -1;
    for (int q = 0; q < QUEUES; q++)
      if (candidates[q] && (best < 0 || earlier(deadline[q], deadline[best])))
        best = q;
    return best;
  endfunction

  // Eligibility of a head of length bytes
  function automatic bit eligible(int length, bit gate_open, longint gate_left_ns, bit protect_open,
                                  longint protect_left_ns, int fifo_free, bit transit_busy);
    longint need = duration_centi_ns(length) + 100 * START_NS;
    bit gate_ok = gate_open && 100 * gate_left_ns >= need;
    bit room_ok = (protect_open && 100 * protect_left_ns >= need) ||
                  fifo_free >= beats_of(length) + ROOM_BEATS;
    return gate_ok && room_ok && !transit_busy;
  endfunction

  // Gate control list against the time of day
  class gate_schedule;
    bit enable;
    bit [63:0] base;
    bit [31:0] cycle_ns;
    int length;
    bit [31:0] interval[GCL_ENTRIES];
    bit [16:0] mask[GCL_ENTRIES];
    bit [63:0] first_start;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      base = 0;
      cycle_ns = 0;
      length = 1;
      first_start = 0;
      foreach (interval[e]) begin
        interval[e] = 0;
        mask[e] = 0;
      end
    endfunction

    // Derive the first cycle from the time of day at enable or after a step
    function void start(bit [63:0] now);
      if (cycle_ns == 0 || base >= now)
        first_start = base;
      else
        first_start = base + ((now - base + 64'(cycle_ns) - 1) / 64'(cycle_ns)) * 64'(cycle_ns);
    endfunction

    function bit running(bit [63:0] t);
      return enable && cycle_ns != 0 && t >= first_start;
    endfunction

    // Open bits at t, time left of each bit up to the end of the cycle, and the entry
    function void state(bit [63:0] t, output bit [16:0] open, output longint left[17],
                        output int entry);
      bit [63:0] cycle_start;
      bit [63:0] cycle_end;
      bit [63:0] entry_start[GCL_ENTRIES];
      bit [63:0] entry_end[GCL_ENTRIES];
      int used = (length < 1) ? 1 : (length > GCL_ENTRIES ? GCL_ENTRIES : length);
      entry = 0;
      if (!enable) begin
        open = 17'h0FFFF;
        foreach (left[b])
          left[b] = (b < 16) ? 64'd1 << 40 : 0;
        return;
      end
      open = 0;
      foreach (left[b])
        left[b] = 0;
      if (!running(t))
        return;
      cycle_start = t - (t - first_start) % 64'(cycle_ns);
      cycle_end = cycle_start + 64'(cycle_ns);

      // Lay out the entries of this cycle
      for (int e = 0; e < used; e++) begin
        entry_start[e] = (e == 0) ? cycle_start : entry_end[e-1];
        if (e == used - 1 || entry_start[e] + 64'(interval[e]) > cycle_end)
          entry_end[e] = cycle_end;
        else
          entry_end[e] = entry_start[e] + 64'(interval[e]);
      end
      for (int e = 0; e < used; e++)
        if (t >= entry_start[e] && t < entry_end[e])
          entry = e;
      open = mask[entry];

      // Follow each open bit to the end of its run
      for (int b = 0; b < 17; b++) begin
        if (open[b]) begin
          int last = entry;
          while (last + 1 < used && mask[last+1][b])
            last++;
          left[b] = entry_end[last] - t;
        end
      end
    endfunction
  endclass

  // Uplink packet as queued
  class local_packet;
    int id;
    int queue;
    bit [31:0] deadline;
    octets_t bytes;
    longint written_cycle;
    bit sending;

    function int length();
      return bytes.size();
    endfunction
  endclass

  class packet_list;
    local_packet items[$];
  endclass

  // Line and descriptor regions of the 16 queues
  class queue_store;
    int line_base[QUEUES];
    int line_count[QUEUES];
    int desc_base[QUEUES];
    int desc_count[QUEUES];
    int lines_used[QUEUES];
    int descs_used[QUEUES];
    packet_list lists[QUEUES];

    function new();
      foreach (lists[q])
        lists[q] = new();
      reset_regions();
      flush();
    endfunction

    function void reset_regions();
      for (int q = 0; q < QUEUES; q++) begin
        line_base[q] = 64 * q;
        line_count[q] = 64;
        desc_base[q] = 8 * q;
        desc_count[q] = 8;
      end
    endfunction

    function void flush();
      for (int q = 0; q < QUEUES; q++) begin
        lists[q].items.delete();
        lines_used[q] = 0;
        descs_used[q] = 0;
      end
    endfunction

    // Store a packet at its last beat, or say why it is dropped
    function bit admit(local_packet packet, output string reason);
      int q = packet.queue;
      reason = "";
      if (lines_of(packet.length()) > line_count[q] - lines_used[q]) begin
        reason = "lines";
        return 0;
      end
      if (descs_used[q] >= desc_count[q]) begin
        reason = "descriptors";
        return 0;
      end
      lists[q].items.push_back(packet);
      lines_used[q] += lines_of(packet.length());
      descs_used[q]++;
      return 1;
    endfunction

    function local_packet head(int q);
      if (lists[q].items.size() == 0)
        return null;
      return lists[q].items[0];
    endfunction

    function void remove_head(int q);
      local_packet packet = lists[q].items.pop_front();
      lines_used[q] -= lines_of(packet.length());
      descs_used[q]--;
    endfunction

    function int packets();
      int count = 0;
      foreach (lists[q])
        count += lists[q].items.size();
      return count;
    endfunction
  endclass

endpackage

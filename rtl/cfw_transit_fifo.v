// Transit FIFO
module cfw_transit_fifo #(
  parameter RECORDS = 13
) (
  input             core_clk,
  input             path_reset,
  input             scan_en,

  input             rx_valid,
  input      [31:0] rx_data,
  input      [1:0]  rx_count,
  input             rx_first,
  input             rx_last,
  input             rx_bad,
  input             rx_ptp,
  input             rx_vlan,
  input             rx_active,

  input             decision_valid,
  input      [1:0]  decision_action,

  input             record_push,
  input             record_update,
  input      [63:0] record_correction,
  input      [63:0] record_time,

  output            fifo_valid,
  output     [31:0] fifo_data,
  output     [1:0]  fifo_count,
  output            fifo_first,
  output            fifo_last,
  output            fifo_bad,
  output            fifo_ptp,
  output            fifo_vlan,
  output            fifo_cut,
  input             fifo_pop,

  output            record_valid,
  output            record_head_update,
  output     [63:0] record_head_correction,
  output     [63:0] record_head_time,
  input             record_pop,

  output reg [6:0]  fifo_free,
  output reg        transit_busy,
  output reg        ev_transit_drop,
  output reg        ev_transit_cut
);

  localparam WORD = 39;

  localparam [2:0] WRITE_IDLE = 3'd0;
  localparam [2:0] WRITE_OPEN = 3'd1;
  localparam [2:0] WRITE_WAIT = 3'd2;
  localparam [2:0] WRITE_DROP = 3'd3;
  localparam [2:0] WRITE_CUT  = 3'd4;

  localparam [1:0] RECORD_NONE     = 2'd0;
  localparam [1:0] RECORD_RESERVED = 2'd1;
  localparam [1:0] RECORD_PUSHED   = 2'd2;

  // pointers carry a wrap bit
  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [6:0] frame_start;
  reg [6:0] cut_pointer;
  reg       cut_pending;
  reg [2:0] write_state;
  reg       decided;
  reg       released;
  reg       started;
  reg       overflowed;
  reg       not_transit;

  reg  [6:0] used;
  wire       full  = used[6];
  wire       synthetic = cut_pending & (read_pointer == cut_pointer);

  // decision for the frame at the write side
  wire take_decision = decision_valid & ~decided;
  wire go_transit    = take_decision & ((decision_action == 2'd0) | (decision_action == 2'd3));
  wire go_elsewhere  = take_decision & ~go_transit;
  wire frame_open    = (write_state == WRITE_OPEN) | (write_state == WRITE_WAIT);

  // Overflow in an open frame is resolved one cycle later, with the frame held back from the
  // reader for that cycle, so the choice between cut and drop never depends on a read in flight.
  reg overflow_pending;
  reg overflow_last;

  // readable limit: an undecided frame is held back
  wire       hold_back = frame_open & ((~released & ~go_transit) | (overflow_pending & ~started));
  wire [6:0] limit     = hold_back ? frame_start : write_pointer;
  wire       readable  = read_pointer != limit;

  wire pop_word = fifo_pop & ~synthetic;

  // write of the current beat
  wire new_frame     = rx_valid & rx_first;
  wire beat_for_fifo = rx_valid & (new_frame | ((write_state == WRITE_OPEN) & ~overflow_pending & ~go_elsewhere));
  wire overflow      = beat_for_fifo & full;
  wire write_word    = beat_for_fifo & ~full;
  wire resolve_cut   = overflow_pending & started;
  wire resolve_drop  = overflow_pending & ~started;

  // PTP records, head at index 0
  // A frame keeps its record until egress reaches its correctionField, or its last beat when it ends
  // before. A frame is flagged at its fifth beat and nothing sets a shortest frame, so every frame that
  // holds a record but the one at egress fills five of the 64 words, and at most 13 hold one.
  reg [1:0]   record_state;
  reg [3:0]   record_count;
  reg [RECORDS:0] record_level;
  wire [129*RECORDS-1:0] record_store;

  // The record state belongs to the frame written last until the next first beat. A frame that
  // overflows at its first beat has no record yet, so only a drop of the open frame takes one back.
  wire drop_open    = resolve_drop | (go_elsewhere & frame_open & ~new_frame);
  wire reserve      = write_word & rx_ptp & (record_count < RECORDS);
  wire accept_push  = record_push & (record_state == RECORD_RESERVED) & ~drop_open;
  wire unpush       = drop_open & (record_state == RECORD_PUSHED);
  wire pop_record   = record_pop;

  // slot of a push, with and without a pop in the same cycle
  wire [RECORDS-1:0] push_slot_stay;
  wire [RECORDS-1:0] push_slot_pop;

  wire [3:0] record_count_next = record_count - {3'd0, pop_record} - {3'd0, unpush} + {3'd0, accept_push};

  always @(posedge core_clk) begin
    if (path_reset) begin
      record_state <= RECORD_NONE;
      record_count <= 4'd0;
      record_level <= {{RECORDS{1'b0}}, 1'b1};
    end else begin
      record_count <= record_count_next;
      record_level <= {{RECORDS{1'b0}}, 1'b1} << record_count_next;
      if (new_frame | drop_open)
        record_state <= RECORD_NONE;
      else if (accept_push)
        record_state <= RECORD_PUSHED;
      else if (reserve)
        record_state <= RECORD_RESERVED;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < RECORDS; slot = slot + 1) begin : g_record
      wire record_clock;
      wire load_push;
      wire load_shift = pop_record;

      assign push_slot_stay[slot] = record_level[slot];
      assign push_slot_pop[slot]  = record_level[slot+1];
      assign load_push            = accept_push & (pop_record ? push_slot_pop[slot] : push_slot_stay[slot]);

      cfw_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (load_push | load_shift),
        .test_enable (scan_en),
        .gated_clk   (record_clock)
      );

      reg [128:0] record;

      always @(posedge record_clock) begin
        if (load_push)
          record <= {record_update, record_time, record_correction};
        else
          record <= record_store[129*((slot + 1) % RECORDS) +: 129];
      end

      assign record_store[129*slot +: 129] = record;
    end
  endgenerate

  assign record_valid           = record_count != 4'd0;
  assign record_head_update     = record_store[128];
  assign record_head_correction = record_store[63:0];
  assign record_head_time       = record_store[127:64];

  // beat storage
  wire [64*WORD-1:0] words;
  wire [WORD-1:0]    write_data = {rx_vlan, reserve, rx_bad, rx_last, rx_first, rx_count, rx_data};

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_word
      wire            word_clock;
      reg  [WORD-1:0] word;

      cfw_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_word & (write_pointer[5:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always @(posedge word_clock)
        word <= write_data;

      assign words[WORD*index +: WORD] = word;
    end
  endgenerate

  // write side
  always @(posedge core_clk) begin
    if (path_reset) begin
      write_pointer    <= 7'd0;
      frame_start      <= 7'd0;
      write_state      <= WRITE_IDLE;
      decided          <= 1'b1;
      released         <= 1'b1;
      started          <= 1'b0;
      overflowed       <= 1'b0;
      not_transit      <= 1'b0;
      overflow_pending <= 1'b0;
      overflow_last    <= 1'b0;
      cut_pending      <= 1'b0;
      cut_pointer      <= 7'd0;
      ev_transit_drop  <= 1'b0;
      ev_transit_cut   <= 1'b0;
    end else begin
      ev_transit_drop  <= 1'b0;
      ev_transit_cut   <= 1'b0;
      overflow_pending <= 1'b0;

      if (pop_word & (read_pointer == frame_start) & frame_open)
        started <= 1'b1;

      // decision for the current frame
      if (take_decision & ~new_frame) begin
        decided <= 1'b1;
        if (go_transit) begin
          released <= 1'b1;
          if (overflowed)
            ev_transit_drop <= 1'b1;
          if (write_state == WRITE_WAIT)
            write_state <= WRITE_IDLE;
        end else begin
          not_transit <= 1'b1;
          if (frame_open)
            write_pointer <= frame_start;
          if (write_state == WRITE_OPEN)
            write_state <= (rx_valid & rx_last) ? WRITE_IDLE : WRITE_DROP;
          else if (write_state == WRITE_WAIT)
            write_state <= WRITE_IDLE;
        end
      end

      // overflow found in the previous cycle: cut after start, drop before
      if (resolve_cut) begin
        cut_pending    <= 1'b1;
        cut_pointer    <= write_pointer;
        ev_transit_cut <= 1'b1;
        write_state    <= (overflow_last | (rx_valid & rx_last)) ? WRITE_IDLE : WRITE_CUT;
      end else if (resolve_drop) begin
        write_pointer <= frame_start;
        write_state   <= (overflow_last | (rx_valid & rx_last)) ? WRITE_IDLE : WRITE_DROP;
        if (~go_elsewhere & (decided & ~not_transit | go_transit))
          ev_transit_drop <= 1'b1;
        else if (~go_elsewhere)
          overflowed <= 1'b1;
      end

      if (new_frame) begin
        frame_start <= write_pointer;
        decided     <= 1'b0;
        released    <= 1'b0;
        started     <= 1'b0;
        overflowed  <= 1'b0;
        not_transit <= 1'b0;
        if (full) begin
          overflowed  <= 1'b1;
          write_state <= rx_last ? WRITE_IDLE : WRITE_DROP;
        end else begin
          write_pointer <= write_pointer + 7'd1;
          write_state   <= rx_last ? WRITE_WAIT : WRITE_OPEN;
        end
      end else if (write_word) begin
        write_pointer <= write_pointer + 7'd1;
        if (rx_last)
          write_state <= (decided | go_transit) ? WRITE_IDLE : WRITE_WAIT;
      end else if (overflow) begin
        overflow_pending <= 1'b1;
        overflow_last    <= rx_last;
      end else if (rx_valid & rx_last & ((write_state == WRITE_DROP) | (write_state == WRITE_CUT)))
        write_state <= WRITE_IDLE;

      if (fifo_pop & synthetic)
        cut_pending <= 1'b0;
    end
  end

  // fill level, kept as a register so the write enables do not wait for the pointers
  wire rewind = (take_decision & ~new_frame & go_elsewhere & frame_open) | resolve_drop;

  always @(posedge core_clk) begin
    if (path_reset)
      used <= 7'd0;
    else
      used <= (rewind ? frame_start - read_pointer : used + {6'd0, write_word}) - {6'd0, pop_word};
  end

  // read side, with a one-hot copy of the pointer for the word select
  reg [63:0] read_select;

  always @(posedge core_clk) begin
    if (path_reset) begin
      read_pointer <= 7'd0;
      read_select  <= 64'd1;
    end else if (pop_word) begin
      read_pointer <= read_pointer + 7'd1;
      read_select  <= {read_select[62:0], read_select[63]};
    end
  end

  reg [WORD-1:0] head;
  integer        slot_index;

  always @* begin
    head = {WORD{1'b0}};
    for (slot_index = 0; slot_index < 64; slot_index = slot_index + 1)
      head = head | (words[WORD*slot_index +: WORD] & {WORD{read_select[slot_index]}});
  end

  assign fifo_valid = synthetic | readable;
  assign fifo_data  = head[31:0];
  assign fifo_count = synthetic ? 2'd3 : head[33:32];
  assign fifo_first = ~synthetic & head[34];
  assign fifo_last  = synthetic | head[35];
  assign fifo_bad   = synthetic | head[36];
  assign fifo_ptp   = ~synthetic & head[37];
  assign fifo_vlan  = ~synthetic & head[38];
  assign fifo_cut   = synthetic;

  // Room for the local pick, and transit activity that holds a local start back
  always @(posedge core_clk) begin
    if (path_reset) begin
      fifo_free    <= 7'd64;
      transit_busy <= 1'b0;
    end else begin
      fifo_free    <= 7'd64 - used;
      transit_busy <= (rx_active & ~not_transit) | (used != 7'd0) | cut_pending;
    end
  end

endmodule

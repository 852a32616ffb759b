// Gate control list
module cfw_gate (
  input                  core_clk,
  input                  path_reset,

  input      [63:0]      tod,

  input                  cfg_gate_enable,
  input      [8*32-1:0]  cfg_gcl_interval,
  input      [8*17-1:0]  cfg_gcl_mask,
  input      [31:0]      cfg_gcl_cycle,
  input      [3:0]       cfg_gcl_length,
  input      [63:0]      cfg_gcl_base,

  output reg [15:0]      gate_open,
  output reg [16*20-1:0] gate_left,
  output reg             prot_open,
  output reg [19:0]      prot_left,
  output reg             sts_gate_running,
  output reg [2:0]       sts_gate_entry
);

  // The outputs trail the time of day by seven cycles (6.0 ns), so the schedule is run 6 ns ahead.
  localparam [63:0] LEAD = 64'd6;

  // The tracking pipeline starts 12 ns before the first cycle and shows closed gates until it begins.
  localparam [63:0] FILL = 64'd12;

  localparam [3:0] STATE_OFF      = 4'd0;
  localparam [3:0] STATE_SNAP     = 4'd1;
  localparam [3:0] STATE_SUB_BASE = 4'd2;
  localparam [3:0] STATE_DIVIDE   = 4'd3;
  localparam [3:0] STATE_ADDEND   = 4'd4;
  localparam [3:0] STATE_ADD      = 4'd5;
  localparam [3:0] STATE_LEAD     = 4'd6;
  localparam [3:0] STATE_EARLY    = 4'd7;
  localparam [3:0] STATE_NEXT     = 4'd8;
  localparam [3:0] STATE_WAIT     = 4'd9;
  localparam [3:0] STATE_RUN      = 4'd10;
  localparam [3:0] STATE_CHECK    = 4'd11;

  wire [31:0] cycle_time = cfg_gcl_cycle;
  wire [3:0]  length     = (cfg_gcl_length == 4'd0) ? 4'd1 : (cfg_gcl_length > 4'd8) ? 4'd8 : cfg_gcl_length;

  // time of day registers, with the upper pieces of the last value plus one and their carries
  reg [63:0] tod_now;
  reg [63:0] tod_last;
  reg [47:0] tod_last_piece;
  reg        tod_last_middle;
  reg        tod_last_top;

  always @(posedge core_clk) begin
    if (path_reset) begin
      tod_now       <= 64'd0;
      tod_last      <= 64'd0;
      tod_last_piece  <= 48'd0;
      tod_last_middle <= 1'b0;
      tod_last_top    <= 1'b0;
    end else begin
      tod_now         <= tod;
      tod_last        <= tod_now;
      tod_last_piece  <= {tod_now[63:48] + 16'd1, tod_now[47:32] + 16'd1, tod_now[31:16] + 16'd1};
      tod_last_middle <= &tod_now[31:16];
      tod_last_top    <= &tod_now[47:16];
    end
  end

  // step detection: anything but a rise of 0 to 16 ns
  reg [16:0] rise_low;
  reg        high_same;
  reg        high_next;
  reg [2:0]  primed;
  reg        step;

  always @(posedge core_clk) begin
    if (path_reset) begin
      rise_low  <= 17'd0;
      high_same <= 1'b1;
      high_next <= 1'b0;
      primed    <= 3'd0;
      step      <= 1'b0;
    end else begin
      rise_low  <= {1'b0, tod_now[15:0]} - {1'b0, tod_last[15:0]};
      high_same <= tod_now[63:16] == tod_last[63:16];
      high_next <= (tod_now[31:16] == tod_last_piece[15:0])
                 & (tod_now[47:32] == (tod_last_middle ? tod_last_piece[31:16] : tod_last[47:32]))
                 & (tod_now[63:48] == (tod_last_top ? tod_last_piece[47:32] : tod_last[63:48]));
      primed    <= {primed[1:0], 1'b1};
      step      <= primed[2] & ~((rise_low[16] ? high_next : high_same) & (rise_low[15:0] <= 16'd16));
    end
  end

  // derivation of the first cycle start, with 16-bit steps for every sum
  reg [3:0]  state;
  reg        enable_seen;
  reg [63:0] start;
  reg [63:0] quotient;
  reg [31:0] remainder;
  reg [31:0] addend;
  reg [31:0] cycle_start;
  reg [31:0] cycle_next;
  reg [31:0] cycle_after;
  reg [1:0]  chunk;
  reg        carry;
  reg [5:0]  divide_count;
  reg        divide_half;
  reg [32:0] shifted;
  reg [15:0] trial_low;
  reg        trial_borrow;
  reg        wait_valid;
  reg [3:0]  later_chunk;
  reg [3:0]  equal_chunk;
  reg        after_low;
  reg        after_pending;

  wire        rederive = cfg_gate_enable & (~enable_seen | step);
  wire [15:0] start_chunk    = start[15:0];
  wire [15:0] base_chunk     = cfg_gcl_base[16*chunk +: 16];
  wire [15:0] lead_chunk     = LEAD[16*chunk +: 16];
  wire [15:0] cycle_chunk    = chunk[0] ? cycle_time[31:16] : cycle_time[15:0];
  wire [15:0] remain_chunk   = remainder[15:0];
  wire [15:0] addend_chunk   = chunk[1] ? 16'd0 : addend[15:0];
  wire [16:0] base_step      = {1'b0, start_chunk} + {1'b0, ~base_chunk} + {16'd0, carry};
  wire [16:0] addend_step    = {1'b0, cycle_chunk} + {1'b0, ~remain_chunk} + {16'd0, carry};
  wire [16:0] add_step       = {1'b0, start_chunk} + {1'b0, addend_chunk} + {16'd0, carry};
  wire [16:0] lead_step      = {1'b0, start_chunk} + {1'b0, ~lead_chunk} + {16'd0, carry};
  wire [15:0] fill_chunk     = FILL[16*chunk +: 16];
  wire [16:0] early_step     = {1'b0, start_chunk} + {1'b0, ~fill_chunk} + {16'd0, carry};
  wire [16:0] low_trial      = {1'b0, remainder[14:0], quotient[63]} - {1'b0, cycle_time[15:0]};
  wire [17:0] high_trial     = {1'b0, shifted[32:16]} - {2'd0, cycle_time[31:16]} - {17'd0, trial_borrow};
  wire [31:0] after_base     = (state == STATE_NEXT) ? start[31:0] : cycle_next;
  wire [16:0] after_step     = after_low ? {1'b0, after_base[31:16]} + {1'b0, cycle_time[31:16]} + {16'd0, carry}
                                         : {1'b0, after_base[15:0]} + {1'b0, cycle_time[15:0]};
  wire        wrap;
  integer     piece;

  always @(posedge core_clk) begin
    if (path_reset) begin
      state         <= STATE_OFF;
      enable_seen   <= 1'b0;
      start         <= 64'd0;
      quotient      <= 64'd0;
      remainder     <= 32'd0;
      addend        <= 32'd0;
      cycle_start   <= 32'd0;
      cycle_next    <= 32'd0;
      cycle_after   <= 32'd0;
      chunk         <= 2'd0;
      carry         <= 1'b0;
      divide_count  <= 6'd0;
      divide_half   <= 1'b0;
      shifted       <= 33'd0;
      trial_low     <= 16'd0;
      trial_borrow  <= 1'b0;
      wait_valid    <= 1'b0;
      later_chunk   <= 4'd0;
      equal_chunk   <= 4'd0;
      after_low     <= 1'b0;
      after_pending <= 1'b0;
    end else begin
      enable_seen <= cfg_gate_enable;
      wait_valid  <= 1'b0;

      if (~cfg_gate_enable)
        state <= STATE_OFF;
      else if (rederive)
        state <= STATE_SNAP;
      else begin
        case (state)
          // snapshot, and wait for a cycle time
          STATE_SNAP: begin
            start <= tod_now;
            chunk <= 2'd0;
            carry <= 1'b1;
            if (cycle_time != 32'd0)
              state <= STATE_SUB_BASE;
          end

          // time past the base
          STATE_SUB_BASE: begin
            quotient <= {base_step[15:0], quotient[63:16]};
            start    <= {start[15:0], start[63:16]};
            carry    <= base_step[16];
            chunk                    <= chunk + 2'd1;
            remainder                <= 32'd0;
            divide_count             <= 6'd0;
            divide_half              <= 1'b0;
            if (chunk == 2'd3)
              state <= STATE_CHECK;
          end

          // a final borrow means the base is still ahead
          STATE_CHECK: begin
            if (~carry) begin
              start <= cfg_gcl_base;
              carry <= 1'b1;
              state <= STATE_LEAD;
            end else
              state <= STATE_DIVIDE;
          end

          // remainder of the time past the base, one bit every two cycles
          STATE_DIVIDE: begin
            divide_half <= ~divide_half;
            if (~divide_half) begin
              shifted      <= {remainder, quotient[63]};
              trial_low    <= low_trial[15:0];
              trial_borrow <= low_trial[16];
            end else begin
              quotient     <= {quotient[62:0], 1'b0};
              remainder    <= high_trial[17] ? shifted[31:0] : {high_trial[15:0], trial_low};
              divide_count <= divide_count + 6'd1;
              chunk        <= 2'd0;
              carry        <= 1'b1;
              if (divide_count == 6'd63)
                state <= STATE_ADDEND;
            end
          end

          // time to the next cycle start
          STATE_ADDEND: begin
            addend    <= {addend_step[15:0], addend[31:16]};
            remainder <= {remainder[15:0], remainder[31:16]};
            carry     <= addend_step[16];
            chunk                     <= chunk + 2'd1;
            if (chunk[0]) begin
              if (remainder == 32'd0)
                addend <= 32'd0;
              chunk <= 2'd0;
              carry <= 1'b0;
              state <= STATE_ADD;
            end
          end

          STATE_ADD: begin
            start  <= {add_step[15:0], start[63:16]};
            addend <= {addend[15:0], addend[31:16]};
            carry  <= add_step[16];
            chunk                 <= chunk + 2'd1;
            if (chunk == 2'd3) begin
              carry <= 1'b1;
              state <= STATE_LEAD;
            end
          end

          STATE_LEAD: begin
            start <= {lead_step[15:0], start[63:16]};
            carry <= lead_step[16];
            chunk                 <= chunk + 2'd1;
            if (chunk == 2'd3) begin
              carry <= 1'b1;
              state <= STATE_EARLY;
            end
          end

          // time at which tracking starts, kept in the free quotient register
          STATE_EARLY: begin
            quotient <= {early_step[15:0], quotient[63:16]};
            start    <= {start[15:0], start[63:16]};
            carry    <= early_step[16];
            chunk                    <= chunk + 2'd1;
            if (chunk == 2'd3) begin
              state       <= STATE_NEXT;
              after_low   <= 1'b0;
              carry       <= 1'b0;
            end
          end

          // start after the first one, in two halves
          STATE_NEXT: begin
            after_low <= ~after_low;
            carry     <= after_step[16];
            if (~after_low)
              cycle_after[15:0] <= after_step[15:0];
            else begin
              cycle_after[31:16] <= after_step[15:0];
              state              <= STATE_WAIT;
            end
          end

          // wait for the tracking start, compared in 16-bit pieces
          STATE_WAIT: begin
            wait_valid <= 1'b1;
            for (piece = 0; piece < 4; piece = piece + 1) begin
              later_chunk[piece] <= tod_now[16*piece +: 16] > quotient[16*piece +: 16];
              equal_chunk[piece] <= tod_now[16*piece +: 16] == quotient[16*piece +: 16];
            end
            if (wait_valid & (later_chunk[3] | equal_chunk[3] & (later_chunk[2] | equal_chunk[2]
                & (later_chunk[1] | equal_chunk[1] & (later_chunk[0] | equal_chunk[0]))))) begin
              cycle_start <= start[31:0];
              cycle_next  <= cycle_after;
              state       <= STATE_RUN;
              after_pending <= 1'b1;
              after_low     <= 1'b0;
              carry         <= 1'b0;
            end
          end

          // each wrap moves to the next start, and the one after is summed in two halves
          STATE_RUN: begin
            if (wrap) begin
              cycle_start   <= cycle_next;
              cycle_next    <= cycle_after;
              after_pending <= 1'b1;
              after_low     <= 1'b0;
              carry         <= 1'b0;
            end else if (after_pending) begin
              after_low <= ~after_low;
              carry     <= after_step[16];
              if (~after_low)
                cycle_after[15:0] <= after_step[15:0];
              else begin
                cycle_after[31:16] <= after_step[15:0];
                after_pending      <= 1'b0;
              end
            end
          end

          default: state <= STATE_OFF;
        endcase
      end
    end
  end

  // offset in the cycle: 16-bit halves, then the pick between this start and the next
  wire running = state == STATE_RUN;

  reg [16:0] now_low;
  reg [15:0] now_high;
  reg [15:0] now_high_borrow;
  reg [16:0] next_low;
  reg [15:0] next_high;
  reg [15:0] next_high_borrow;
  reg [31:0] offset_now;
  reg [31:0] offset_next;
  reg [2:0]  offset_fresh;
  reg [1:0]  wrapped;
  reg        offset_valid;
  reg [31:0] offset;

  assign wrap = offset_fresh[2] & (wrapped == 2'd0) & ~offset_next[31];

  always @(posedge core_clk) begin
    if (path_reset) begin
      now_low          <= 17'd0;
      now_high         <= 16'd0;
      now_high_borrow  <= 16'd0;
      next_low         <= 17'd0;
      next_high        <= 16'd0;
      next_high_borrow <= 16'd0;
      offset_now       <= 32'd0;
      offset_next      <= 32'd0;
      offset_fresh     <= 3'd0;
      wrapped          <= 2'd0;
      offset_valid     <= 1'b0;
      offset           <= 32'd0;
    end else begin
      now_low          <= {1'b0, tod_now[15:0]} - {1'b0, cycle_start[15:0]};
      now_high         <= tod_now[31:16] - cycle_start[31:16];
      now_high_borrow  <= tod_now[31:16] + ~cycle_start[31:16];
      next_low         <= {1'b0, tod_now[15:0]} - {1'b0, cycle_next[15:0]};
      next_high        <= tod_now[31:16] - cycle_next[31:16];
      next_high_borrow <= tod_now[31:16] + ~cycle_next[31:16];
      offset_now       <= {now_low[16] ? now_high_borrow : now_high, now_low[15:0]};
      offset_next      <= {next_low[16] ? next_high_borrow : next_high, next_low[15:0]};
      offset_fresh     <= {offset_fresh[1:0], running & ~rederive};
      offset_valid     <= offset_fresh[2] & running & ~rederive;
      wrapped          <= wrap ? 2'd2 : (wrapped == 2'd0) ? 2'd0 : wrapped - 2'd1;
      offset           <= (wrap | (wrapped != 2'd0)) ? offset_next : offset_now;
    end
  end

  // entry starts within the cycle, summed in 16-bit halves, five cycles an entry
  reg [31:0] entry_start [1:7];
  reg [34:0] running_sum;
  reg        sum_carry;
  reg        sum_later;
  reg        sum_equal;
  reg        sum_low_ge;
  reg [2:0]  sum_entry;
  reg [2:0]  sum_phase;
  reg [31:0] sum_interval;

  wire [31:0] next_interval = cfg_gcl_interval[32*({29'd0, sum_entry} - 32'd1) +: 32];
  wire [34:0] sum_base      = (sum_entry == 3'd1) ? 35'd0 : running_sum;
  wire [16:0] sum_low_step  = {1'b0, sum_base[15:0]} + {1'b0, sum_interval[15:0]};
  wire [18:0] sum_high_step = sum_base[34:16] + {3'd0, sum_interval[31:16]} + {18'd0, sum_carry};

  integer start_index;

  always @(posedge core_clk) begin
    if (path_reset) begin
      running_sum <= 35'd0;
      sum_carry   <= 1'b0;
      sum_later   <= 1'b0;
      sum_equal   <= 1'b0;
      sum_low_ge  <= 1'b0;
      sum_entry   <= 3'd1;
      sum_phase    <= 3'd0;
      sum_interval <= 32'd0;
      for (start_index = 1; start_index < 8; start_index = start_index + 1)
        entry_start[start_index] <= 32'd0;
    end else begin
      sum_phase <= (sum_phase == 3'd4) ? 3'd0 : sum_phase + 3'd1;
      case (sum_phase)
        3'd0:
          sum_interval <= next_interval;
        3'd1: begin
          running_sum[15:0] <= sum_low_step[15:0];
          sum_carry         <= sum_low_step[16];
        end
        3'd2:
          running_sum[34:16] <= sum_high_step;
        3'd3: begin
          sum_later  <= running_sum[34:16] > {3'd0, cycle_time[31:16]};
          sum_equal  <= running_sum[34:16] == {3'd0, cycle_time[31:16]};
          sum_low_ge <= running_sum[15:0] >= cycle_time[15:0];
        end
        default: begin
          entry_start[sum_entry] <= (({1'b0, sum_entry} >= length) | sum_later | (sum_equal & sum_low_ge))
                                    ? cycle_time : running_sum[31:0];
          sum_entry <= (sum_entry == 3'd7) ? 3'd1 : sum_entry + 3'd1;
        end
      endcase
    end
  end

  // time to each entry start and to the cycle end, in halves with both borrows
  wire [31:0] boundary   [1:8];
  wire [19:0] left_start [1:8];
  wire [8:1]  passed;
  reg         table_fresh;
  reg         table_valid;
  reg         before_fresh;
  reg         before_start;

  genvar edge_index;
  generate
    for (edge_index = 1; edge_index <= 8; edge_index = edge_index + 1) begin : g_edge
      wire [16:0] high_plain;
      wire [16:0] high_less;
      wire [16:0] less_sum;
      wire [6:0]  high_pick;
      reg  [16:0] left_low;
      reg  [6:0]  left_high;
      reg  [6:0]  left_high_borrow;
      reg         edge_passed;
      reg  [19:0] edge_left;

      if (edge_index < 8) begin : g_entry
        assign boundary[edge_index] = entry_start[edge_index];
      end else begin : g_end
        assign boundary[edge_index] = cycle_time;
      end

      assign high_plain = {1'b0, boundary[edge_index][31:16]} - {1'b0, offset[31:16]};
      assign less_sum   = {1'b0, boundary[edge_index][31:16]} + {1'b0, ~offset[31:16]};
      assign high_less  = {~less_sum[16], less_sum[15:0]};
      assign high_pick  = left_low[16] ? left_high_borrow : left_high;

      // borrow, zero, a flag for the bits above the low twenty, and four low bits
      always @(posedge core_clk) begin
        if (path_reset) begin
          left_low         <= 17'd0;
          left_high        <= 7'd0;
          left_high_borrow <= 7'd0;
          edge_passed      <= 1'b0;
          edge_left        <= 20'd0;
        end else begin
          left_low         <= {1'b0, boundary[edge_index][15:0]} - {1'b0, offset[15:0]};
          left_high        <= {high_plain[16], high_plain[15:0] == 16'd0, |high_plain[15:4], high_plain[3:0]};
          left_high_borrow <= {high_less[16], high_less[15:0] == 16'd0, |high_less[15:4], high_less[3:0]};
          edge_passed      <= high_pick[6] | (high_pick[5] & (left_low[15:0] == 16'd0));
          edge_left        <= high_pick[6] ? 20'd0 : high_pick[4] ? 20'hFFFFF : {high_pick[3:0], left_low[15:0]};
        end
      end

      assign passed[edge_index]     = edge_passed;
      assign left_start[edge_index] = edge_left;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (path_reset) begin
      table_fresh  <= 1'b0;
      table_valid  <= 1'b0;
      before_fresh <= 1'b1;
      before_start <= 1'b1;
    end else begin
      table_fresh  <= offset_valid & running & ~rederive;
      table_valid  <= table_fresh & running & ~rederive;
      before_fresh <= offset[31];
      before_start <= before_fresh;
    end
  end

  // current entry, open gates and time left
  reg [7:0]  current;
  reg [16:0] open_now;
  reg [16:0] closing [1:7];
  reg [19:0] left_now [0:16];
  reg [2:0]  entry_now;
  reg        found;
  integer    entry;
  integer    queue;
  integer    output_queue;

  always @* begin
    current[0] = ~passed[1];
    for (entry = 1; entry < 7; entry = entry + 1)
      current[entry] = passed[entry] & ~passed[entry+1];
    current[7] = passed[7];

    open_now  = 17'd0;
    entry_now = 3'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (current[entry]) begin
        open_now  = open_now | cfg_gcl_mask[17*entry +: 17];
        entry_now = entry[2:0];
      end
    end

    for (entry = 1; entry < 8; entry = entry + 1)
      closing[entry] = (entry >= length) ? 17'h1FFFF : ~cfg_gcl_mask[17*entry +: 17];

    for (queue = 0; queue < 17; queue = queue + 1) begin
      left_now[queue] = left_start[8];
      found           = 1'b0;
      for (entry = 1; entry < 8; entry = entry + 1) begin
        if (~found & ~passed[entry] & closing[entry][queue]) begin
          left_now[queue] = left_start[entry];
          found           = 1'b1;
        end
      end
      if (~open_now[queue])
        left_now[queue] = 20'd0;
    end
  end

  always @(posedge core_clk) begin
    if (path_reset) begin
      gate_open        <= 16'd0;
      gate_left        <= {16*20{1'b0}};
      prot_open        <= 1'b0;
      prot_left        <= 20'd0;
      sts_gate_running <= 1'b0;
      sts_gate_entry   <= 3'd0;
    end else if (~cfg_gate_enable) begin
      gate_open        <= 16'hFFFF;
      gate_left        <= {16*20{1'b1}};
      prot_open        <= 1'b0;
      prot_left        <= 20'd0;
      sts_gate_running <= 1'b0;
      sts_gate_entry   <= 3'd0;
    end else if (table_valid & ~before_start & running & ~rederive) begin
      gate_open        <= open_now[15:0];
      prot_open        <= open_now[16];
      prot_left        <= left_now[16];
      sts_gate_running <= 1'b1;
      sts_gate_entry   <= entry_now;
      for (output_queue = 0; output_queue < 16; output_queue = output_queue + 1)
        gate_left[20*output_queue +: 20] <= left_now[output_queue];
    end else begin
      gate_open        <= 16'd0;
      gate_left        <= {16*20{1'b0}};
      prot_open        <= 1'b0;
      prot_left        <= 20'd0;
      sts_gate_running <= 1'b0;
      sts_gate_entry   <= 3'd0;
    end
  end

endmodule

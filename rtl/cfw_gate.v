// Gate control list
module cfw_gate (
  input                 core_clk,
  input                 path_reset,

  input      [63:0]     tod,

  input                 cfg_gate_enable,
  input      [8*32-1:0] cfg_gcl_interval,
  input      [8*17-1:0] cfg_gcl_mask,
  input      [31:0]     cfg_gcl_cycle,
  input      [3:0]      cfg_gcl_length,
  input      [63:0]     cfg_gcl_base,

  output reg [15:0]     gate_open,
  output reg [16*20-1:0] gate_left,
  output reg            prot_open,
  output reg [19:0]     prot_left,
  output reg            sts_gate_running,
  output reg [2:0]      sts_gate_entry
);

  // The outputs trail the time of day by five cycles (4.3 ns), so the schedule is run 4 ns ahead.
  localparam [31:0] LEAD = 32'd4;

  localparam [3:0] STATE_OFF      = 4'd0;
  localparam [3:0] STATE_SNAP     = 4'd1;
  localparam [3:0] STATE_SUB_LOW  = 4'd2;
  localparam [3:0] STATE_SUB_HIGH = 4'd3;
  localparam [3:0] STATE_DIVIDE   = 4'd4;
  localparam [3:0] STATE_ADDEND   = 4'd5;
  localparam [3:0] STATE_ADD_LOW  = 4'd6;
  localparam [3:0] STATE_ADD_HIGH = 4'd7;
  localparam [3:0] STATE_LEAD_LOW = 4'd8;
  localparam [3:0] STATE_LEAD_HIGH = 4'd9;
  localparam [3:0] STATE_WAIT     = 4'd10;
  localparam [3:0] STATE_RUN      = 4'd11;

  wire [31:0] cycle_time = cfg_gcl_cycle;
  wire [3:0]  length     = (cfg_gcl_length == 4'd0) ? 4'd1 : (cfg_gcl_length > 4'd8) ? 4'd8 : cfg_gcl_length;

  // time of day registers
  reg [63:0] tod_now;
  reg [63:0] tod_last;
  reg [31:0] tod_last_next;

  always @(posedge core_clk) begin
    if (path_reset) begin
      tod_now       <= 64'd0;
      tod_last      <= 64'd0;
      tod_last_next <= 32'd0;
    end else begin
      tod_now       <= tod;
      tod_last      <= tod_now;
      tod_last_next <= tod_now[63:32] + 32'd1;
    end
  end

  // step detection: anything but a rise of 0 to 16 ns
  reg [32:0] rise_low;
  reg        high_same;
  reg        high_next;
  reg [2:0]  primed;
  reg        step;

  always @(posedge core_clk) begin
    if (path_reset) begin
      rise_low  <= 33'd0;
      high_same <= 1'b1;
      high_next <= 1'b0;
      primed    <= 3'd0;
      step      <= 1'b0;
    end else begin
      rise_low  <= {1'b0, tod_now[31:0]} - {1'b0, tod_last[31:0]};
      high_same <= tod_now[63:32] == tod_last[63:32];
      high_next <= tod_now[63:32] == tod_last_next;
      primed    <= {primed[1:0], 1'b1};
      step      <= primed[2] & ~((rise_low[32] ? high_next : high_same) & (rise_low[31:0] <= 32'd16));
    end
  end

  // derivation of the first cycle start, then tracking of the cycle offset
  reg [3:0]  state;
  reg        enable_seen;
  reg [63:0] start;
  reg [63:0] quotient;
  reg [31:0] remainder;
  reg [5:0]  divide_count;
  reg        borrow;
  reg [31:0] addend;
  reg        wait_valid;
  reg        later_high;
  reg        equal_high;
  reg        later_low;
  reg [31:0] cycle_start;
  reg [31:0] cycle_next;
  reg [31:0] offset_now;
  reg [31:0] offset_next;
  reg        offset_fresh;
  reg        wrapped;
  reg        offset_valid;
  reg [31:0] offset;

  wire [32:0] shifted = {remainder, quotient[63]};
  wire [33:0] trial   = {1'b0, shifted} - {2'd0, cycle_time};
  wire [32:0] sum_low = {1'b0, start[31:0]} + {1'b0, addend};
  wire [32:0] lead_low = {1'b0, start[31:0]} - {1'b0, LEAD};
  wire [32:0] base_low = {1'b0, start[31:0]} - {1'b0, cfg_gcl_base[31:0]};
  wire [32:0] base_high = {1'b0, start[63:32]} - {1'b0, cfg_gcl_base[63:32]} - {32'd0, borrow};
  wire        rederive = cfg_gate_enable & (~enable_seen | step);

  always @(posedge core_clk) begin
    if (path_reset) begin
      state        <= STATE_OFF;
      enable_seen  <= 1'b0;
      start        <= 64'd0;
      quotient     <= 64'd0;
      remainder    <= 32'd0;
      divide_count <= 6'd0;
      borrow       <= 1'b0;
      addend       <= 32'd0;
      wait_valid   <= 1'b0;
      later_high   <= 1'b0;
      equal_high   <= 1'b0;
      later_low    <= 1'b0;
      cycle_start  <= 32'd0;
      cycle_next   <= 32'd0;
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
            if (cycle_time != 32'd0)
              state <= STATE_SUB_LOW;
          end

          // time past the base
          STATE_SUB_LOW: begin
            quotient[31:0] <= base_low[31:0];
            borrow         <= base_low[32];
            state          <= STATE_SUB_HIGH;
          end

          STATE_SUB_HIGH: begin
            quotient[63:32] <= base_high[31:0];
            remainder       <= 32'd0;
            divide_count    <= 6'd0;
            if (base_high[32]) begin
              start <= cfg_gcl_base;
              state <= STATE_LEAD_LOW;
            end else
              state <= STATE_DIVIDE;
          end

          // remainder of the time past the base, one bit a cycle
          STATE_DIVIDE: begin
            quotient     <= {quotient[62:0], 1'b0};
            remainder    <= trial[33] ? shifted[31:0] : trial[31:0];
            divide_count <= divide_count + 6'd1;
            if (divide_count == 6'd63)
              state <= STATE_ADDEND;
          end

          STATE_ADDEND: begin
            addend <= (remainder == 32'd0) ? 32'd0 : cycle_time - remainder;
            state  <= STATE_ADD_LOW;
          end

          STATE_ADD_LOW: begin
            start[31:0] <= sum_low[31:0];
            borrow      <= sum_low[32];
            state       <= STATE_ADD_HIGH;
          end

          STATE_ADD_HIGH: begin
            start[63:32] <= start[63:32] + {31'd0, borrow};
            state        <= STATE_LEAD_LOW;
          end

          STATE_LEAD_LOW: begin
            start[31:0] <= lead_low[31:0];
            borrow      <= lead_low[32];
            state       <= STATE_LEAD_HIGH;
          end

          STATE_LEAD_HIGH: begin
            start[63:32] <= start[63:32] - {31'd0, borrow};
            state        <= STATE_WAIT;
          end

          // wait for the first cycle start
          STATE_WAIT: begin
            wait_valid <= 1'b1;
            later_high <= tod_now[63:32] > start[63:32];
            equal_high <= tod_now[63:32] == start[63:32];
            later_low  <= tod_now[31:0] >= start[31:0];
            if (wait_valid & (later_high | (equal_high & later_low))) begin
              cycle_start <= start[31:0];
              cycle_next  <= start[31:0] + cycle_time;
              state       <= STATE_RUN;
            end
          end

          // next cycle start after each wrap
          STATE_RUN: begin
            if (offset_fresh & ~wrapped & ~offset_next[31]) begin
              cycle_start <= cycle_next;
              cycle_next  <= cycle_next + cycle_time;
            end
          end

          default: state <= STATE_OFF;
        endcase
      end
    end
  end

  // offset in the cycle, checked against the next start
  wire running = state == STATE_RUN;

  always @(posedge core_clk) begin
    if (path_reset) begin
      offset_now   <= 32'd0;
      offset_next  <= 32'd0;
      offset_fresh <= 1'b0;
      wrapped      <= 1'b0;
      offset_valid <= 1'b0;
      offset       <= 32'd0;
    end else begin
      offset_now   <= tod_now[31:0] - cycle_start;
      offset_next  <= tod_now[31:0] - cycle_next;
      offset_fresh <= running & ~rederive;
      offset_valid <= offset_fresh & running & ~rederive;
      wrapped      <= 1'b0;
      if (offset_fresh & ~wrapped & ~offset_next[31]) begin
        offset  <= offset_next;
        wrapped <= 1'b1;
      end else if (offset_fresh & wrapped)
        offset <= offset_next;
      else
        offset <= offset_now;
    end
  end

  // entry starts within the cycle, summed one entry every two cycles
  reg [31:0] entry_start [1:7];
  reg [34:0] running_sum;
  reg [2:0]  sum_entry;
  reg        sum_phase;

  wire [31:0] next_interval = cfg_gcl_interval[32*({29'd0, sum_entry} - 32'd1) +: 32];

  integer entry;

  always @(posedge core_clk) begin
    if (path_reset) begin
      running_sum <= 35'd0;
      sum_entry   <= 3'd1;
      sum_phase   <= 1'b0;
      for (entry = 1; entry < 8; entry = entry + 1)
        entry_start[entry] <= 32'd0;
    end else begin
      sum_phase <= ~sum_phase;
      if (~sum_phase)
        running_sum <= ((sum_entry == 3'd1) ? 35'd0 : running_sum) + {3'd0, next_interval};
      else begin
        entry_start[sum_entry] <= (({1'b0, sum_entry} >= length) | (running_sum >= {3'd0, cycle_time}))
                                  ? cycle_time : running_sum[31:0];
        sum_entry <= (sum_entry == 3'd7) ? 3'd1 : sum_entry + 3'd1;
      end
    end
  end

  // time to each entry start and to the cycle end
  reg        table_valid;
  reg [7:1]  passed;
  reg [19:0] left_start [1:7];
  reg [19:0] left_end;

  wire [32:0] difference [1:7];
  wire [32:0] end_difference = {1'b0, cycle_time} - {1'b0, offset};

  genvar boundary;
  generate
    for (boundary = 1; boundary < 8; boundary = boundary + 1) begin : g_boundary
      assign difference[boundary] = {1'b0, entry_start[boundary]} - {1'b0, offset};
    end
  endgenerate

  always @(posedge core_clk) begin
    if (path_reset) begin
      table_valid <= 1'b0;
      passed      <= 7'd0;
      left_end    <= 20'd0;
      for (entry = 1; entry < 8; entry = entry + 1)
        left_start[entry] <= 20'd0;
    end else begin
      table_valid <= offset_valid & running & ~rederive;
      for (entry = 1; entry < 8; entry = entry + 1) begin
        passed[entry]     <= difference[entry][32] | (difference[entry][31:0] == 32'd0);
        left_start[entry] <= difference[entry][32] ? 20'd0
                           : (|difference[entry][31:20]) ? 20'hFFFFF
                           : difference[entry][19:0];
      end
      left_end <= end_difference[32] ? 20'd0
                : (|end_difference[31:20]) ? 20'hFFFFF
                : end_difference[19:0];
    end
  end

  // current entry, open gates and time left
  reg [7:0]  current;
  reg [16:0] open_now;
  reg [16:0] closing [1:7];
  reg [19:0] left_now [0:16];
  reg [2:0]  entry_now;
  reg        found;
  integer    queue;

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
      left_now[queue] = left_end;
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
    end else if (table_valid & running & ~rederive) begin
      gate_open        <= open_now[15:0];
      prot_open        <= open_now[16];
      prot_left        <= left_now[16];
      sts_gate_running <= 1'b1;
      sts_gate_entry   <= entry_now;
      for (queue = 0; queue < 16; queue = queue + 1)
        gate_left[20*queue +: 20] <= left_now[queue];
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

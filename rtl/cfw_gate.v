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
  output     [16*20-1:0] gate_left,
  output reg             prot_open,
  output     [19:0]      prot_left,
  output reg             sts_gate_running,
  output reg [2:0]       sts_gate_entry
);

  // The outputs show the time of day sampled three cycles earlier (2.6 ns). The schedule runs 2 ns
  // ahead and every time left reads 1 ns short, so a time left is never above the true one.
  localparam [11:0] LEAD = 12'd2;

  localparam [3:0] STATE_OFF    = 4'd0;
  localparam [3:0] STATE_SNAP   = 4'd1;
  localparam [3:0] STATE_HIGH   = 4'd2;
  localparam [3:0] STATE_DIVIDE = 4'd3;
  localparam [3:0] STATE_NEGATE = 4'd4;
  localparam [3:0] STATE_LOAD   = 4'd5;
  localparam [3:0] STATE_ADD    = 4'd6;
  localparam [3:0] STATE_WAIT   = 4'd7;
  localparam [3:0] STATE_RUN    = 4'd8;

  wire [31:0] cycle_time = cfg_gcl_cycle;
  wire [3:0]  length     = (cfg_gcl_length == 4'd0) ? 4'd1 : (cfg_gcl_length > 4'd8) ? 4'd8 : cfg_gcl_length;

  // sample the time of day and flag steps
  reg  [63:0] tod_last;
  reg  [4:0]  rise;
  reg         step;

  wire [5:0]  low_rise   = {1'b0, tod[4:0]} - {1'b0, tod_last[4:0]};
  wire [58:0] high_same  = ~(tod[63:5] ^ tod_last[63:5]);
  wire [57:0] high_carry = tod[62:5] | ~tod_last[62:5];

  // The high bits must equal the last ones plus the low borrow. This is checked without a carry
  // chain as tod + ~tod_last + ~borrow == 0, where each bit needs the carry that the bit below makes.
  wire        high_next  = (high_same[0] == ~low_rise[5]) & (high_same[58:1] == high_carry);

  always @(posedge core_clk) begin
    tod_last <= tod;
    rise     <= low_rise[4:0];
  end

  always @(posedge core_clk) begin
    if (path_reset)
      step <= 1'b0;
    else
      step <= ~high_next | (low_rise[4:0] > 5'd16);
  end

  // share one adder between the derivation and the entry table
  reg  [3:0]  state;
  reg  [63:0] dividend;
  reg  [32:0] accumulator;
  reg  [11:0] elapsed;
  reg  [31:0] cycle_left;
  reg  [31:0] tail [1:7];
  reg  [5:0]  divide_count;
  reg  [2:0]  table_entry;
  reg         low_carry;
  reg         future;
  reg         far;
  reg         added;

  reg  [32:0] operand_a;
  reg  [32:0] operand_b;
  reg         invert_b;
  reg         carry_in;

  wire        table_busy = (state == STATE_OFF) | (state == STATE_WAIT) | (state == STATE_RUN);
  wire [31:0] interval   = cfg_gcl_interval[32*table_entry +: 32];
  wire [33:0] sum        = {1'b0, operand_a} + {1'b0, invert_b ? ~operand_b : operand_b} + {33'd0, carry_in};
  wire        no_borrow  = sum[33];
  wire        far_ahead  = ~((sum[31:0] == 32'hFFFF_FFFF) & dividend[31]);

  always @* begin
    operand_a = {1'b0, cycle_time};
    operand_b = {1'b0, cycle_time};
    invert_b  = 1'b1;
    carry_in  = 1'b1;
    case (state)
      STATE_SNAP: begin
        operand_a = {1'b0, tod[31:0]};
        operand_b = {1'b0, cfg_gcl_base[31:0]};
      end
      STATE_HIGH: begin
        operand_a = {1'b0, dividend[63:32]};
        operand_b = {1'b0, cfg_gcl_base[63:32]};
        carry_in  = low_carry;
      end
      STATE_DIVIDE:
        operand_a = {accumulator[31:0], dividend[63]};
      STATE_NEGATE: begin
        operand_a = future ? 33'd0 : {1'b0, cycle_time};
        operand_b = future ? {1'b0, dividend[31:0]} : accumulator;
      end
      STATE_LOAD: begin
        operand_a = accumulator;
        operand_b = {21'd0, elapsed};
        carry_in  = 1'b0;
      end
      STATE_ADD: begin
        operand_a = accumulator;
        invert_b  = 1'b0;
        carry_in  = 1'b0;
      end
      default: begin
        if (table_entry != 3'd0)
          operand_a = accumulator;
        operand_b = {1'b0, interval};
      end
    endcase
  end

  // count down the time left in the cycle, less one
  wire [32:0] cycle_count   = {1'b0, cycle_left} - {28'd0, rise};
  wire        cycle_wrap    = cycle_count[32];
  wire [4:0]  overshoot     = rise - cycle_left[4:0];
  wire [31:0] cycle_restart = cycle_time - {27'd0, overshoot};

  // derive the first cycle start, then run the entry table between derivations
  always @(posedge core_clk) begin
    if (path_reset) begin
      state        <= STATE_OFF;
      divide_count <= 6'd0;
      table_entry  <= 3'd0;
      low_carry    <= 1'b0;
      future       <= 1'b0;
      far          <= 1'b0;
      added        <= 1'b0;
    end else begin
      if (table_busy)
        table_entry <= (table_entry == 3'd6) ? 3'd0 : table_entry + 3'd1;

      if (~cfg_gate_enable)
        state <= STATE_OFF;
      else if ((state == STATE_OFF) | step) begin
        state       <= STATE_SNAP;
        table_entry <= 3'd0;
      end else begin
        case (state)
          // take the time of day less the base, low half, once there is a cycle time
          STATE_SNAP: begin
            low_carry    <= no_borrow;
            far          <= 1'b0;
            added        <= 1'b0;
            divide_count <= 6'd0;
            if (cycle_time != 32'd0)
              state <= STATE_HIGH;
          end

          // A borrow means the base is ahead. A base more than 2^31 ns ahead is waited for in
          // 2^31 ns steps, each followed by a new derivation.
          STATE_HIGH: begin
            future <= ~no_borrow;
            if (no_borrow)
              state <= STATE_DIVIDE;
            else if (far_ahead) begin
              far   <= 1'b1;
              state <= STATE_WAIT;
            end else
              state <= STATE_NEGATE;
          end

          // divide the time past the base by the cycle, one bit a cycle
          STATE_DIVIDE: begin
            divide_count <= divide_count + 6'd1;
            if (divide_count == 6'd63)
              state <= STATE_NEGATE;
          end

          STATE_NEGATE:
            state <= STATE_LOAD;

          // move a start that passed during the derivation on by one cycle
          STATE_LOAD:
            if (no_borrow)
              state <= added ? STATE_RUN : STATE_WAIT;
            else
              state <= STATE_ADD;

          STATE_ADD: begin
            added <= 1'b1;
            state <= STATE_LOAD;
          end

          STATE_WAIT:
            if (cycle_wrap)
              state <= far ? STATE_SNAP : STATE_RUN;

          STATE_RUN:
            state <= STATE_RUN;

          default:
            state <= STATE_OFF;
        endcase
      end
    end
  end

  // The elapsed time counts the rise before it reaches the cycle count, so that the load below
  // already holds the rise of its own cycle.
  integer tail_index;

  always @(posedge core_clk) begin
    elapsed <= (state == STATE_SNAP) ? LEAD : elapsed + {7'd0, low_rise[4:0]};

    if ((state == STATE_LOAD) & no_borrow)
      cycle_left <= sum[31:0];
    else if ((state == STATE_HIGH) & ~no_borrow & far_ahead)
      cycle_left <= 32'h8000_0000;
    else
      cycle_left <= cycle_wrap ? cycle_restart : cycle_count[31:0];

    case (state)
      STATE_SNAP:
        dividend <= {tod[63:32], sum[31:0]};
      STATE_HIGH: begin
        dividend[63:32] <= sum[31:0];
        accumulator     <= 33'd0;
      end
      STATE_DIVIDE: begin
        dividend    <= {dividend[62:0], 1'b0};
        accumulator <= no_borrow ? {1'b0, sum[31:0]} : {1'b0, accumulator[30:0], dividend[63]};
      end

      // find the time to the first start
      STATE_NEGATE:
        if (future | (accumulator != 33'd0))
          accumulator <= {1'b0, sum[31:0]};
      STATE_ADD:
        accumulator <= sum[32:0];

      // fill in the time from each entry start to the cycle end
      default:
        if (table_busy) begin
          accumulator <= no_borrow ? {1'b0, sum[31:0]} : 33'd0;
          for (tail_index = 1; tail_index < 8; tail_index = tail_index + 1)
            if ({29'd0, table_entry} == tail_index - 1)
              tail[tail_index] <= (no_borrow & (tail_index < {28'd0, length})) ? sum[31:0] : 32'd0;
        end
    endcase
  end

  // measure the time to each entry start
  reg  [7:1]  start_passed;
  reg  [19:0] start_left [1:7];
  reg  [19:0] end_left;
  reg  [4:0]  rise_delayed;
  reg         run_starting;

  wire [32:0] start_distance [1:7];
  integer     start_index;

  genvar distance_index;
  generate
    for (distance_index = 1; distance_index < 8; distance_index = distance_index + 1) begin : g_distance
      assign start_distance[distance_index] = {1'b0, cycle_left} - {1'b0, tail[distance_index]};
    end
  endgenerate

  always @(posedge core_clk) begin
    for (start_index = 1; start_index < 8; start_index = start_index + 1) begin
      start_passed[start_index] <= start_distance[start_index][32];
      start_left[start_index]   <= (start_distance[start_index][31:20] != 12'd0) ? 20'hFFFFF
                                                                                  : start_distance[start_index][19:0];
    end
    end_left     <= (~cfg_gate_enable | (cycle_left[31:20] != 12'd0)) ? 20'hFFFFF : cycle_left[19:0];
    rise_delayed <= rise;
    run_starting <= state != STATE_RUN;
  end

  // The times above lag the cycle count by one cycle. The passed flags of the count itself follow
  // from each time and the rise between the two, so the registered picks line up with the times
  // that the outputs read.
  reg  [7:1]  passed_next;
  reg         wrap_next;
  integer     next_index;

  always @* begin
    wrap_next = (end_left[19:5] == 15'd0) & (end_left[4:0] < rise_delayed);
    for (next_index = 1; next_index < 8; next_index = next_index + 1)
      passed_next[next_index] = ~wrap_next & (start_passed[next_index]
                              | ((start_left[next_index][19:5] == 15'd0) & (start_left[next_index][4:0] < rise_delayed)));
  end

  // find the entry, the open gates and the start that closes each
  wire        gates_free  = ~cfg_gate_enable & ~path_reset;
  wire        schedule_on = cfg_gate_enable & ~path_reset & ~run_starting & (state == STATE_RUN);

  reg  [7:0]  current;
  reg  [16:0] open_next;
  reg  [2:0]  entry_next;
  reg  [7:0]  pick_next [0:16];
  reg         found;
  integer     entry;
  integer     queue;

  always @* begin
    current[0] = ~passed_next[1];
    for (entry = 1; entry < 7; entry = entry + 1)
      current[entry] = passed_next[entry] & ~passed_next[entry+1];
    current[7] = passed_next[7];

    open_next  = {1'b0, {16{gates_free}}};
    entry_next = 3'd0;
    for (entry = 0; entry < 8; entry = entry + 1)
      if (current[entry] & schedule_on) begin
        open_next  = open_next | cfg_gcl_mask[17*entry +: 17];
        entry_next = entry_next | entry[2:0];
      end

    // While the gates are free each gate picks the cycle end, which then reads all ones.
    for (queue = 0; queue < 17; queue = queue + 1) begin
      found = ~open_next[queue];
      for (entry = 1; entry < 8; entry = entry + 1) begin
        pick_next[queue][entry] = ~found & ~gates_free & ~passed_next[entry] & ~cfg_gcl_mask[17*entry + queue];
        found                   = found | pick_next[queue][entry];
      end
      pick_next[queue][0] = ~found;
    end
  end

  // register the picks and read each time left through them
  reg  [7:0]  pick [0:16];
  reg  [19:0] left_now [0:16];
  integer     register_queue;
  integer     read_queue;
  integer     read_start;

  always @(posedge core_clk) begin
    gate_open        <= open_next[15:0];
    prot_open        <= open_next[16];
    sts_gate_running <= schedule_on;
    sts_gate_entry   <= entry_next;
    for (register_queue = 0; register_queue < 17; register_queue = register_queue + 1)
      pick[register_queue] <= pick_next[register_queue];
  end

  always @* begin
    for (read_queue = 0; read_queue < 17; read_queue = read_queue + 1) begin
      left_now[read_queue] = end_left & {20{pick[read_queue][0]}};
      for (read_start = 1; read_start < 8; read_start = read_start + 1)
        left_now[read_queue] = left_now[read_queue] | (start_left[read_start] & {20{pick[read_queue][read_start]}});
    end
  end

  genvar output_queue;
  generate
    for (output_queue = 0; output_queue < 16; output_queue = output_queue + 1) begin : g_left
      assign gate_left[20*output_queue +: 20] = left_now[output_queue];
    end
  endgenerate

  assign prot_left = left_now[16];

endmodule

// Time of day and residence timebase

module cfw_tod (
  input  wire           core_clk,
  input  wire           core_reset,

  input  wire [31:0]    cfg_tod_increment,
  input  wire [63:0]    cfg_tod_set,
  input  wire [31:0]    cfg_tod_adjust,
  input  wire           tod_set,
  input  wire           tod_adjust,
  input  wire           tod_capture,
  output reg  [63:0]    tod_captured,

  output wire [6*64-1:0] slice_tod,
  output wire [6*48-1:0] slice_timebase
);

  // Cycles from a set pulse until the slices see the set value
  localparam LEAD = 4;

  // Adjust step: increment plus the signed step in ns
  reg [32:0] adjust_step_a;
  reg [24:0] adjust_step_b;
  reg [23:0] adjust_step_c;

  always @(posedge core_clk) begin
    if (core_reset) begin
      adjust_step_a <= 33'd0;
      adjust_step_b <= 25'd0;
      adjust_step_c <= 24'd0;
    end else begin
      adjust_step_a <= {1'b0, cfg_tod_increment} + {1'b0, cfg_tod_adjust[15:0], 16'd0};
      adjust_step_b <= {1'b0, {8{cfg_tod_adjust[31]}}, cfg_tod_adjust[31:16]} + {24'd0, adjust_step_a[32]};
      adjust_step_c <= {24{cfg_tod_adjust[31]}} + {23'd0, adjust_step_b[24]};
    end
  end

  // Set value, advanced by the distribution latency
  reg [34:0] lead;
  reg [34:0] set_value_a;
  reg [24:0] set_value_b;
  reg [23:0] set_value_c;

  always @(posedge core_clk) begin
    if (core_reset) begin
      lead        <= 35'd0;
      set_value_a <= 35'd0;
      set_value_b <= 25'd0;
      set_value_c <= 24'd0;
    end else begin
      lead        <= {3'd0, cfg_tod_increment} * LEAD;
      set_value_a <= {3'd0, cfg_tod_set[15:0], 16'd0} + lead;
      set_value_b <= {1'b0, cfg_tod_set[39:16]} + {21'd0, set_value_a[34:32]};
      set_value_c <= cfg_tod_set[63:40] + {23'd0, set_value_b[24]};
    end
  end

  // Accumulator in three segments, each a cycle behind the one below
  reg [31:0] count_a;
  reg [23:0] count_b;
  reg [23:0] count_c;
  reg        carry_a;
  reg        carry_b;
  reg        set_b;
  reg        set_c;
  reg        adjust_b;
  reg        adjust_c;

  always @(posedge core_clk) begin
    if (core_reset) begin
      count_a  <= 32'd0;
      count_b  <= 24'd0;
      count_c  <= 24'd0;
      carry_a  <= 1'b0;
      carry_b  <= 1'b0;
      set_b    <= 1'b0;
      set_c    <= 1'b0;
      adjust_b <= 1'b0;
      adjust_c <= 1'b0;
    end else begin
      set_b    <= tod_set;
      set_c    <= set_b;
      adjust_b <= tod_adjust && !tod_set;
      adjust_c <= adjust_b;

      if (tod_set) begin
        count_a <= set_value_a[31:0];
        carry_a <= 1'b0;
      end else if (tod_adjust) begin
        {carry_a, count_a} <= {1'b0, count_a} + {1'b0, adjust_step_a[31:0]};
      end else begin
        {carry_a, count_a} <= {1'b0, count_a} + {1'b0, cfg_tod_increment};
      end

      if (set_b) begin
        count_b <= set_value_b[23:0];
        carry_b <= 1'b0;
      end else if (adjust_b) begin
        {carry_b, count_b} <= {1'b0, count_b} + {1'b0, adjust_step_b[23:0]} + {24'd0, carry_a};
      end else begin
        {carry_b, count_b} <= {1'b0, count_b} + {24'd0, carry_a};
      end

      if (set_c) begin
        count_c <= set_value_c;
      end else if (adjust_c) begin
        count_c <= count_c + adjust_step_c + {23'd0, carry_b};
      end else begin
        count_c <= count_c + {23'd0, carry_b};
      end
    end
  end

  // Align the segments
  reg [15:0] count_a_late;
  reg [15:0] count_a_aligned;
  reg [23:0] count_b_aligned;

  always @(posedge core_clk) begin
    if (core_reset) begin
      count_a_late    <= 16'd0;
      count_a_aligned <= 16'd0;
      count_b_aligned <= 24'd0;
    end else begin
      count_a_late    <= count_a[31:16];
      count_a_aligned <= count_a_late;
      count_b_aligned <= count_b;
    end
  end

  wire [63:0] tod_now = {count_c, count_b_aligned, count_a_aligned};

  // Residence timebase, never set or adjusted
  reg [31:0] base_a;
  reg [15:0] base_b;
  reg        base_carry;
  reg [31:0] base_a_late;
  reg [31:0] base_a_aligned;
  reg [15:0] base_b_aligned;

  always @(posedge core_clk) begin
    if (core_reset) begin
      base_a         <= 32'd0;
      base_b         <= 16'd0;
      base_carry     <= 1'b0;
      base_a_late    <= 32'd0;
      base_a_aligned <= 32'd0;
      base_b_aligned <= 16'd0;
    end else begin
      {base_carry, base_a} <= {1'b0, base_a} + {1'b0, cfg_tod_increment};
      base_b               <= base_b + {15'd0, base_carry};
      base_a_late          <= base_a;
      base_a_aligned       <= base_a_late;
      base_b_aligned       <= base_b;
    end
  end

  wire [47:0] timebase_now = {base_b_aligned, base_a_aligned};

  // Distribution: a stage for each half of the die, then one beside each slice
  reg [63:0] tod_west;
  reg [63:0] tod_east;
  reg [47:0] timebase_west;
  reg [47:0] timebase_east;

  always @(posedge core_clk) begin
    tod_west      <= tod_now;
    tod_east      <= tod_now;
    timebase_west <= timebase_now;
    timebase_east <= timebase_now;
  end

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      reg [63:0] tod_port;
      reg [47:0] timebase_port;

      always @(posedge core_clk) begin
        tod_port      <= k < 3 ? tod_west : tod_east;
        timebase_port <= k < 3 ? timebase_west : timebase_east;
      end

      assign slice_tod[64*k +: 64]      = tod_port;
      assign slice_timebase[48*k +: 48] = timebase_port;
    end
  endgenerate

  // Capture what the slices see
  always @(posedge core_clk) begin
    if (core_reset) begin
      tod_captured <= 64'd0;
    end else if (tod_capture) begin
      tod_captured <= slice_tod[64*2 +: 64];
    end
  end

endmodule

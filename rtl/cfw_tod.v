// Time of day and residence timebase

module cfw_tod (
  input  wire           core_clk,
  input  wire           core_reset,
  input  wire           scan_en,

  input  wire [31:0]    cfg_tod_increment,
  input  wire [63:0]    cfg_tod_set,
  input  wire [31:0]    cfg_tod_adjust,
  input  wire           tod_set,
  input  wire           tod_adjust,
  input  wire           tod_capture,
  output wire [63:0]    tod_captured,

  output wire [6*64-1:0] slice_tod,
  output wire [6*48-1:0] slice_timebase
);

  // Cycles from a set pulse until the slices see the set value
  localparam LEAD = 4;

  // Adjust step: increment plus the signed step in ns. Its low half is the increment's own.
  reg [16:0] adjust_step_a;
  reg [24:0] adjust_step_b;
  reg [23:0] adjust_step_c;

  always @(posedge core_clk) begin
    adjust_step_a <= {1'b0, cfg_tod_increment[31:16]} + {1'b0, cfg_tod_adjust[15:0]};
    adjust_step_b <= {1'b0, {8{cfg_tod_adjust[31]}}, cfg_tod_adjust[31:16]} + {24'd0, adjust_step_a[16]};
    adjust_step_c <= {24{cfg_tod_adjust[31]}} + {23'd0, adjust_step_b[24]};
  end

  wire [31:0] adjust_step = {adjust_step_a[15:0], cfg_tod_increment[15:0]};

  // Set value, advanced by the distribution latency. Its low half is the lead's own.
  wire [33:0] lead = {2'd0, cfg_tod_increment} * LEAD;

  reg [18:0] set_value_a;
  reg [24:0] set_value_b;
  reg [23:0] set_value_c;

  always @(posedge core_clk) begin
    set_value_a <= {3'd0, cfg_tod_set[15:0]} + {1'b0, lead[33:16]};
    set_value_b <= {1'b0, cfg_tod_set[39:16]} + {22'd0, set_value_a[18:16]};
    set_value_c <= cfg_tod_set[63:40] + {23'd0, set_value_b[24]};
  end

  wire [31:0] set_value = {set_value_a[15:0], lead[15:0]};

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
        count_a <= set_value;
        carry_a <= 1'b0;
      end else if (tod_adjust) begin
        {carry_a, count_a} <= {1'b0, count_a} + {1'b0, adjust_step};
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

  // Residence timebase, never set or adjusted. It runs through a core reset, so that a frame
  // taken in the first cycles after the release gets its whole residence. Only differences of it
  // are used, so its start value does not matter.
  reg [31:0] base_a;
  reg [15:0] base_b;
  reg        base_carry;

  always @(posedge core_clk) begin
    {base_carry, base_a} <= {1'b0, base_a} + {1'b0, cfg_tod_increment};
    base_b               <= base_b + {15'd0, base_carry};
  end

  // Align the segments. The delays follow the counts, which a reset clears, so they need no reset.
  // The last delay of each is held inverted, so that it feeds the distribution without an inverter.
  reg [15:0] count_a_late;
  reg [15:0] count_a_inverted;
  reg [23:0] count_b_inverted;
  reg [31:0] base_a_late;
  reg [31:0] base_a_inverted;
  reg [15:0] base_b_inverted;

  always @(posedge core_clk) begin
    count_a_late     <= count_a[31:16];
    count_a_inverted <= ~count_a_late;
    count_b_inverted <= ~count_b;
    base_a_late      <= base_a;
    base_a_inverted  <= ~base_a_late;
    base_b_inverted  <= ~base_b;
  end

  wire [63:0] tod_now      = {count_c, ~count_b_inverted, ~count_a_inverted};
  wire [47:0] timebase_now = ~{base_b_inverted, base_a_inverted};

  // Distribution: a stage for each half of the die, then one beside each slice. Each is an
  // instance of its own, so that synthesis keeps the copies instead of merging them. The stages
  // invert, and the two of each path cancel.
  wire [111:0] west_inverted;
  wire [111:0] east_inverted;

  cfw_sample_stage #(.WIDTH(112)) u_west (
    .clk        (core_clk),
    .d          ({timebase_now, tod_now}),
    .q_inverted (west_inverted)
  );

  cfw_sample_stage #(.WIDTH(112)) u_east (
    .clk        (core_clk),
    .d          ({timebase_now, tod_now}),
    .q_inverted (east_inverted)
  );

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      wire [111:0] port;

      cfw_sample_stage #(.WIDTH(112)) u_port (
        .clk        (core_clk),
        .d          (k < 3 ? west_inverted : east_inverted),
        .q_inverted (port)
      );

      assign slice_tod[64*k +: 64]      = port[63:0];
      assign slice_timebase[48*k +: 48] = port[111:64];
    end
  endgenerate

  // Capture what the slices see, held inverted as the top registers are
  wire        capture_clock;
  reg  [63:0] captured_inverted;

  cfw_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (core_reset | tod_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always @(posedge capture_clock) begin
    captured_inverted <= core_reset ? 64'hFFFF_FFFF_FFFF_FFFF : ~slice_tod[64*2 +: 64];
  end

  assign tod_captured = ~captured_inverted;

endmodule

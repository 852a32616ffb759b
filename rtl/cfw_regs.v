// Slice registers

module cfw_regs #(
  parameter MATCH_ENTRIES = 32
) (
  input  wire                       core_clk,
  input  wire                       core_reset,
  input  wire                       scan_en,
  input  wire [2:0]                 slice_id,
  input  wire                       path_reset,

  input  wire                       reg_valid,
  input  wire                       reg_write,
  input  wire [10:0]                reg_address,
  input  wire [31:0]                reg_write_data,
  output reg                        reg_done,
  output wire [31:0]                reg_read_data,

  output wire [17*MATCH_ENTRIES-1:0] cfg_match_key,
  output wire [17*MATCH_ENTRIES-1:0] cfg_match_mask,
  output wire [2*MATCH_ENTRIES-1:0]  cfg_match_action,
  output wire [MATCH_ENTRIES-1:0]    cfg_match_enable,
  output wire                       cfg_gate_enable,
  output wire [8*32-1:0]            cfg_gcl_interval,
  output wire [8*17-1:0]            cfg_gcl_mask,
  output wire [31:0]                cfg_gcl_cycle,
  output wire [3:0]                 cfg_gcl_length,
  output wire [63:0]                cfg_gcl_base,
  output wire [16*10-1:0]           cfg_queue_line_base,
  output wire [16*11-1:0]           cfg_queue_line_count,
  output wire [16*7-1:0]            cfg_queue_desc_base,
  output wire [16*8-1:0]            cfg_queue_desc_count,
  output wire [29:0]                cfg_head_limit,

  input  wire                       ev_rx_frame,
  input  wire                       ev_rx_fcs_error,
  input  wire                       ev_rx_fragment,
  input  wire                       ev_transit_frame,
  input  wire                       ev_transit_drop,
  input  wire                       ev_transit_cut,
  input  wire                       ev_discard,
  input  wire                       ev_dl_frame,
  input  wire                       ev_dl_truncated,
  input  wire                       ev_ul_packet,
  input  wire                       ev_ul_drop,
  input  wire                       ev_ul_fragment,
  input  wire                       ev_ul_sent,
  input  wire                       ev_head_expired,
  input  wire                       ev_ptp_update,

  input  wire [16*11-1:0]           sts_queue_lines,
  input  wire [16*8-1:0]            sts_queue_descs,
  input  wire [15:0]                sts_queue_head,
  input  wire                       sts_gate_running,
  input  wire [2:0]                 sts_gate_entry
);

  localparam COUNTERS   = 15;
  localparam LOW_BITS   = 5;
  localparam UPPER_BITS = 32 - LOW_BITS;

  localparam [10:0] ADDRESS_ID            = 11'h000;
  localparam [10:0] ADDRESS_CONTROL       = 11'h001;
  localparam [10:0] ADDRESS_STATUS        = 11'h002;
  localparam [10:0] ADDRESS_HEAD_LIMIT    = 11'h003;
  localparam [10:0] ADDRESS_COUNTERS      = 11'h010;
  localparam [10:0] ADDRESS_MATCH         = 11'h040;
  localparam [10:0] ADDRESS_QUEUE         = 11'h100;
  localparam [10:0] ADDRESS_QSTATUS       = 11'h120;
  localparam [10:0] ADDRESS_GCL           = 11'h140;
  localparam [10:0] ADDRESS_GCL_CYCLE     = 11'h160;
  localparam [10:0] ADDRESS_GCL_LENGTH    = 11'h161;
  localparam [10:0] ADDRESS_GCL_BASE_LOW  = 11'h162;
  localparam [10:0] ADDRESS_GCL_BASE_HIGH = 11'h163;

  // Take an access, or else point the read mux at the next counter of the carry loop
  reg        access_valid;
  reg        access_write;
  reg [31:0] access_data;
  reg [10:0] select_address;
  reg [3:0]  loop_counter;
  wire       access_clock;

  always @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      loop_counter <= 4'd0;
    end else begin
      access_valid <= reg_valid;
      if (!reg_valid) begin
        loop_counter <= (loop_counter == COUNTERS - 1) ? 4'd0 : loop_counter + 4'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    select_address <= reg_valid ? reg_address : ADDRESS_COUNTERS + {7'd0, loop_counter};
  end

  cfw_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always @(posedge access_clock) begin
    access_write <= reg_write;
    access_data  <= reg_write_data;
  end

  wire write_strobe = access_valid & access_write;

  // Every configuration bit is held inverted, because the library's flops have only an inverted
  // output and the stored complement then drives the port without an inverter. A write or a reset
  // opens the clock gate of the register.
  wire [31:0] write_value = core_reset ? 32'd0 : access_data;

  // Control registers
  wire control_hit    = select_address == ADDRESS_CONTROL;
  wire head_limit_hit = select_address == ADDRESS_HEAD_LIMIT;

  wire [29:0] head_limit_value = core_reset ? 30'd1000000 : access_data[29:0];

  wire       control_clock;
  wire       head_limit_clock;
  reg        gate_enable_inverted;
  reg [29:0] head_limit_inverted;

  cfw_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & control_hit)),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  cfw_clock_gate u_head_limit_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & head_limit_hit)),
    .test_enable (scan_en),
    .gated_clk   (head_limit_clock)
  );

  always @(posedge control_clock) begin
    gate_enable_inverted <= ~write_value[0];
  end

  always @(posedge head_limit_clock) begin
    head_limit_inverted <= ~head_limit_value;
  end

  wire        gate_enable = ~gate_enable_inverted;
  wire [29:0] head_limit  = ~head_limit_inverted;

  assign cfg_gate_enable = gate_enable;
  assign cfg_head_limit  = head_limit;

  // Match table
  wire [64*MATCH_ENTRIES-1:0] match_read;

  genvar i;
  generate
    for (i = 0; i < MATCH_ENTRIES; i = i + 1) begin : g_match
      localparam [10:0] KEY_ADDRESS  = ADDRESS_MATCH + 2 * i;
      localparam [10:0] MASK_ADDRESS = ADDRESS_MATCH + 2 * i + 1;

      wire key_hit  = select_address == KEY_ADDRESS;
      wire mask_hit = select_address == MASK_ADDRESS;

      wire        key_clock;
      wire        mask_clock;
      reg  [16:0] key_inverted;
      reg  [16:0] mask_inverted;
      reg  [1:0]  action_inverted;
      reg         enable_inverted;

      cfw_clock_gate u_key_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & key_hit)),
        .test_enable (scan_en),
        .gated_clk   (key_clock)
      );

      cfw_clock_gate u_mask_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & mask_hit)),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
      );

      always @(posedge key_clock) begin
        key_inverted <= ~write_value[16:0];
      end

      always @(posedge mask_clock) begin
        mask_inverted   <= ~write_value[16:0];
        action_inverted <= ~write_value[25:24];
        enable_inverted <= ~write_value[31];
      end

      wire [16:0] key    = ~key_inverted;
      wire [16:0] mask   = ~mask_inverted;
      wire [1:0]  action = ~action_inverted;
      wire        enable = ~enable_inverted;

      assign cfg_match_key[17*i +: 17]  = key;
      assign cfg_match_mask[17*i +: 17] = mask;
      assign cfg_match_action[2*i +: 2] = action;
      assign cfg_match_enable[i]        = enable;

      assign match_read[64*i +: 64] = {{32{mask_hit}} & {enable, 5'd0, action, 7'd0, mask},
                                       {32{key_hit}} & {15'd0, key}};
    end
  endgenerate

  // Queue regions and queue status
  wire [64*16-1:0] queue_read;
  wire [32*16-1:0] queue_status_read;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_queue
      localparam [10:0] LINES_ADDRESS  = ADDRESS_QUEUE + 2 * i;
      localparam [10:0] DESCS_ADDRESS  = ADDRESS_QUEUE + 2 * i + 1;
      localparam [10:0] STATUS_ADDRESS = ADDRESS_QSTATUS + i;
      localparam [9:0]  LINE_BASE      = 64 * i;
      localparam [6:0]  DESC_BASE      = 8 * i;

      wire lines_hit  = select_address == LINES_ADDRESS;
      wire descs_hit  = select_address == DESCS_ADDRESS;
      wire status_hit = select_address == STATUS_ADDRESS;

      wire [9:0]  line_base_value  = core_reset ? LINE_BASE : access_data[9:0];
      wire [10:0] line_count_value = core_reset ? 11'd64 : access_data[26:16];
      wire [6:0]  desc_base_value  = core_reset ? DESC_BASE : access_data[6:0];
      wire [7:0]  desc_count_value = core_reset ? 8'd8 : access_data[23:16];

      wire        lines_clock;
      wire        descs_clock;
      reg  [9:0]  line_base_inverted;
      reg  [10:0] line_count_inverted;
      reg  [6:0]  desc_base_inverted;
      reg  [7:0]  desc_count_inverted;

      cfw_clock_gate u_lines_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & lines_hit)),
        .test_enable (scan_en),
        .gated_clk   (lines_clock)
      );

      cfw_clock_gate u_descs_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & descs_hit)),
        .test_enable (scan_en),
        .gated_clk   (descs_clock)
      );

      always @(posedge lines_clock) begin
        line_base_inverted  <= ~line_base_value;
        line_count_inverted <= ~line_count_value;
      end

      always @(posedge descs_clock) begin
        desc_base_inverted  <= ~desc_base_value;
        desc_count_inverted <= ~desc_count_value;
      end

      wire [9:0]  line_base  = ~line_base_inverted;
      wire [10:0] line_count = ~line_count_inverted;
      wire [6:0]  desc_base  = ~desc_base_inverted;
      wire [7:0]  desc_count = ~desc_count_inverted;

      assign cfg_queue_line_base[10*i +: 10]  = line_base;
      assign cfg_queue_line_count[11*i +: 11] = line_count;
      assign cfg_queue_desc_base[7*i +: 7]    = desc_base;
      assign cfg_queue_desc_count[8*i +: 8]   = desc_count;

      assign queue_read[64*i +: 64] = {{32{descs_hit}} & {8'd0, desc_count, 9'd0, desc_base},
                                       {32{lines_hit}} & {5'd0, line_count, 6'd0, line_base}};

      assign queue_status_read[32*i +: 32] = {32{status_hit}} & {sts_queue_head[i], 7'd0, sts_queue_descs[8*i +: 8],
                                                                 5'd0, sts_queue_lines[11*i +: 11]};
    end
  endgenerate

  // Gate control list
  wire [64*8-1:0] gcl_read;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_gcl
      localparam [10:0] INTERVAL_ADDRESS = ADDRESS_GCL + 2 * i;
      localparam [10:0] MASK_ADDRESS     = ADDRESS_GCL + 2 * i + 1;

      wire interval_hit = select_address == INTERVAL_ADDRESS;
      wire mask_hit     = select_address == MASK_ADDRESS;

      wire        interval_clock;
      wire        mask_clock;
      reg  [31:0] interval_inverted;
      reg  [16:0] gates_inverted;

      cfw_clock_gate u_interval_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & interval_hit)),
        .test_enable (scan_en),
        .gated_clk   (interval_clock)
      );

      cfw_clock_gate u_mask_gate (
        .clk         (core_clk),
        .enable      (core_reset | (write_strobe & mask_hit)),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
      );

      always @(posedge interval_clock) begin
        interval_inverted <= ~write_value;
      end

      always @(posedge mask_clock) begin
        gates_inverted <= ~write_value[16:0];
      end

      wire [31:0] interval = ~interval_inverted;
      wire [16:0] gates    = ~gates_inverted;

      assign cfg_gcl_interval[32*i +: 32] = interval;
      assign cfg_gcl_mask[17*i +: 17]     = gates;

      assign gcl_read[64*i +: 64] = {{32{mask_hit}} & {15'd0, gates},
                                     {32{interval_hit}} & interval};
    end
  endgenerate

  // Gate control list timing
  wire cycle_hit     = select_address == ADDRESS_GCL_CYCLE;
  wire length_hit    = select_address == ADDRESS_GCL_LENGTH;
  wire base_low_hit  = select_address == ADDRESS_GCL_BASE_LOW;
  wire base_high_hit = select_address == ADDRESS_GCL_BASE_HIGH;

  wire [3:0] length_value = core_reset ? 4'd1 : access_data[3:0];

  wire        cycle_clock;
  wire        length_clock;
  wire        base_low_clock;
  wire        base_high_clock;
  reg  [31:0] gcl_cycle_inverted;
  reg  [3:0]  gcl_length_inverted;
  reg  [31:0] gcl_base_low_inverted;
  reg  [31:0] gcl_base_high_inverted;

  cfw_clock_gate u_cycle_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & cycle_hit)),
    .test_enable (scan_en),
    .gated_clk   (cycle_clock)
  );

  cfw_clock_gate u_length_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & length_hit)),
    .test_enable (scan_en),
    .gated_clk   (length_clock)
  );

  cfw_clock_gate u_base_low_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & base_low_hit)),
    .test_enable (scan_en),
    .gated_clk   (base_low_clock)
  );

  cfw_clock_gate u_base_high_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & base_high_hit)),
    .test_enable (scan_en),
    .gated_clk   (base_high_clock)
  );

  always @(posedge cycle_clock) begin
    gcl_cycle_inverted <= ~write_value;
  end

  always @(posedge length_clock) begin
    gcl_length_inverted <= ~length_value;
  end

  always @(posedge base_low_clock) begin
    gcl_base_low_inverted <= ~write_value;
  end

  always @(posedge base_high_clock) begin
    gcl_base_high_inverted <= ~write_value;
  end

  wire [31:0] gcl_cycle     = ~gcl_cycle_inverted;
  wire [3:0]  gcl_length    = ~gcl_length_inverted;
  wire [31:0] gcl_base_low  = ~gcl_base_low_inverted;
  wire [31:0] gcl_base_high = ~gcl_base_high_inverted;

  assign cfg_gcl_cycle  = gcl_cycle;
  assign cfg_gcl_length = gcl_length;
  assign cfg_gcl_base   = {gcl_base_high, gcl_base_low};

  // Event counters
  wire [COUNTERS-1:0] events = {
    ev_ptp_update, ev_head_expired, ev_ul_sent, ev_ul_fragment, ev_ul_drop,
    ev_ul_packet, ev_dl_truncated, ev_dl_frame, ev_discard, ev_transit_cut,
    ev_transit_drop, ev_transit_frame, ev_rx_fragment, ev_rx_fcs_error, ev_rx_frame
  };

  // Each counter increments only its low five bits. A wrap sets a pending carry, and a loop over
  // the counters picks each one in turn through the read mux and adds its carry to the upper 27
  // bits with one shared incrementer. The loop comes round within 15 cycles plus one for each
  // access, long before the low bits can wrap again 32 events later. A read adds a pending carry
  // to the value it returns, so it always sees the exact count.
  wire [32*COUNTERS-1:0] counter_read;
  wire [COUNTERS-1:0]    counter_hits;
  wire [COUNTERS-1:0]    carries_pending;
  reg                    carry_valid;
  reg  [3:0]             picked_counter;
  wire [UPPER_BITS-1:0]  upper_value;

  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
      localparam [10:0] COUNT_ADDRESS = ADDRESS_COUNTERS + i;

      wire count_hit   = select_address == COUNT_ADDRESS;
      wire carry_added = carry_valid & (picked_counter == i);

      wire                  low_clock;
      wire                  upper_clock;
      reg  [LOW_BITS-1:0]   low_inverted;
      reg  [UPPER_BITS-1:0] upper_inverted;
      reg                   carry_pending;
      wire [LOW_BITS-1:0]   low   = ~low_inverted;
      wire [UPPER_BITS-1:0] upper = ~upper_inverted;

      cfw_clock_gate u_low_gate (
        .clk         (core_clk),
        .enable      (core_reset | events[i]),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
      );

      always @(posedge low_clock) begin
        low_inverted <= core_reset ? {LOW_BITS{1'b1}} : ~(low + {{(LOW_BITS - 1){1'b0}}, 1'b1});
      end

      always @(posedge core_clk) begin
        if (core_reset) begin
          carry_pending <= 1'b0;
        end else begin
          carry_pending <= (events[i] & (&low)) | (carry_pending & ~carry_added);
        end
      end

      cfw_clock_gate u_upper_gate (
        .clk         (core_clk),
        .enable      (core_reset | carry_added),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
      );

      always @(posedge upper_clock) begin
        upper_inverted <= ~upper_value;
      end

      assign counter_read[32*i +: 32] = {32{count_hit}} & {upper, low};
      assign counter_hits[i]          = count_hit;
      assign carries_pending[i]       = carry_pending;
    end
  endgenerate

  // Select the read word
  wire id_hit     = select_address == ADDRESS_ID;
  wire status_hit = select_address == ADDRESS_STATUS;

  localparam WORDS = 8 + 2 * MATCH_ENTRIES + 32 + 16 + 16 + COUNTERS;

  wire [32*WORDS-1:0] words = {
    counter_read, gcl_read, queue_status_read, queue_read, match_read,
    {32{id_hit}} & {16'h4346, 5'd0, slice_id, 8'h01},
    {32{control_hit}} & {31'd0, gate_enable},
    {32{status_hit}} & {25'd0, sts_gate_entry, 2'd0, sts_gate_running, path_reset},
    {32{head_limit_hit}} & {2'd0, head_limit},
    {32{cycle_hit}} & gcl_cycle,
    {32{length_hit}} & {28'd0, gcl_length},
    {32{base_low_hit}} & gcl_base_low,
    {32{base_high_hit}} & gcl_base_high
  };

  wire [31:0] read_value;

  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_read_bit
      wire [WORDS-1:0] column;
      genvar k;
      for (k = 0; k < WORDS; k = k + 1) begin : g_word
        assign column[k] = words[32*k + b];
      end
      assign read_value[b] = |column;
    end
  endgenerate

  // Pick the word for a read, or for the carry loop when a carry is pending
  wire carry_selected = |(carries_pending & counter_hits);
  wire pick_read      = access_valid & ~access_write;
  wire pick_carry     = ~access_valid & carry_selected;
  wire picked_clock;
  reg  [31:0] picked;
  reg         picked_carry;
  reg         finish_valid;
  reg         finish_read;

  cfw_clock_gate u_picked_gate (
    .clk         (core_clk),
    .enable      (pick_read | pick_carry),
    .test_enable (scan_en),
    .gated_clk   (picked_clock)
  );

  always @(posedge picked_clock) begin
    picked         <= read_value;
    picked_carry   <= carry_selected;
    picked_counter <= select_address[3:0];
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      carry_valid  <= 1'b0;
      finish_valid <= 1'b0;
      finish_read  <= 1'b0;
      reg_done     <= 1'b0;
    end else begin
      carry_valid  <= pick_carry;
      finish_valid <= access_valid;
      finish_read  <= pick_read;
      reg_done     <= finish_valid;
    end
  end

  // Add the pending carry to the upper bits
  wire [UPPER_BITS-1:0] upper_picked = picked[31:LOW_BITS];
  wire [UPPER_BITS-1:0] upper_sum;

  assign upper_sum[0] = upper_picked[0] ^ picked_carry;

  generate
    for (i = 1; i < UPPER_BITS; i = i + 1) begin : g_upper_sum
      assign upper_sum[i] = upper_picked[i] ^ (picked_carry & (&upper_picked[i-1:0]));
    end
  endgenerate

  assign upper_value = core_reset ? {UPPER_BITS{1'b0}} : upper_sum;

  // Answer a read
  wire       answer_clock;
  reg [31:0] answer_inverted;

  cfw_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (finish_read),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always @(posedge answer_clock) begin
    answer_inverted <= ~{upper_sum, picked[LOW_BITS-1:0]};
  end

  assign reg_read_data = ~answer_inverted;

endmodule

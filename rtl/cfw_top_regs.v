// Top registers (node 6)

module cfw_top_regs (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [10:0] reg_address,
  input  wire [31:0] reg_write_data,
  output reg         reg_done,
  output wire [31:0] reg_read_data,

  output wire [31:0] cfg_tod_increment,
  output wire [63:0] cfg_tod_set,
  output wire [31:0] cfg_tod_adjust,
  output reg         tod_set,
  output reg         tod_adjust,
  output reg         tod_capture,
  input  wire [63:0] tod_captured,

  input  wire        ev_ul_misrouted
);

  localparam [3:0] ADDRESS_ID            = 4'd0;
  localparam [3:0] ADDRESS_TOD_INCREMENT = 4'd1;
  localparam [3:0] ADDRESS_TOD_SET_LO    = 4'd2;
  localparam [3:0] ADDRESS_TOD_SET_HI    = 4'd3;
  localparam [3:0] ADDRESS_TOD_ADJUST    = 4'd4;
  localparam [3:0] ADDRESS_TOD_COMMAND   = 4'd5;
  localparam [3:0] ADDRESS_TOD_READ_LO   = 4'd6;
  localparam [3:0] ADDRESS_TOD_READ_HI   = 4'd7;
  localparam [3:0] ADDRESS_UL_MISROUTED  = 4'd8;

  // Request register. Every register of the node lies in the first 16 words, so the address
  // is kept as its low bits and a flag for the rest being zero.
  reg        request_valid;
  reg        request_write;
  reg        request_mapped;
  reg [3:0]  request_address;
  reg [31:0] request_data;
  wire       request_clock;

  always @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  cfw_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    request_write   <= reg_write;
    request_mapped  <= reg_address[10:4] == 7'd0;
    request_address <= reg_address[3:0];
    request_data    <= reg_write_data;
  end

  wire write_strobe = request_valid & request_write & request_mapped;

  // Time of day settings. Every bit is held inverted, because the library's flops have only an
  // inverted output and the stored complement then drives the port without an inverter. A write
  // or a reset opens the clock gate of the register.
  wire increment_clock;
  wire set_low_clock;
  wire set_high_clock;
  wire adjust_clock;

  reg [31:0] increment_inverted;
  reg [31:0] set_low_inverted;
  reg [31:0] set_high_inverted;
  reg [31:0] adjust_inverted;

  wire [31:0] write_value = core_reset ? 32'd0 : request_data;

  cfw_clock_gate u_increment_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & request_address == ADDRESS_TOD_INCREMENT)),
    .test_enable (scan_en),
    .gated_clk   (increment_clock)
  );

  cfw_clock_gate u_set_low_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & request_address == ADDRESS_TOD_SET_LO)),
    .test_enable (scan_en),
    .gated_clk   (set_low_clock)
  );

  cfw_clock_gate u_set_high_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & request_address == ADDRESS_TOD_SET_HI)),
    .test_enable (scan_en),
    .gated_clk   (set_high_clock)
  );

  cfw_clock_gate u_adjust_gate (
    .clk         (core_clk),
    .enable      (core_reset | (write_strobe & request_address == ADDRESS_TOD_ADJUST)),
    .test_enable (scan_en),
    .gated_clk   (adjust_clock)
  );

  always @(posedge increment_clock) begin
    increment_inverted <= ~(core_reset ? 32'd55924 : request_data);
  end

  always @(posedge set_low_clock) begin
    set_low_inverted <= ~write_value;
  end

  always @(posedge set_high_clock) begin
    set_high_inverted <= ~write_value;
  end

  always @(posedge adjust_clock) begin
    adjust_inverted <= ~write_value;
  end

  assign cfg_tod_increment = ~increment_inverted;
  assign cfg_tod_set       = ~{set_high_inverted, set_low_inverted};
  assign cfg_tod_adjust    = ~adjust_inverted;

  // Command pulses
  wire command = write_strobe & request_address == ADDRESS_TOD_COMMAND;

  always @(posedge core_clk) begin
    if (core_reset) begin
      tod_set     <= 1'b0;
      tod_adjust  <= 1'b0;
      tod_capture <= 1'b0;
    end else begin
      tod_set     <= command & request_data[0];
      tod_adjust  <= command & request_data[1];
      tod_capture <= command & request_data[2];
    end
  end

  // Misrouted uplink beats
  reg        misrouted_seen;
  reg [31:0] misrouted_count;

  always @(posedge core_clk) begin
    if (core_reset) begin
      misrouted_seen  <= 1'b0;
      misrouted_count <= 32'd0;
    end else begin
      misrouted_seen <= ev_ul_misrouted;
      if (misrouted_seen) begin
        misrouted_count <= misrouted_count + 32'd1;
      end
    end
  end

  // Read
  reg [31:0] read_word;

  always @(*) begin
    case (request_address)
      ADDRESS_ID:            read_word = 32'h4346_0601;
      ADDRESS_TOD_INCREMENT: read_word = cfg_tod_increment;
      ADDRESS_TOD_SET_LO:    read_word = cfg_tod_set[31:0];
      ADDRESS_TOD_SET_HI:    read_word = cfg_tod_set[63:32];
      ADDRESS_TOD_ADJUST:    read_word = cfg_tod_adjust;
      ADDRESS_TOD_READ_LO:   read_word = tod_captured[31:0];
      ADDRESS_TOD_READ_HI:   read_word = tod_captured[63:32];
      ADDRESS_UL_MISROUTED:  read_word = misrouted_count;
      default:               read_word = 32'd0;
    endcase
  end

  // Answer, held inverted
  wire       answer_clock;
  reg [31:0] answer_inverted;

  always @(posedge core_clk) begin
    if (core_reset) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= request_valid;
    end
  end

  cfw_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (core_reset | request_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always @(posedge answer_clock) begin
    answer_inverted <= ~((core_reset | request_write | !request_mapped) ? 32'd0 : read_word);
  end

  assign reg_read_data = ~answer_inverted;

endmodule

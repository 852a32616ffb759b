// Top registers (node 6)

module cfw_top_regs (
  input  wire        core_clk,
  input  wire        core_reset,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [10:0] reg_address,
  input  wire [31:0] reg_write_data,
  output reg         reg_done,
  output reg  [31:0] reg_read_data,

  output reg  [31:0] cfg_tod_increment,
  output reg  [63:0] cfg_tod_set,
  output reg  [31:0] cfg_tod_adjust,
  output reg         tod_set,
  output reg         tod_adjust,
  output reg         tod_capture,
  input  wire [63:0] tod_captured,

  input  wire        ev_ul_misrouted
);

  // Request register
  reg        request_valid;
  reg        request_write;
  reg [10:0] request_address;
  reg [31:0] request_data;

  always @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  always @(posedge core_clk) begin
    if (reg_valid) begin
      request_write   <= reg_write;
      request_address <= reg_address;
      request_data    <= reg_write_data;
    end
  end

  wire write_strobe = request_valid && request_write;

  // Time of day settings
  always @(posedge core_clk) begin
    if (core_reset) begin
      cfg_tod_increment <= 32'd55924;
      cfg_tod_set       <= 64'd0;
      cfg_tod_adjust    <= 32'd0;
    end else if (write_strobe) begin
      if (request_address == 11'd1) begin
        cfg_tod_increment <= request_data;
      end
      if (request_address == 11'd2) begin
        cfg_tod_set[31:0] <= request_data;
      end
      if (request_address == 11'd3) begin
        cfg_tod_set[63:32] <= request_data;
      end
      if (request_address == 11'd4) begin
        cfg_tod_adjust <= request_data;
      end
    end
  end

  // Command pulses
  always @(posedge core_clk) begin
    if (core_reset) begin
      tod_set     <= 1'b0;
      tod_adjust  <= 1'b0;
      tod_capture <= 1'b0;
    end else begin
      tod_set     <= write_strobe && request_address == 11'd5 && request_data[0];
      tod_adjust  <= write_strobe && request_address == 11'd5 && request_data[1];
      tod_capture <= write_strobe && request_address == 11'd5 && request_data[2];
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
      11'd0:   read_word = 32'h4346_0601;
      11'd1:   read_word = cfg_tod_increment;
      11'd2:   read_word = cfg_tod_set[31:0];
      11'd3:   read_word = cfg_tod_set[63:32];
      11'd4:   read_word = cfg_tod_adjust;
      11'd6:   read_word = tod_captured[31:0];
      11'd7:   read_word = tod_captured[63:32];
      11'd8:   read_word = misrouted_count;
      default: read_word = 32'd0;
    endcase
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      reg_done      <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_done <= request_valid;
      if (request_valid) begin
        reg_read_data <= request_write ? 32'd0 : read_word;
      end
    end
  end

endmodule

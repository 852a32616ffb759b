// JTAG test access port

module cfw_tap (
  input  wire       tck,
  input  wire       trst_n,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,

  output wire       mbist_capture,
  output wire       mbist_shift,
  input  wire       mbist_dr_out,
  input  wire [1:0] mbist_dr_command,

  output reg        bist_run_command,
  output reg        bist_start_toggle
);

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam [3:0] SELECT_DR        = 4'd2;
  localparam [3:0] CAPTURE_DR       = 4'd3;
  localparam [3:0] SHIFT_DR         = 4'd4;
  localparam [3:0] EXIT1_DR         = 4'd5;
  localparam [3:0] PAUSE_DR         = 4'd6;
  localparam [3:0] EXIT2_DR         = 4'd7;
  localparam [3:0] UPDATE_DR        = 4'd8;
  localparam [3:0] SELECT_IR        = 4'd9;
  localparam [3:0] CAPTURE_IR       = 4'd10;
  localparam [3:0] SHIFT_IR         = 4'd11;
  localparam [3:0] EXIT1_IR         = 4'd12;
  localparam [3:0] PAUSE_IR         = 4'd13;
  localparam [3:0] EXIT2_IR         = 4'd14;
  localparam [3:0] UPDATE_IR        = 4'd15;

  localparam [3:0]  IR_IDCODE = 4'b0001;
  localparam [3:0]  IR_MBIST  = 4'b1000;
  localparam [31:0] IDCODE    = 32'h1CF0_0001;

  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // State, instruction and BIST command: reset by trst_n without a tck edge
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  reg [3:0] ir_shift;
  reg [3:0] ir;

  always @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  wire select_idcode = ir == IR_IDCODE;
  wire select_mbist  = ir == IR_MBIST;

  assign mbist_capture = state == CAPTURE_DR && select_mbist;
  assign mbist_shift   = state == SHIFT_DR && select_mbist;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run_command  <= 1'b0;
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      bist_run_command <= mbist_dr_command[0];
      if (mbist_dr_command[1] && mbist_dr_command[0]) begin
        bist_start_toggle <= !bist_start_toggle;
      end
    end
  end

  // Identification and bypass registers
  reg [31:0] idcode_shift;
  reg        bypass;

  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE;
      bypass       <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass       <= tdi;
    end
  end

  // Serial output, launched on the falling edge and inactive from trst_n until the next shift
  reg tdo_data;
  reg tdo_enable;

  wire dr_out = select_idcode ? idcode_shift[0] :
                select_mbist  ? mbist_dr_out :
                                bypass;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_data   <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo_data   <= state == SHIFT_IR ? ir_shift[0] : dr_out;
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  assign tdo = tdo_data && tdo_enable;

endmodule

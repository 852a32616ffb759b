// Register ring controller

module cfw_ring_ctrl (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  input  wire        ring_psel,
  input  wire        ring_penable,
  input  wire        ring_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] ring_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] ring_pwdata,
  output reg  [31:0] ring_prdata,
  output reg         ring_pready,
  output reg         ring_pslverr,

  output wire [15:0] ring_out_data,
  output wire        ring_out_valid,
  output wire        ring_out_last,
  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  input  wire        ring_in_last,

  output wire        reg_valid,
  output wire        reg_write,
  output wire [10:0] reg_address,
  output wire [31:0] reg_write_data,
  input  wire        reg_done,
  input  wire [31:0] reg_read_data
);

  localparam IDLE = 2'd0;
  localparam SEND = 2'd1;
  localparam WAIT = 2'd2;
  localparam DONE = 2'd3;

  reg [1:0]  state;
  reg [2:0]  access_node;
  reg        access_write;
  reg [10:0] access_address;
  reg [31:0] access_data;
  reg [3:0]  access_tag;
  reg [1:0]  send_index;
  reg [9:0]  timer;

  reg [15:0] master_data;
  reg        master_valid;
  reg        master_last;

  // Response parser
  reg        at_header;
  reg        collecting;
  reg        collect_high;
  reg        response_error;

  wire header_match = state == WAIT && at_header && ring_in_valid && ring_in_data[15]
                      && ring_in_data[14] == access_write && ring_in_data[13:11] == access_node
                      && ring_in_data[10:7] == access_tag;

  wire write_answer = header_match && access_write;
  wire read_answer  = state == WAIT && collecting && ring_in_valid && !collect_high;
  wire timed_out    = state == WAIT && timer == 10'd1023;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      at_header <= 1'b1;
    end else if (ring_in_valid) begin
      at_header <= ring_in_last;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      collecting     <= 1'b0;
      collect_high   <= 1'b0;
      response_error <= 1'b0;
    end else if (state != WAIT) begin
      collecting <= 1'b0;
    end else if (header_match && !access_write) begin
      collecting     <= 1'b1;
      collect_high   <= 1'b1;
      response_error <= ring_in_data[6];
    end else if (collecting && ring_in_valid) begin
      collect_high <= 1'b0;
      collecting   <= collect_high;
    end
  end

  // Access sequence
  wire start      = state == IDLE && ring_psel;
  wire node_valid = ring_paddr[15:13] != 3'd7;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      state        <= IDLE;
      access_tag   <= 4'd0;
      send_index   <= 2'd0;
      timer        <= 10'd0;
      ring_pready  <= 1'b0;
      ring_pslverr <= 1'b0;
      ring_prdata  <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            ring_prdata <= 32'd0;
            if (node_valid) begin
              state      <= SEND;
              access_tag <= access_tag + 4'd1;
              send_index <= 2'd0;
              timer      <= 10'd0;
            end else begin
              state        <= DONE;
              ring_pready  <= 1'b1;
              ring_pslverr <= 1'b1;
            end
          end
        end

        SEND: begin
          timer      <= timer + 10'd1;
          send_index <= send_index + 2'd1;
          if (send_index == 2'd3 || (send_index == 2'd1 && !access_write)) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 10'd1;
          if (write_answer) begin
            state        <= DONE;
            ring_pready  <= 1'b1;
            ring_pslverr <= ring_in_data[6];
          end else if (read_answer) begin
            state        <= DONE;
            ring_pready  <= 1'b1;
            ring_pslverr <= response_error;
            ring_prdata  <= response_error ? 32'd0 : ring_prdata | {16'd0, ring_in_data};
          end else if (timed_out) begin
            state        <= DONE;
            ring_pready  <= 1'b1;
            ring_pslverr <= 1'b1;
            ring_prdata  <= 32'd0;
          end else if (collecting && ring_in_valid) begin
            ring_prdata[31:16] <= ring_in_data;
          end
        end

        default: begin
          if (ring_psel && ring_penable) begin
            state        <= IDLE;
            ring_pready  <= 1'b0;
            ring_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  wire access_clock;

  cfw_clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always @(posedge access_clock) begin
    access_node    <= ring_paddr[15:13];
    access_write   <= ring_pwrite;
    access_address <= ring_paddr[12:2];
    access_data    <= ring_pwdata;
  end

  // Request flits
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      master_valid <= 1'b0;
      master_last  <= 1'b0;
    end else begin
      master_valid <= state == SEND;
      master_last  <= state == SEND && (send_index == 2'd3 || (send_index == 2'd1 && !access_write));
    end
  end

  always @(posedge ring_clk) begin
    case (send_index)
      2'd0:    master_data <= {1'b0, access_write, access_node, access_tag, 7'd0};
      2'd1:    master_data <= {3'd0, access_address, 2'd0};
      2'd2:    master_data <= access_data[31:16];
      default: master_data <= access_data[15:0];
    endcase
  end

  // Node 6: the top registers
  cfw_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .node_id        (3'd6),
    .ring_in_data   (master_data),
    .ring_in_valid  (master_valid),
    .ring_in_last   (master_last),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

endmodule

// Register ring node

module cfw_ring_node (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire [2:0]  node_id,

  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  input  wire        ring_in_last,
  output reg  [15:0] ring_out_data,
  output reg         ring_out_valid,
  output reg         ring_out_last,

  output reg         reg_valid,
  output reg         reg_write,
  output reg  [10:0] reg_address,
  output reg  [31:0] reg_write_data,
  input  wire        reg_done,
  input  wire [31:0] reg_read_data
);

  localparam IDLE = 2'd0;
  localparam HOLD = 2'd1;
  localparam WAIT = 2'd2;

  // Ring-side copy of the core reset
  wire core_held;

  cfw_reset_sync u_core_reset_copy (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_held)
  );

  // Handshake crossings
  reg  request_level;
  reg  acknowledge_level;
  wire request_seen;
  wire acknowledge_seen;

  cfw_sync u_request_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (request_level),
    .q     (request_seen)
  );

  cfw_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // Ring-side state
  reg        at_header;
  reg        taking;
  reg [1:0]  take_index;
  reg [1:0]  state;
  reg        request_write;
  reg [3:0]  request_tag;
  reg [10:0] request_address;
  reg [31:0] request_data;
  reg        response_pending;
  reg        response_error;
  reg [31:0] response_data;
  reg        sending;
  reg [1:0]  send_index;
  reg [31:0] read_hold;

  wire busy = taking || state != IDLE || response_pending || sending;

  wire header_for_node = at_header && !ring_in_data[15] && ring_in_data[13:11] == node_id;
  wire take_header     = ring_in_valid && header_for_node && !busy;
  wire take_flit       = take_header || (ring_in_valid && taking);
  wire take_end        = take_flit && ring_in_last;
  wire forward_valid   = ring_in_valid && !take_flit;

  // Flits that arrive while the response goes out
  reg [16:0] queue [0:3];
  reg [1:0]  queue_head;
  reg [1:0]  queue_tail;
  reg [2:0]  queue_count;

  wire queue_pop  = !sending && queue_count != 3'd0;
  wire queue_push = forward_valid && (sending || queue_count != 3'd0);
  wire send_start = !sending && queue_count == 3'd0 && response_pending && at_header && !ring_in_valid;

  // Track packet boundaries at the input
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      at_header <= 1'b1;
    end else if (ring_in_valid) begin
      at_header <= ring_in_last;
    end
  end

  // Take a request off the ring
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      taking     <= 1'b0;
      take_index <= 2'd0;
    end else if (take_flit) begin
      taking     <= !ring_in_last;
      take_index <= take_index + 2'd1;
      if (ring_in_last) begin
        take_index <= 2'd0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (take_header) begin
      request_write <= ring_in_data[14];
      request_tag   <= ring_in_data[10:7];
    end
    if (take_flit && !take_header) begin
      case (take_index)
        2'd1: request_address     <= ring_in_data[12:2];
        2'd2: request_data[31:16] <= ring_in_data;
        default: request_data[15:0] <= ring_in_data;
      endcase
    end
  end

  // Request handshake and response
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      state            <= IDLE;
      request_level    <= 1'b0;
      response_pending <= 1'b0;
      response_error   <= 1'b0;
      response_data    <= 32'd0;
    end else begin
      if (send_start) begin
        response_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take_end) begin
            if (core_held) begin
              response_pending <= 1'b1;
              response_error   <= 1'b1;
              response_data    <= 32'd0;
            end else if (acknowledge_seen) begin
              state <= HOLD;
            end else begin
              state         <= WAIT;
              request_level <= 1'b1;
            end
          end
        end

        // Wait for the previous acknowledge to fall
        HOLD: begin
          if (core_held) begin
            state            <= IDLE;
            response_pending <= 1'b1;
            response_error   <= 1'b1;
            response_data    <= 32'd0;
          end else if (!acknowledge_seen) begin
            state         <= WAIT;
            request_level <= 1'b1;
          end
        end

        WAIT: begin
          if (core_held) begin
            state            <= IDLE;
            request_level    <= 1'b0;
            response_pending <= 1'b1;
            response_error   <= 1'b1;
            response_data    <= 32'd0;
          end else if (acknowledge_seen) begin
            state            <= IDLE;
            request_level    <= 1'b0;
            response_pending <= 1'b1;
            response_error   <= 1'b0;
            response_data    <= request_write ? 32'd0 : read_hold;
          end
        end

        default: begin
          state         <= IDLE;
          request_level <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {ring_in_last, ring_in_data};
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Response flits
  wire [15:0] response_header = {1'b1, request_write, node_id, request_tag, response_error, 6'd0};
  reg  [15:0] send_flit;

  always @(*) begin
    case (send_index)
      2'd0:    send_flit = response_header;
      2'd1:    send_flit = response_data[31:16];
      default: send_flit = response_data[15:0];
    endcase
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      sending    <= 1'b0;
      send_index <= 2'd0;
    end else if (send_start) begin
      sending    <= !request_write;
      send_index <= 2'd1;
    end else if (sending) begin
      sending    <= send_index != 2'd2;
      send_index <= send_index == 2'd2 ? 2'd0 : send_index + 2'd1;
    end
  end

  // Output register
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_last  <= 1'b0;
    end else if (send_start) begin
      ring_out_valid <= 1'b1;
      ring_out_last  <= request_write;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_last  <= send_index == 2'd2;
    end else if (queue_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_last  <= queue[queue_head][16];
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_last  <= ring_in_last;
    end
  end

  always @(posedge ring_clk) begin
    if (send_start) begin
      ring_out_data <= response_header;
    end else if (sending) begin
      ring_out_data <= send_flit;
    end else if (queue_pop) begin
      ring_out_data <= queue[queue_head][15:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Core side: one access for each rise of the request
  reg armed;
  reg accessing;
  reg abandoned;

  always @(posedge core_clk) begin
    if (core_reset) begin
      armed             <= 1'b0;
      accessing         <= 1'b0;
      abandoned         <= 1'b0;
      acknowledge_level <= 1'b0;
      reg_valid         <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (armed && request_seen && !accessing && !acknowledge_level) begin
        armed     <= 1'b0;
        accessing <= 1'b1;
        abandoned <= 1'b0;
        reg_valid <= 1'b1;
      end

      // Drop the answer when a ring reset withdrew the request meanwhile
      if (accessing && !request_seen) begin
        abandoned <= 1'b1;
      end
      if (accessing && reg_done) begin
        accessing         <= 1'b0;
        acknowledge_level <= request_seen && !abandoned;
      end
      if (acknowledge_level && !request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (armed && request_seen && !accessing && !acknowledge_level) begin
      reg_write      <= request_write;
      reg_address    <= request_address;
      reg_write_data <= request_data;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_hold <= 32'd0;
    end else if (accessing && reg_done) begin
      read_hold <= reg_read_data;
    end
  end

endmodule

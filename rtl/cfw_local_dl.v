// Local downlink packer
module cfw_local_dl (
  input              core_clk,
  input              path_reset,
  input              scan_en,

  input              rx_valid,
  input      [31:0]  rx_data,
  input      [1:0]   rx_count,
  input              rx_first,
  input              rx_last,
  input              rx_bad,

  input              decision_valid,
  input      [1:0]   decision_action,
  input      [5:0]   decision_index,

  output reg [127:0] local_dl_tdata,
  output reg [15:0]  local_dl_tkeep,
  output reg         local_dl_tlast,
  output reg [7:0]   local_dl_tuser,
  output reg         local_dl_tvalid,
  input              local_dl_tready,

  output reg         ev_dl_frame,
  output reg         ev_dl_truncated
);

  localparam DEPTH = 16;
  localparam WORD  = 153;

  localparam [1:0] FRAME_UNDECIDED = 2'd0;
  localparam [1:0] FRAME_LOCAL     = 2'd1;
  localparam [1:0] FRAME_DROP      = 2'd2;

  // line packer
  reg [127:0] pack_data;
  reg [1:0]   pack_lane;
  reg         pack_full;
  reg [3:0]   pack_bytes;
  reg         pack_last;
  reg         pack_bad;

  // line held for the decision
  reg         hold_valid;
  reg [127:0] hold_data;
  reg [3:0]   hold_bytes;
  reg         hold_last;
  reg         hold_bad;

  reg [1:0]   frame_state;
  reg [5:0]   frame_index;
  reg         frame_open;
  reg         frame_closed;

  reg [4:0]   write_pointer;

  reg  [4:0]  used;
  reg  [15:0] read_select;

  // decision for the frame being received
  wire decide_local = decision_valid & (decision_action == 2'd1) & (frame_state == FRAME_UNDECIDED);
  wire decide_other = decision_valid & (decision_action != 2'd1) & (frame_state == FRAME_UNDECIDED);
  wire is_local     = (frame_state == FRAME_LOCAL) | decide_local;
  wire is_dropped   = (frame_state == FRAME_DROP) | decide_other;

  // one line a cycle leaves the hold register
  wire hold_leave = hold_valid & (is_local | is_dropped);
  wire pack_move  = pack_full & ~hold_valid;

  // fill rules: an open frame always leaves one entry for its end
  wire line_write  = hold_leave & is_local & ~frame_closed;
  wire fits_normal = used <= 5'd14;
  wire fits_last   = used <= 5'd15;
  wire write_plain = line_write & (hold_last ? fits_last : fits_normal);
  wire write_mark  = line_write & ~write_plain & fits_last;
  wire write_none  = line_write & ~fits_last;
  wire write_entry = write_plain | write_mark;

  reg  [15:0]     hold_keep;
  integer         lane;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1)
      hold_keep[lane] = ~(hold_last | write_mark) | (lane <= hold_bytes);
  end

  wire [5:0]      frame_index_now = decide_local ? decision_index : frame_index;
  wire [WORD-1:0] entry_data = {frame_index_now, write_mark, hold_bad & hold_last & ~write_mark,
                                hold_last | write_mark, hold_keep, hold_data};

  wire [1:0] lane_now = pack_lane;
  integer    pack_slot;

  always @(posedge core_clk) begin
    if (path_reset) begin
      pack_data   <= 128'd0;
      pack_lane   <= 2'd0;
      pack_full   <= 1'b0;
      pack_bytes  <= 4'd0;
      pack_last   <= 1'b0;
      pack_bad    <= 1'b0;
      hold_valid  <= 1'b0;
      hold_data   <= 128'd0;
      hold_bytes  <= 4'd0;
      hold_last   <= 1'b0;
      hold_bad    <= 1'b0;
    end else begin
      // move a complete line toward the FIFO
      if (pack_move) begin
        hold_valid <= 1'b1;
        hold_data  <= pack_data;
        hold_bytes <= pack_bytes;
        hold_last  <= pack_last;
        hold_bad   <= pack_bad;
      end else if (hold_leave)
        hold_valid <= 1'b0;
      if (pack_move)
        pack_full <= 1'b0;

      // place the beat in its lane
      if (rx_valid) begin
        // Write each lane at a fixed offset. A variable offset reaches Yosys as a
        // negative shift, which Verilator then simulates as no shift at all.
        for (pack_slot = 0; pack_slot < 4; pack_slot = pack_slot + 1)
          if (lane_now == pack_slot[1:0])
            pack_data[32*pack_slot +: 32] <= rx_data;
        pack_lane  <= pack_lane + 2'd1;
        pack_bytes <= {lane_now, rx_count};
        pack_last  <= rx_last;
        pack_bad   <= rx_bad;
        if (rx_last | (pack_lane == 2'd3))
          pack_full <= 1'b1;
        if (rx_last)
          pack_lane <= 2'd0;
      end
    end
  end

  // frame state
  always @(posedge core_clk) begin
    if (path_reset) begin
      frame_state     <= FRAME_DROP;
      frame_index     <= 6'd0;
      frame_open      <= 1'b0;
      frame_closed    <= 1'b0;
      ev_dl_frame     <= 1'b0;
      ev_dl_truncated <= 1'b0;
    end else begin
      ev_dl_frame     <= (write_plain & hold_last) | write_mark;
      ev_dl_truncated <= write_mark | (write_none & ~frame_open);

      if (decide_local) begin
        frame_state <= FRAME_LOCAL;
        frame_index <= decision_index;
      end else if (decide_other)
        frame_state <= FRAME_DROP;

      if (write_plain)
        frame_open <= ~hold_last;
      if (write_mark | write_none)
        frame_closed <= 1'b1;

      if (rx_valid & rx_first) begin
        frame_state  <= FRAME_UNDECIDED;
        frame_open   <= 1'b0;
        frame_closed <= 1'b0;
      end
    end
  end

  // line storage
  wire [DEPTH*WORD-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire            entry_clock;
      reg  [WORD-1:0] entry;

      cfw_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_entry & (write_pointer[3:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= entry_data;

      assign entries[WORD*index +: WORD] = entry;
    end
  endgenerate

  // port register
  wire            out_free  = ~local_dl_tvalid | local_dl_tready;
  wire            out_load  = out_free & (used != 5'd0);
  reg [WORD-1:0] head;
  integer        slot;

  always @* begin
    head = {WORD{1'b0}};
    for (slot = 0; slot < DEPTH; slot = slot + 1)
      head = head | (entries[WORD*slot +: WORD] & {WORD{read_select[slot]}});
  end

  always @(posedge core_clk) begin
    if (path_reset) begin
      write_pointer   <= 5'd0;
      read_select     <= 16'd1;
      used            <= 5'd0;
      local_dl_tvalid <= 1'b0;
      local_dl_tdata  <= 128'd0;
      local_dl_tkeep  <= 16'd0;
      local_dl_tlast  <= 1'b0;
      local_dl_tuser  <= 8'd0;
    end else begin
      if (write_entry)
        write_pointer <= write_pointer + 5'd1;
      used <= used + {4'd0, write_entry} - {4'd0, out_load};
      if (out_load) begin
        read_select  <= {read_select[14:0], read_select[15]};
      end
      if (out_free) begin
        local_dl_tvalid <= out_load;
        local_dl_tdata  <= head[127:0];
        local_dl_tkeep  <= head[143:128];
        // tlast follows tvalid, so that it is known from reset on (design review R4)
        local_dl_tlast  <= head[144] & out_load;
        local_dl_tuser  <= {head[146], head[145], head[152:147]};
      end
    end
  end

endmodule

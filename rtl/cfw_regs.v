// Slice registers

module cfw_regs #(
  parameter MATCH_ENTRIES = 32
) (
  input  wire                       core_clk,
  input  wire                       core_reset,
  input  wire [2:0]                 slice_id,
  input  wire                       path_reset,

  input  wire                       reg_valid,
  input  wire                       reg_write,
  input  wire [10:0]                reg_address,
  input  wire [31:0]                reg_write_data,
  output reg                        reg_done,
  output reg  [31:0]                reg_read_data,

  output wire [17*MATCH_ENTRIES-1:0] cfg_match_key,
  output wire [17*MATCH_ENTRIES-1:0] cfg_match_mask,
  output wire [2*MATCH_ENTRIES-1:0]  cfg_match_action,
  output wire [MATCH_ENTRIES-1:0]    cfg_match_enable,
  output reg                        cfg_gate_enable,
  output wire [8*32-1:0]            cfg_gcl_interval,
  output wire [8*17-1:0]            cfg_gcl_mask,
  output reg  [31:0]                cfg_gcl_cycle,
  output reg  [3:0]                 cfg_gcl_length,
  output reg  [63:0]                cfg_gcl_base,
  output wire [16*10-1:0]           cfg_queue_line_base,
  output wire [16*11-1:0]           cfg_queue_line_count,
  output wire [16*7-1:0]            cfg_queue_desc_base,
  output wire [16*8-1:0]            cfg_queue_desc_count,
  output reg  [29:0]                cfg_head_limit,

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

  localparam CHUNKS   = (MATCH_ENTRIES + 7) / 8;
  localparam COUNTERS = 15;

  localparam REGION_NONE    = 3'd0;
  localparam REGION_MISC    = 3'd1;
  localparam REGION_MATCH   = 3'd2;
  localparam REGION_QUEUE   = 3'd3;
  localparam REGION_QSTATUS = 3'd4;
  localparam REGION_GCL     = 3'd5;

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

  // Address regions
  wire in_misc    = request_address[10:5] == 6'd0;
  wire in_match   = request_address[10:4] >= 7'd4 && request_address[10:4] < 7'd4 + CHUNKS[6:0];
  wire in_queue   = request_address[10:5] == 6'd8;
  wire in_qstatus = request_address[10:4] == 7'h12;
  wire in_gcl     = request_address[10:4] == 7'h14 || request_address[10:2] == 9'h58;

  // Control registers
  always @(posedge core_clk) begin
    if (core_reset) begin
      cfg_gate_enable <= 1'b0;
      cfg_head_limit  <= 30'd1000000;
      cfg_gcl_cycle   <= 32'd0;
      cfg_gcl_length  <= 4'd1;
      cfg_gcl_base    <= 64'd0;
    end else if (write_strobe) begin
      if (request_address == 11'h001) begin
        cfg_gate_enable <= request_data[0];
      end
      if (request_address == 11'h003) begin
        cfg_head_limit <= request_data[29:0];
      end
      if (request_address == 11'h160) begin
        cfg_gcl_cycle <= request_data;
      end
      if (request_address == 11'h161) begin
        cfg_gcl_length <= request_data[3:0];
      end
      if (request_address == 11'h162) begin
        cfg_gcl_base[31:0] <= request_data;
      end
      if (request_address == 11'h163) begin
        cfg_gcl_base[63:32] <= request_data;
      end
    end
  end

  // Match table
  wire [64*8*CHUNKS-1:0] match_words;

  genvar i;
  generate
    for (i = 0; i < 8 * CHUNKS; i = i + 1) begin : g_match
      if (i < MATCH_ENTRIES) begin : g_entry
        reg [16:0] key;
        reg [16:0] mask;
        reg [1:0]  action;
        reg        enable;

        always @(posedge core_clk) begin
          if (core_reset) begin
            key    <= 17'd0;
            mask   <= 17'd0;
            action <= 2'd0;
            enable <= 1'b0;
          end else if (write_strobe) begin
            if (request_address == 11'h040 + 2 * i) begin
              key <= request_data[16:0];
            end
            if (request_address == 11'h041 + 2 * i) begin
              mask   <= request_data[16:0];
              action <= request_data[25:24];
              enable <= request_data[31];
            end
          end
        end

        assign cfg_match_key[17*i +: 17]   = key;
        assign cfg_match_mask[17*i +: 17]  = mask;
        assign cfg_match_action[2*i +: 2]  = action;
        assign cfg_match_enable[i]         = enable;
        assign match_words[64*i +: 64]     = {enable, 5'd0, action, 7'd0, mask, 15'd0, key};
      end else begin : g_pad
        assign match_words[64*i +: 64] = 64'd0;
      end
    end
  endgenerate

  // Queue regions
  wire [32*32-1:0] queue_words;
  wire [16*32-1:0] qstatus_words;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_queue
      reg [9:0]  line_base;
      reg [10:0] line_count;
      reg [6:0]  desc_base;
      reg [7:0]  desc_count;

      always @(posedge core_clk) begin
        if (core_reset) begin
          line_base  <= 10'd64 * i;
          line_count <= 11'd64;
          desc_base  <= 7'd8 * i;
          desc_count <= 8'd8;
        end else if (write_strobe) begin
          if (request_address == 11'h100 + 2 * i) begin
            line_base  <= request_data[9:0];
            line_count <= request_data[26:16];
          end
          if (request_address == 11'h101 + 2 * i) begin
            desc_base  <= request_data[6:0];
            desc_count <= request_data[23:16];
          end
        end
      end

      assign cfg_queue_line_base[10*i +: 10]  = line_base;
      assign cfg_queue_line_count[11*i +: 11] = line_count;
      assign cfg_queue_desc_base[7*i +: 7]    = desc_base;
      assign cfg_queue_desc_count[8*i +: 8]   = desc_count;
      assign queue_words[64*i +: 64]          = {8'd0, desc_count, 9'd0, desc_base, 5'd0, line_count, 6'd0, line_base};
      assign qstatus_words[32*i +: 32]        = {sts_queue_head[i], 7'd0, sts_queue_descs[8*i +: 8], 5'd0, sts_queue_lines[11*i +: 11]};
    end
  endgenerate

  // Gate control list
  wire [16*32-1:0] gcl_words;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_gcl
      reg [31:0] interval;
      reg [16:0] gates;

      always @(posedge core_clk) begin
        if (core_reset) begin
          interval <= 32'd0;
          gates    <= 17'd0;
        end else if (write_strobe) begin
          if (request_address == 11'h140 + 2 * i) begin
            interval <= request_data;
          end
          if (request_address == 11'h141 + 2 * i) begin
            gates <= request_data[16:0];
          end
        end
      end

      assign cfg_gcl_interval[32*i +: 32] = interval;
      assign cfg_gcl_mask[17*i +: 17]     = gates;
      assign gcl_words[64*i +: 64]        = {15'd0, gates, interval};
    end
  endgenerate

  // Event counters
  wire [COUNTERS-1:0] events = {
    ev_ptp_update, ev_head_expired, ev_ul_sent, ev_ul_fragment, ev_ul_drop,
    ev_ul_packet, ev_dl_truncated, ev_dl_frame, ev_discard, ev_transit_cut,
    ev_transit_drop, ev_transit_frame, ev_rx_fragment, ev_rx_fcs_error, ev_rx_frame
  };

  reg  [COUNTERS-1:0]    events_seen;
  wire [32*COUNTERS-1:0] counter_words;

  always @(posedge core_clk) begin
    if (core_reset) begin
      events_seen <= {COUNTERS{1'b0}};
    end else begin
      events_seen <= events;
    end
  end

  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
      reg [31:0] count;

      always @(posedge core_clk) begin
        if (core_reset) begin
          count <= 32'd0;
        end else if (events_seen[i]) begin
          count <= count + 32'd1;
        end
      end

      assign counter_words[32*i +: 32] = count;
    end
  endgenerate

  // Read, first level: one word for each group
  reg [31:0] misc_word;

  always @(*) begin
    case (request_address[4:0])
      5'h00:   misc_word = {16'h4346, 5'd0, slice_id, 8'h01};
      5'h01:   misc_word = {31'd0, cfg_gate_enable};
      5'h02:   misc_word = {25'd0, sts_gate_entry, 2'd0, sts_gate_running, path_reset};
      5'h03:   misc_word = {2'd0, cfg_head_limit};
      5'h10:   misc_word = counter_words[32*0 +: 32];
      5'h11:   misc_word = counter_words[32*1 +: 32];
      5'h12:   misc_word = counter_words[32*2 +: 32];
      5'h13:   misc_word = counter_words[32*3 +: 32];
      5'h14:   misc_word = counter_words[32*4 +: 32];
      5'h15:   misc_word = counter_words[32*5 +: 32];
      5'h16:   misc_word = counter_words[32*6 +: 32];
      5'h17:   misc_word = counter_words[32*7 +: 32];
      5'h18:   misc_word = counter_words[32*8 +: 32];
      5'h19:   misc_word = counter_words[32*9 +: 32];
      5'h1A:   misc_word = counter_words[32*10 +: 32];
      5'h1B:   misc_word = counter_words[32*11 +: 32];
      5'h1C:   misc_word = counter_words[32*12 +: 32];
      5'h1D:   misc_word = counter_words[32*13 +: 32];
      5'h1E:   misc_word = counter_words[32*14 +: 32];
      default: misc_word = 32'd0;
    endcase
  end

  reg [31:0]          read_misc;
  reg [32*CHUNKS-1:0] read_chunks;
  reg [31:0]          read_queue;
  reg [31:0]          read_qstatus;
  reg [31:0]          read_gcl;
  reg [2:0]           read_region;
  reg [2:0]           read_chunk;
  reg                 read_valid;

  wire [31:0] gcl_global_word = request_address[1:0] == 2'd0 ? cfg_gcl_cycle :
                                request_address[1:0] == 2'd1 ? {28'd0, cfg_gcl_length} :
                                request_address[1:0] == 2'd2 ? cfg_gcl_base[31:0] :
                                                               cfg_gcl_base[63:32];

  wire [2:0] chunk_offset = request_address[6:4] - 3'd4;

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  integer c;

  always @(posedge core_clk) begin
    if (request_valid) begin
      read_misc    <= misc_word;
      read_queue   <= queue_words[32*request_address[4:0] +: 32];
      read_qstatus <= qstatus_words[32*request_address[3:0] +: 32];
      read_gcl     <= request_address[5] ? gcl_global_word : gcl_words[32*request_address[3:0] +: 32];
      read_chunk   <= chunk_offset;
      for (c = 0; c < CHUNKS; c = c + 1) begin
        read_chunks[32*c +: 32] <= match_words[512*c + 32*request_address[3:0] +: 32];
      end

      if (request_write) begin
        read_region <= REGION_NONE;
      end else if (in_misc) begin
        read_region <= REGION_MISC;
      end else if (in_match) begin
        read_region <= REGION_MATCH;
      end else if (in_queue) begin
        read_region <= REGION_QUEUE;
      end else if (in_qstatus) begin
        read_region <= REGION_QSTATUS;
      end else if (in_gcl) begin
        read_region <= REGION_GCL;
      end else begin
        read_region <= REGION_NONE;
      end
    end
  end

  // Read, second level: the group
  always @(posedge core_clk) begin
    if (core_reset) begin
      reg_done      <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_done <= read_valid;
      if (read_valid) begin
        case (read_region)
          REGION_MISC:    reg_read_data <= read_misc;
          REGION_MATCH:   reg_read_data <= read_chunks[32*read_chunk +: 32];
          REGION_QUEUE:   reg_read_data <= read_queue;
          REGION_QSTATUS: reg_read_data <= read_qstatus;
          REGION_GCL:     reg_read_data <= read_gcl;
          default:        reg_read_data <= 32'd0;
        endcase
      end
    end
  end

endmodule

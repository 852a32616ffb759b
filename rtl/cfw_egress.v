// MAC transmit path
module cfw_egress (
  input             core_clk,
  input             path_reset,
  input      [47:0] timebase,

  input             merge_valid,
  input      [31:0] merge_data,
  input      [1:0]  merge_count,
  input             merge_first,
  input             merge_last,
  input             merge_bad,
  input             merge_ptp,
  input             merge_vlan,
  input             merge_cut,
  input             merge_local,
  input      [3:0]  merge_index,
  output            egress_take,

  input             record_valid,
  input             record_head_update,
  input      [63:0] record_head_correction,
  input      [63:0] record_head_time,
  output reg        record_pop,

  output     [31:0] mac_tx_tdata,
  output     [3:0]  mac_tx_tkeep,
  output            mac_tx_tlast,
  output            mac_tx_tvalid,
  input             mac_tx_tready,
  output            egress_empty,

  output reg        tx_local_done,
  output reg        ev_transit_frame,
  output reg        ev_ptp_update
);

  // timebase register, extended by a wrap count to 64 bits
  reg [47:0] time_now;
  reg [15:0] time_epoch;

  always @(posedge core_clk) begin
    time_now <= timebase;
  end

  always @(posedge core_clk) begin
    if (path_reset)
      time_epoch <= 16'd0;
    else if (time_now[47] & ~timebase[47])
      time_epoch <= time_epoch + 16'd1;
  end

  // pipeline registers
  reg        ptp_valid;
  reg [31:0] ptp_data;
  reg [1:0]  ptp_count;
  reg        ptp_first;
  reg        ptp_last;
  reg        ptp_bad;
  reg        ptp_cut;
  reg        ptp_local;
  reg        ptp_update;
  reg [31:0] ptp_term [1:4];

  reg        fcs_valid;
  reg [31:0] fcs_data;
  reg [1:0]  fcs_count;
  reg        fcs_first;
  reg        fcs_last;
  reg        fcs_local;
  reg        fcs_update;
  reg [3:0]  fcs_lane;
  reg [7:0]  fcs_index;
  reg        fcs_invert;
  reg [31:0] crc;

  reg        out_valid;
  reg [31:0] out_data;
  reg [3:0]  out_keep;
  reg        out_last;
  reg        out_local;
  reg        out_update;

  reg        skid_valid;
  reg [31:0] skid_data;
  reg [3:0]  skid_keep;
  reg        skid_last;
  reg        skid_first;
  reg        skid_local;
  reg        skid_update;

  // stage handshakes
  wire port_ready   = ~skid_valid;
  wire out_free     = ~out_valid | mac_tx_tready;
  wire fcs_move     = fcs_valid & port_ready;
  wire fcs_can_load = ~fcs_valid | port_ready;
  wire fcs_fire     = ptp_valid & (ptp_last | merge_valid) & fcs_can_load;
  wire ptp_can_load = ~ptp_valid | fcs_fire;

  // residence sum: correction + transmit time - receive time
  localparam [1:0] SUM_IDLE  = 2'd0;
  localparam [1:0] SUM_WAIT  = 2'd1;
  localparam [1:0] SUM_HALF  = 2'd2;
  localparam [1:0] SUM_READY = 2'd3;

  reg [1:0]  sum_phase;
  reg [63:0] transmit_time;
  reg [16:0] block_low;
  reg [50:0] block_plain;
  reg [50:0] block_carry;
  reg [63:0] corrected;

  wire [63:0] add_sum   = record_head_correction ^ transmit_time ^ ~record_head_time;
  wire [63:0] add_major = (record_head_correction & transmit_time)
                        | (record_head_correction & ~record_head_time)
                        | (transmit_time & ~record_head_time);
  wire [63:0] add_carry = {add_major[62:0], 1'b1};

  // 16-bit blocks, the upper three both without and with a carry in
  wire [16:0] sum_block [0:3];
  wire [16:0] sum_block_carry [1:3];

  genvar block;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      assign sum_block[block] = {1'b0, add_sum[16*block +: 16]} + {1'b0, add_carry[16*block +: 16]};
      if (block > 0) begin : g_carry
        wire [17:0] with_carry = {1'b0, add_sum[16*block +: 16], 1'b1} + {1'b0, add_carry[16*block +: 16], 1'b1};
        assign sum_block_carry[block] = with_carry[17:1];
      end
    end
  endgenerate

  // select the upper blocks by the carries
  wire        carry_16 = block_low[16];
  wire [16:0] block_1  = carry_16 ? block_carry[16:0]  : block_plain[16:0];
  wire [16:0] block_2  = block_1[16] ? block_carry[33:17] : block_plain[33:17];
  wire [16:0] block_3  = block_2[16] ? block_carry[50:34] : block_plain[50:34];

  wire load_first = out_free & (skid_valid ? skid_first : (fcs_move & fcs_first));
  wire sum_start  = (sum_phase == SUM_WAIT) & record_valid;

  always @(posedge core_clk) begin
    if (path_reset) begin
      sum_phase     <= SUM_IDLE;
      transmit_time <= 64'd0;
      block_low     <= 17'd0;
      block_plain   <= 51'd0;
      block_carry   <= 51'd0;
      corrected     <= 64'd0;
    end else begin
      if (load_first)
        transmit_time <= {time_epoch, time_now};
      if (sum_start) begin
        block_low   <= sum_block[0];
        block_plain <= {sum_block[3], sum_block[2], sum_block[1]};
        block_carry <= {sum_block_carry[3], sum_block_carry[2], sum_block_carry[1]};
      end
      if (sum_phase == SUM_HALF)
        corrected <= {block_3[15:0], block_2[15:0], block_1[15:0], block_low[15:0]};
      if (load_first)
        sum_phase <= SUM_WAIT;
      else if (sum_start)
        sum_phase <= SUM_HALF;
      else if (sum_phase == SUM_HALF)
        sum_phase <= SUM_READY;
    end
  end

  // PTP stage: frame position and correctionField update
  reg       frame_record;
  reg       frame_vlan;
  reg       frame_popped;
  reg       frame_apply;

  wire [3:0] beat_index = merge_index;
  wire       at_four    = beat_index == 4'd4;
  wire       record_now = (at_four & merge_ptp) | (frame_record & ~merge_first);
  wire       vlan_now   = at_four ? merge_vlan : frame_vlan;
  wire       cf_first   = ~merge_cut & (beat_index == (vlan_now ? 4'd6 : 4'd5));
  wire       pending    = record_now & ~(frame_popped & ~merge_first);
  wire       need_sum   = pending & cf_first;
  wire       need_head  = pending & merge_last;
  wire       ptp_ok     = ~(need_sum & (sum_phase != SUM_READY)) & ~(need_head & ~record_valid);
  wire       ptp_fire   = merge_valid & ptp_ok & ptp_can_load;

  // correctionField beats never carry the first or the fourth beat, so the patch uses frame state only
  wire       patch_open  = frame_record & ~merge_cut;
  wire       patch_first = patch_open & ~frame_popped & record_head_update
                         & (merge_index == (frame_vlan ? 4'd6 : 4'd5));
  wire       patch_middle = patch_open & frame_apply & (merge_index == (frame_vlan ? 4'd7 : 4'd6));
  wire       patch_last   = patch_open & frame_apply & (merge_index == (frame_vlan ? 4'd8 : 4'd7));

  wire take_record = ptp_fire & pending & (cf_first | merge_last);

  assign egress_take = ptp_fire;

  reg [31:0] updated_data;

  always @* begin
    updated_data = merge_data;
    if (patch_first) begin
      updated_data[23:16] = corrected[63:56];
      updated_data[31:24] = corrected[55:48];
    end
    if (patch_middle) begin
      updated_data[7:0]   = corrected[47:40];
      updated_data[15:8]  = corrected[39:32];
      updated_data[23:16] = corrected[31:24];
      updated_data[31:24] = corrected[23:16];
    end
    if (patch_last) begin
      updated_data[7:0]  = corrected[15:8];
      updated_data[15:8] = corrected[7:0];
    end
  end

  always @(posedge core_clk) begin
    if (path_reset) begin
      frame_record  <= 1'b0;
      frame_vlan    <= 1'b0;
      frame_popped  <= 1'b0;
      frame_apply   <= 1'b0;
      record_pop    <= 1'b0;
    end else begin
      record_pop    <= take_record;
      if (ptp_fire) begin
        if (merge_first) begin
          frame_record <= 1'b0;
          frame_popped <= 1'b0;
          frame_apply  <= 1'b0;
        end
        if (at_four) begin
          frame_record <= merge_ptp;
          frame_vlan   <= merge_vlan;
        end
        if (take_record) begin
          frame_popped <= 1'b1;
          frame_apply  <= need_sum & record_head_update;
        end
      end
    end
  end

  // data terms of the CRC, formed ahead of the CRC loop
  wire [31:0] data_term [1:4];

  genvar bytes;
  generate
    for (bytes = 1; bytes <= 4; bytes = bytes + 1) begin : g_term
      cfw_crc32 #(.BYTES(bytes)) u_data (.crc(32'd0), .data(updated_data[8*bytes-1:0]), .next(data_term[bytes]));
    end
  endgenerate

  integer term;

  always @(posedge core_clk) begin
    if (path_reset) begin
      ptp_valid <= 1'b0;
      ptp_data  <= 32'd0;
      ptp_count <= 2'd0;
      ptp_first <= 1'b0;
      ptp_last  <= 1'b0;
      ptp_bad   <= 1'b0;
      ptp_cut   <= 1'b0;
      ptp_local <= 1'b0;
      ptp_update <= 1'b0;
      for (term = 1; term <= 4; term = term + 1)
        ptp_term[term] <= 32'd0;
    end else if (ptp_can_load) begin
      ptp_valid <= ptp_fire;
      ptp_data  <= updated_data;
      ptp_count <= merge_count;
      ptp_first <= merge_first;
      ptp_last  <= merge_last;
      ptp_bad   <= merge_bad;
      ptp_cut   <= merge_cut;
      ptp_local <= merge_local;
      // Mark the last beat of an updated frame that ends whole, since the next hop discards a cut frame
      ptp_update <= ptp_fire & merge_last & ~merge_first & ~merge_cut & frame_apply;
      for (term = 1; term <= 4; term = term + 1)
        ptp_term[term] <= data_term[term];
    end
  end

  // FCS stage: CRC of the bytes ahead of the last four, and their lanes
  wire [31:0] state_term [1:4];
  wire [31:0] start_term [1:4];
  wire [31:0] crc_bytes  [0:4];

  assign crc_bytes[0] = ptp_first ? 32'hFFFFFFFF : crc;

  generate
    for (bytes = 1; bytes <= 4; bytes = bytes + 1) begin : g_crc
      cfw_crc32 #(.BYTES(bytes)) u_state (.crc(crc),          .data({8*bytes{1'b0}}), .next(state_term[bytes]));
      cfw_crc32 #(.BYTES(bytes)) u_start (.crc(32'hFFFFFFFF), .data({8*bytes{1'b0}}), .next(start_term[bytes]));
      assign crc_bytes[bytes] = (ptp_first ? start_term[bytes] : state_term[bytes]) ^ ptp_term[bytes];
    end
  endgenerate

  wire       straddle  = ~ptp_last & merge_last;
  wire [2:0] data_bytes = ptp_last ? 3'd0 : straddle ? {1'b0, merge_count} + 3'd1 : 3'd4;

  reg [31:0] crc_next;
  reg [3:0]  lane_fcs;
  reg [7:0]  lane_index;
  integer    lane;

  always @* begin
    case (data_bytes)
      3'd0:    crc_next = crc_bytes[0];
      3'd1:    crc_next = crc_bytes[1];
      3'd2:    crc_next = crc_bytes[2];
      3'd3:    crc_next = crc_bytes[3];
      default: crc_next = crc_bytes[4];
    endcase
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (ptp_last) begin
        lane_fcs[lane]            = lane <= ptp_count;
        lane_index[2*lane +: 2]   = lane[1:0] + 2'd3 - ptp_count;
      end else begin
        lane_fcs[lane]            = straddle & (lane > merge_count);
        lane_index[2*lane +: 2]   = lane[1:0] - merge_count - 2'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (path_reset) begin
      crc        <= 32'hFFFFFFFF;
      fcs_valid  <= 1'b0;
      fcs_data   <= 32'd0;
      fcs_count  <= 2'd0;
      fcs_first  <= 1'b0;
      fcs_last   <= 1'b0;
      fcs_local  <= 1'b0;
      fcs_update <= 1'b0;
      fcs_lane   <= 4'd0;
      fcs_index  <= 8'd0;
      fcs_invert <= 1'b0;
    end else if (fcs_can_load) begin
      fcs_valid  <= fcs_fire;
      fcs_data   <= ptp_data;
      fcs_count  <= ptp_count;
      fcs_first  <= ptp_first;
      fcs_last   <= ptp_last;
      fcs_local  <= ptp_local;
      fcs_update <= ptp_update;
      fcs_lane   <= lane_fcs;
      fcs_index  <= lane_index;
      fcs_invert <= ptp_last ? (ptp_bad | ptp_cut) : merge_bad;
      if (fcs_fire)
        crc <= crc_next;
    end
  end

  // port stage: FCS insertion, output register and skid register
  wire [31:0] fcs_value = fcs_invert ? crc : ~crc;
  reg  [31:0] port_data;

  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1)
      port_data[8*lane +: 8] = fcs_lane[lane] ? fcs_value[8*fcs_index[2*lane +: 2] +: 8]
                                              : fcs_data[8*lane +: 8];
  end

  wire [3:0] port_keep = ~fcs_last ? 4'hF
                       : (fcs_count == 2'd0) ? 4'h1
                       : (fcs_count == 2'd1) ? 4'h3
                       : (fcs_count == 2'd2) ? 4'h7
                       : 4'hF;

  always @(posedge core_clk) begin
    if (path_reset) begin
      out_valid  <= 1'b0;
      out_data   <= 32'd0;
      out_keep   <= 4'd0;
      out_last   <= 1'b0;
      out_local  <= 1'b0;
      out_update <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= 32'd0;
      skid_keep  <= 4'd0;
      skid_last  <= 1'b0;
      skid_first <= 1'b0;
      skid_local <= 1'b0;
      skid_update <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_data   <= skid_data;
        out_keep   <= skid_keep;
        out_last   <= skid_last;
        out_local  <= skid_local;
        out_update <= skid_update;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= fcs_move;
        out_data  <= port_data;
        out_keep  <= port_keep;
        // tlast follows tvalid, so that it is known from reset on (design review R4)
        out_last  <= fcs_last & fcs_move;
        out_local <= fcs_local;
        out_update <= fcs_update & fcs_move;
      end
    end else if (fcs_move) begin
      skid_valid <= 1'b1;
      skid_data  <= port_data;
      skid_keep  <= port_keep;
      skid_last  <= fcs_last;
      skid_first <= fcs_first;
      skid_local <= fcs_local;
      skid_update <= fcs_update;
    end
  end

  assign mac_tx_tdata  = out_data;
  assign mac_tx_tkeep  = out_keep;
  assign mac_tx_tlast  = out_last;
  assign mac_tx_tvalid = out_valid;

  // completion events, counted as the last beat is taken
  wire sent_last = out_valid & mac_tx_tready & out_last;

  // no beat in the PTP, FCS, output or skid register
  assign egress_empty = ~(ptp_valid | fcs_valid | out_valid | skid_valid);

  always @(posedge core_clk) begin
    if (path_reset) begin
      tx_local_done    <= 1'b0;
      ev_transit_frame <= 1'b0;
      ev_ptp_update    <= 1'b0;
    end else begin
      tx_local_done    <= sent_last & out_local;
      ev_transit_frame <= sent_last & ~out_local;
      ev_ptp_update    <= sent_last & out_update;
    end
  end

endmodule

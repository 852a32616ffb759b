// MAC receive parser
module cfw_rx_parse (
  input             core_clk,
  input             path_reset,

  input      [31:0] mac_rx_tdata,
  input      [3:0]  mac_rx_tkeep,
  input             mac_rx_tlast,
  input             mac_rx_tuser,
  input             mac_rx_tvalid,
  input      [47:0] timebase,

  output            lookup_valid,
  output            lookup_key_valid,
  output     [16:0] lookup_key,

  output reg        rx_valid,
  output reg [31:0] rx_data,
  output reg [1:0]  rx_count,
  output reg        rx_first,
  output reg        rx_last,
  output            rx_bad,
  output reg        rx_ptp,
  output reg        rx_vlan,
  output reg        rx_active,

  output reg        record_push,
  output reg        record_update,
  output reg [63:0] record_correction,
  output reg [63:0] record_time,

  output reg        ev_rx_frame,
  output reg        ev_rx_fcs_error,
  output reg        ev_rx_fragment
);

  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // port register
  reg        port_valid;
  reg [31:0] port_data;
  reg [3:0]  port_keep;
  reg        port_last;
  reg        port_user;

  always @(posedge core_clk) begin
    if (path_reset) begin
      port_valid <= 1'b0;
      port_data  <= 32'd0;
      port_keep  <= 4'd0;
      port_last  <= 1'b0;
      port_user  <= 1'b0;
    end else begin
      port_valid <= mac_rx_tvalid;
      port_data  <= mac_rx_tdata;
      port_keep  <= mac_rx_tkeep;
      port_last  <= mac_rx_tlast;
      port_user  <= mac_rx_tuser;
    end
  end

  // timebase register, extended by a wrap count to 64 bits. The samples run through a reset,
  // as the timebase does, and only the wrap count starts from zero, as it does in egress.
  reg [47:0] time_now;
  reg [15:0] time_epoch;
  reg [63:0] time_late;
  reg [63:0] time_later;

  always @(posedge core_clk) begin
    time_now   <= timebase;
    time_late  <= {time_epoch, time_now};
    time_later <= time_late;
  end

  always @(posedge core_clk) begin
    if (path_reset)
      time_epoch <= 16'd0;
    else if (time_now[47] & ~timebase[47])
      time_epoch <= time_epoch + 16'd1;
  end

  // frame tracking
  reg       in_frame;
  reg       fragment_run;
  reg [3:0] beat_count;

  wire       frame_start = port_valid & ~in_frame & port_user;
  wire       take        = port_valid & (in_frame | port_user);
  wire       discard     = port_valid & ~in_frame & ~port_user;
  wire [3:0] beat_index  = frame_start ? 4'd0 : beat_count;

  always @(posedge core_clk) begin
    if (path_reset) begin
      in_frame       <= 1'b0;
      fragment_run   <= 1'b0;
      beat_count     <= 4'd0;
      ev_rx_fragment <= 1'b0;
    end else begin
      ev_rx_fragment <= discard & ~fragment_run;
      if (discard)
        fragment_run <= ~port_last;
      else if (frame_start)
        fragment_run <= 1'b0;
      if (take)
        in_frame <= ~port_last;
      if (take & (beat_index != 4'd15))
        beat_count <= beat_index + 4'd1;
    end
  end

  // byte fields of the current beat
  wire [15:0] half_low  = {port_data[7:0], port_data[15:8]};
  wire [15:0] half_high = {port_data[23:16], port_data[31:24]};
  wire [7:0]  byte_high = port_data[31:24];
  wire        ptp_event_type = (port_data[19:18] == 2'b00) & port_keep[2];
  wire        ecpri_type     = (byte_high <= 8'd2) & port_keep[3];

  // beats after the first, decoded without the start of frame
  wire in_body = port_valid & in_frame;
  wire at3     = in_body & (beat_count == 4'd3);
  wire at4     = in_body & (beat_count == 4'd4);
  wire at5     = in_body & (beat_count == 4'd5);
  wire at6     = in_body & (beat_count == 4'd6);
  wire at7     = in_body & (beat_count == 4'd7);
  wire at8     = in_body & (beat_count == 4'd8);
  wire at9     = in_body & (beat_count == 4'd9);

  wire is_tag   = half_low == 16'h8100;
  wire is_ecpri = half_low == 16'hAEFE;
  wire is_ieee  = half_low == 16'hFC3D;
  wire is_ptp   = half_low == 16'h88F7;

  // header state
  reg        vlan;
  reg        ecpri_key_next;
  reg        key_valid;
  reg [16:0] key;
  reg        ptp_frame;
  reg        ptp_plain;
  reg        late_lookup;

  wire ptp_now = at4 & (vlan ? (is_ptp & ptp_event_type & port_keep[1]) : ptp_plain);

  always @(posedge core_clk) begin
    if (path_reset) begin
      vlan           <= 1'b0;
      ecpri_key_next <= 1'b0;
      key_valid      <= 1'b0;
      key            <= 17'd0;
      ptp_frame      <= 1'b0;
      ptp_plain      <= 1'b0;
      late_lookup    <= 1'b0;
    end else begin
      late_lookup <= take & port_last & (beat_index < 4'd5);

      if (frame_start) begin
        vlan           <= 1'b0;
        ecpri_key_next <= 1'b0;
        key_valid      <= 1'b0;
        ptp_frame      <= 1'b0;
        ptp_plain      <= 1'b0;
      end

      // EtherType at bytes 12 and 13
      if (at3) begin
        vlan           <= is_tag & port_keep[1];
        ecpri_key_next <= is_ecpri & ecpri_type & port_keep[1];
        ptp_plain      <= is_ptp & ptp_event_type & port_keep[1];
        if (is_ieee & port_keep[3] & port_keep[1]) begin
          key_valid <= 1'b1;
          key       <= {1'b1, 8'd0, byte_high};
        end
      end

      // eAxC ID, or EtherType behind the tag
      if (at4) begin
        ptp_frame <= ptp_now;
        if (vlan) begin
          ecpri_key_next <= is_ecpri & ecpri_type & port_keep[1];
          if (is_ieee & port_keep[3] & port_keep[1]) begin
            key_valid <= 1'b1;
            key       <= {1'b1, 8'd0, byte_high};
          end
        end else if (ecpri_key_next & port_keep[3]) begin
          key_valid <= 1'b1;
          key       <= {1'b0, half_high};
        end
      end
    end
  end

  // lookup at beat 5, or just after a shorter frame
  wire tagged_key = ~late_lookup & vlan & ecpri_key_next & port_keep[3];

  assign lookup_valid     = at5 | late_lookup;
  assign lookup_key_valid = key_valid | tagged_key;
  assign lookup_key       = tagged_key ? {1'b0, half_high} : key;

  // correctionField position
  reg correction_done;

  wire cf_first  = vlan ? at6 : at5;
  wire cf_middle = vlan ? at7 : at6;
  wire cf_last   = vlan ? at8 : at7;
  wire ptp_live  = ptp_now | ptp_frame;

  // The field is whole only with the four FCS bytes behind it, so the frame must reach byte 33
  // (37 behind a tag); a shorter frame is pushed without an update when it ends
  wire cf_after  = vlan ? at9 : at8;
  wire cf_done   = cf_after & port_keep[1];

  always @(posedge core_clk) begin
    if (path_reset)
      correction_done <= 1'b0;
    else if (frame_start)
      correction_done <= 1'b0;
    else if (ptp_live & cf_done)
      correction_done <= 1'b1;
  end

  // Take the ingress time two cycles early to match the time egress takes when it loads its port
  // register. The register follows the timebase between frames and holds from the first beat.
  always @(posedge core_clk) begin
    if (~in_frame)
      record_time <= time_later;
  end

  // record push once per PTP event frame, after the flagged word when the frame ended early
  reg [1:0] push_late;

  always @(posedge core_clk) begin
    if (path_reset) begin
      push_late         <= 2'd0;
      record_push       <= 1'b0;
      record_update     <= 1'b0;
      record_correction <= 64'd0;
    end else begin
      push_late     <= {push_late[0], ptp_live & ~correction_done & ~cf_done & take & port_last};
      record_push   <= (ptp_live & ~correction_done & cf_done) | push_late[1];
      record_update <= cf_done;
      if (cf_first)
        record_correction[63:48] <= half_high;
      if (cf_middle)
        record_correction[47:16] <= {half_low, half_high};
      if (cf_last)
        record_correction[15:0] <= half_low;
    end
  end

  // beat stage between the parser and the CRC
  reg        stage_valid;
  reg [31:0] stage_data;
  reg [1:0]  stage_count;
  reg        stage_first;
  reg        stage_last;
  reg        stage_ptp;
  reg        stage_vlan;

  wire [1:0] beat_bytes = port_keep[3] ? 2'd3 : port_keep[2] ? 2'd2 : port_keep[1] ? 2'd1 : 2'd0;

  always @(posedge core_clk) begin
    if (path_reset) begin
      stage_valid <= 1'b0;
      stage_data  <= 32'd0;
      stage_count <= 2'd0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
      stage_ptp   <= 1'b0;
      stage_vlan  <= 1'b0;
    end else begin
      stage_valid <= take;
      stage_data  <= port_data;
      stage_count <= beat_bytes;
      stage_first <= frame_start;
      stage_last  <= port_last;
      stage_ptp   <= ptp_now;
      stage_vlan  <= vlan;
    end
  end

  // FCS check: the data term is formed a stage ahead of the CRC loop
  wire [31:0] state_term [1:4];
  wire [31:0] start_term [1:4];
  wire [31:0] data_term  [1:4];
  reg  [31:0] data_next;
  reg  [31:0] crc;

  genvar bytes;
  generate
    for (bytes = 1; bytes <= 4; bytes = bytes + 1) begin : g_crc
      cfw_crc32 #(.BYTES(bytes)) u_state (.crc(crc),          .data({8*bytes{1'b0}}),        .next(state_term[bytes]));
      cfw_crc32 #(.BYTES(bytes)) u_start (.crc(32'hFFFFFFFF), .data({8*bytes{1'b0}}),        .next(start_term[bytes]));
      cfw_crc32 #(.BYTES(bytes)) u_data  (.crc(32'd0),        .data(port_data[8*bytes-1:0]), .next(data_term[bytes]));
    end
  endgenerate

  reg [31:0] data_pick;
  reg [31:0] state_pick;

  always @* begin
    case (beat_bytes)
      2'd0:    data_pick = data_term[1];
      2'd1:    data_pick = data_term[2];
      2'd2:    data_pick = data_term[3];
      default: data_pick = data_term[4];
    endcase
    case (stage_count)
      2'd0:    state_pick = stage_first ? start_term[1] : state_term[1];
      2'd1:    state_pick = stage_first ? start_term[2] : state_term[2];
      2'd2:    state_pick = stage_first ? start_term[3] : state_term[3];
      default: state_pick = stage_first ? start_term[4] : state_term[4];
    endcase
  end

  always @(posedge core_clk) begin
    if (path_reset) begin
      data_next <= 32'd0;
      crc       <= 32'hFFFFFFFF;
    end else begin
      data_next <= data_pick;
      if (stage_valid)
        crc <= state_pick ^ data_next;
    end
  end

  // beat stream toward the transit FIFO and the local downlink
  always @(posedge core_clk) begin
    if (path_reset) begin
      rx_valid  <= 1'b0;
      rx_data   <= 32'd0;
      rx_count  <= 2'd0;
      rx_first  <= 1'b0;
      rx_last   <= 1'b0;
      rx_ptp    <= 1'b0;
      rx_vlan   <= 1'b0;
      rx_active <= 1'b0;
    end else begin
      rx_valid  <= stage_valid;
      rx_data   <= stage_data;
      rx_count  <= stage_count;
      rx_first  <= stage_first;
      rx_last   <= stage_last;
      rx_ptp    <= stage_ptp;
      rx_vlan   <= stage_vlan;
      rx_active <= (take & ~port_last) | in_frame | stage_valid;
    end
  end

  assign rx_bad = rx_last & (crc != CRC_RESIDUE);

  // frame counters
  always @(posedge core_clk) begin
    if (path_reset) begin
      ev_rx_frame     <= 1'b0;
      ev_rx_fcs_error <= 1'b0;
    end else begin
      ev_rx_frame     <= rx_valid & rx_last;
      ev_rx_fcs_error <= rx_valid & rx_bad;
    end
  end

endmodule

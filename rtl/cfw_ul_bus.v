// Uplink distribution to the slices

module cfw_ul_bus (
  input  wire             core_clk,
  input  wire             core_reset,
  input  wire             scan_en,

  input  wire [127:0]     local_ul_tdata,
  input  wire [15:0]      local_ul_tkeep,
  input  wire             local_ul_tlast,
  input  wire [6:0]       local_ul_tdest,
  input  wire [32:0]      local_ul_tuser,
  input  wire             local_ul_tvalid,
  output wire             local_ul_tready,

  output wire [6*128-1:0] slice_ul_tdata,
  output wire [6*16-1:0]  slice_ul_tkeep,
  output wire [5:0]       slice_ul_tlast,
  output wire [6*7-1:0]   slice_ul_tdest,
  output wire [6*33-1:0]  slice_ul_tuser,
  output wire [5:0]       slice_ul_tvalid,
  input  wire [5:0]       slice_ul_tready,

  output reg              ev_ul_misrouted
);

  // Beat at a port: user, queue, last, keep, data. The slice number is restored as a constant.
  localparam PORT_WIDTH = 33 + 4 + 1 + 16 + 128;

  // Input register at the south centre
  wire [PORT_WIDTH-1:0] head_beat;
  wire [2:0]            head_slice;
  wire                  head_valid;
  wire                  head_ready;

  cfw_skid_buffer #(.WIDTH(PORT_WIDTH + 3)) u_input (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_data   ({local_ul_tdest[6:4], local_ul_tuser, local_ul_tdest[3:0], local_ul_tlast,
                 local_ul_tkeep, local_ul_tdata}),
    .in_valid  (local_ul_tvalid),
    .in_ready  (local_ul_tready),
    .out_data  ({head_slice, head_beat}),
    .out_valid (head_valid),
    .out_ready (head_ready)
  );

  // Slices 2 and 3 take the head directly, the outer pairs through a branch stage
  wire [5:0] port_ready;
  wire       west_ready;
  wire       east_ready;
  wire       head_west = head_slice == 3'd0 || head_slice == 3'd1;
  wire       head_east = head_slice == 3'd4 || head_slice == 3'd5;
  wire       head_misrouted = head_slice == 3'd6 || head_slice == 3'd7;

  assign head_ready = head_west             ? west_ready :
                      head_slice == 3'd2    ? port_ready[2] :
                      head_slice == 3'd3    ? port_ready[3] :
                      head_east             ? east_ready :
                                              1'b1;

  always @(posedge core_clk) begin
    if (core_reset) begin
      ev_ul_misrouted <= 1'b0;
    end else begin
      ev_ul_misrouted <= head_valid && head_misrouted;
    end
  end

  // Branch stages, each with the bit that picks the outer or the inner slice
  wire [PORT_WIDTH-1:0] west_beat;
  wire                  west_inner;
  wire                  west_valid;
  wire                  west_out_ready;
  wire [PORT_WIDTH-1:0] east_beat;
  wire                  east_outer;
  wire                  east_valid;
  wire                  east_out_ready;

  cfw_skid_buffer #(.WIDTH(PORT_WIDTH + 1)) u_west (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_data   ({head_slice[0], head_beat}),
    .in_valid  (head_valid && head_west),
    .in_ready  (west_ready),
    .out_data  ({west_inner, west_beat}),
    .out_valid (west_valid),
    .out_ready (west_out_ready)
  );

  cfw_skid_buffer #(.WIDTH(PORT_WIDTH + 1)) u_east (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_data   ({head_slice[0], head_beat}),
    .in_valid  (head_valid && head_east),
    .in_ready  (east_ready),
    .out_data  ({east_outer, east_beat}),
    .out_valid (east_valid),
    .out_ready (east_out_ready)
  );

  assign west_out_ready = west_inner ? port_ready[1] : port_ready[0];
  assign east_out_ready = east_outer ? port_ready[5] : port_ready[4];

  // Offers to the port stages
  wire [5:0] port_valid = {
    east_valid && east_outer,
    east_valid && !east_outer,
    head_valid && head_slice == 3'd3,
    head_valid && head_slice == 3'd2,
    west_valid && west_inner,
    west_valid && !west_inner
  };

  wire [6*PORT_WIDTH-1:0] port_data = {east_beat, east_beat, head_beat, head_beat, west_beat, west_beat};

  // Port register beside each slice
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      localparam [2:0] SLICE = k;

      wire [PORT_WIDTH-1:0] out_data;

      cfw_skid_buffer #(.WIDTH(PORT_WIDTH)) u_port (
        .clk       (core_clk),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .in_data   (port_data[PORT_WIDTH*k +: PORT_WIDTH]),
        .in_valid  (port_valid[k]),
        .in_ready  (port_ready[k]),
        .out_data  (out_data),
        .out_valid (slice_ul_tvalid[k]),
        .out_ready (slice_ul_tready[k])
      );

      assign slice_ul_tdata[128*k +: 128] = out_data[127:0];
      assign slice_ul_tkeep[16*k +: 16]   = out_data[143:128];
      assign slice_ul_tlast[k]            = out_data[144];
      assign slice_ul_tdest[7*k +: 7]     = {SLICE, out_data[148:145]};
      assign slice_ul_tuser[33*k +: 33]   = out_data[181:149];
    end
  endgenerate

endmodule

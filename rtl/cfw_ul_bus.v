// Uplink distribution to the slices

module cfw_ul_bus (
  input  wire             core_clk,
  input  wire             core_reset,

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

  // Beat: user, dest, last, keep, data
  localparam WIDTH      = 33 + 7 + 1 + 16 + 128;
  localparam PORT_WIDTH = 33 + 4 + 1 + 16 + 128;

  // Input register at the south centre
  wire [WIDTH-1:0] head_data;
  wire             head_valid;
  wire             head_ready;

  cfw_skid_buffer #(.WIDTH(WIDTH)) u_input (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   ({local_ul_tuser, local_ul_tdest, local_ul_tlast, local_ul_tkeep, local_ul_tdata}),
    .in_valid  (local_ul_tvalid),
    .in_ready  (local_ul_tready),
    .out_data  (head_data),
    .out_valid (head_valid),
    .out_ready (head_ready)
  );

  // Split west, east or discard
  wire [2:0] head_slice = head_data[151:149];
  wire       head_west  = head_slice <= 3'd2;
  wire       head_east  = head_slice >= 3'd3 && head_slice <= 3'd5;

  wire             west1_ready;
  wire             east1_ready;

  assign head_ready = head_west ? west1_ready : head_east ? east1_ready : 1'b1;

  always @(posedge core_clk) begin
    if (core_reset) begin
      ev_ul_misrouted <= 1'b0;
    end else begin
      ev_ul_misrouted <= head_valid && !head_west && !head_east;
    end
  end

  // Branch stages
  wire [WIDTH-1:0] west1_data;
  wire             west1_valid;
  wire             west1_out_ready;
  wire [WIDTH-1:0] west2_data;
  wire             west2_valid;
  wire             west2_ready;
  wire             west2_out_ready;
  wire [WIDTH-1:0] east1_data;
  wire             east1_valid;
  wire             east1_out_ready;
  wire [WIDTH-1:0] east2_data;
  wire             east2_valid;
  wire             east2_ready;
  wire             east2_out_ready;

  wire [5:0]       port_ready;
  wire [5:0]       port_valid;
  wire [6*PORT_WIDTH-1:0] port_data;

  cfw_skid_buffer #(.WIDTH(WIDTH)) u_west1 (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (head_data),
    .in_valid  (head_valid && head_west),
    .in_ready  (west1_ready),
    .out_data  (west1_data),
    .out_valid (west1_valid),
    .out_ready (west1_out_ready)
  );

  wire west1_here = west1_data[151:149] == 3'd2;
  assign west1_out_ready = west1_here ? port_ready[2] : west2_ready;

  cfw_skid_buffer #(.WIDTH(WIDTH)) u_west2 (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (west1_data),
    .in_valid  (west1_valid && !west1_here),
    .in_ready  (west2_ready),
    .out_data  (west2_data),
    .out_valid (west2_valid),
    .out_ready (west2_out_ready)
  );

  wire west2_here = west2_data[151:149] == 3'd1;
  assign west2_out_ready = west2_here ? port_ready[1] : port_ready[0];

  cfw_skid_buffer #(.WIDTH(WIDTH)) u_east1 (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (head_data),
    .in_valid  (head_valid && head_east),
    .in_ready  (east1_ready),
    .out_data  (east1_data),
    .out_valid (east1_valid),
    .out_ready (east1_out_ready)
  );

  wire east1_here = east1_data[151:149] == 3'd3;
  assign east1_out_ready = east1_here ? port_ready[3] : east2_ready;

  cfw_skid_buffer #(.WIDTH(WIDTH)) u_east2 (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (east1_data),
    .in_valid  (east1_valid && !east1_here),
    .in_ready  (east2_ready),
    .out_data  (east2_data),
    .out_valid (east2_valid),
    .out_ready (east2_out_ready)
  );

  wire east2_here = east2_data[151:149] == 3'd4;
  assign east2_out_ready = east2_here ? port_ready[4] : port_ready[5];

  // Offers to the port stages
  assign port_valid = {
    east2_valid && !east2_here,
    east2_valid && east2_here,
    east1_valid && east1_here,
    west1_valid && west1_here,
    west2_valid && west2_here,
    west2_valid && !west2_here
  };

  // Drop the slice number, which each port restores as a constant
  wire [PORT_WIDTH-1:0] west1_beat = {west1_data[184:152], west1_data[148:0]};
  wire [PORT_WIDTH-1:0] west2_beat = {west2_data[184:152], west2_data[148:0]};
  wire [PORT_WIDTH-1:0] east1_beat = {east1_data[184:152], east1_data[148:0]};
  wire [PORT_WIDTH-1:0] east2_beat = {east2_data[184:152], east2_data[148:0]};

  assign port_data = {east2_beat, east2_beat, east1_beat, west1_beat, west2_beat, west2_beat};

  // Port register beside each slice
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      localparam [2:0] SLICE = k;

      wire [PORT_WIDTH-1:0] out_data;

      cfw_skid_buffer #(.WIDTH(PORT_WIDTH)) u_port (
        .clk       (core_clk),
        .reset     (core_reset),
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

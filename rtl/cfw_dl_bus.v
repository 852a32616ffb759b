// Downlink merge of the slices

module cfw_dl_bus (
  input  wire             core_clk,
  input  wire             core_reset,
  input  wire             scan_en,

  input  wire [6*128-1:0] slice_dl_tdata,
  input  wire [6*16-1:0]  slice_dl_tkeep,
  input  wire [5:0]       slice_dl_tlast,
  input  wire [6*8-1:0]   slice_dl_tuser,
  input  wire [5:0]       slice_dl_tvalid,
  output wire [5:0]       slice_dl_tready,

  output wire [127:0]     local_dl_tdata,
  output wire [15:0]      local_dl_tkeep,
  output wire             local_dl_tlast,
  output wire [2:0]       local_dl_tdest,
  output wire [7:0]       local_dl_tuser,
  output wire             local_dl_tvalid,
  input  wire             local_dl_tready
);

  // Beat: user, last, keep, data
  localparam WIDTH = 8 + 1 + 16 + 128;

  wire [6*WIDTH-1:0] head_data;
  wire [5:0]         head_valid;
  wire [5:0]         head_ready;

  // A port stage beside each slice, and a second one for the two outer slices
  genvar k;
  genvar s;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_slice
      localparam DEPTH = (k == 0 || k == 5) ? 2 : 1;

      wire [(DEPTH+1)*WIDTH-1:0] chain_data;
      wire [DEPTH:0]             chain_valid;
      wire [DEPTH:0]             chain_ready;

      assign chain_data[WIDTH-1:0] = {slice_dl_tuser[8*k +: 8], slice_dl_tlast[k],
                                      slice_dl_tkeep[16*k +: 16], slice_dl_tdata[128*k +: 128]};
      assign chain_valid[0]        = slice_dl_tvalid[k];
      assign slice_dl_tready[k]    = chain_ready[0];

      for (s = 0; s < DEPTH; s = s + 1) begin : g_stage
        cfw_skid_buffer #(.WIDTH(WIDTH)) u_stage (
          .clk       (core_clk),
          .reset     (core_reset),
          .scan_en   (scan_en),
          .in_data   (chain_data[WIDTH*s +: WIDTH]),
          .in_valid  (chain_valid[s]),
          .in_ready  (chain_ready[s]),
          .out_data  (chain_data[WIDTH*(s+1) +: WIDTH]),
          .out_valid (chain_valid[s+1]),
          .out_ready (chain_ready[s+1])
        );
      end

      assign head_data[WIDTH*k +: WIDTH] = chain_data[WIDTH*DEPTH +: WIDTH];
      assign head_valid[k]               = chain_valid[DEPTH];
      assign chain_ready[DEPTH]          = head_ready[k];
    end
  endgenerate

  // Round robin from the slice after the last one served
  reg  [2:0] last_served;
  reg  [5:0] grant;
  reg  [2:0] grant_slice;
  wire       grant_valid = |head_valid;
  wire       output_ready;
  wire       transfer = grant_valid && output_ready;

  integer n;
  integer candidate;

  always @(*) begin
    grant       = 6'd0;
    grant_slice = 3'd0;
    for (n = 6; n >= 1; n = n - 1) begin
      candidate = {29'd0, last_served} + n;
      if (candidate >= 6) begin
        candidate = candidate - 6;
      end
      if (head_valid[candidate]) begin
        grant              = 6'd0;
        grant[candidate]   = 1'b1;
        grant_slice        = candidate[2:0];
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      last_served <= 3'd5;
    end else if (transfer) begin
      last_served <= grant_slice;
    end
  end

  assign head_ready = transfer ? grant : 6'd0;

  // Select the granted head with the one-hot grant
  reg [WIDTH-1:0] grant_data;

  integer m;

  always @(*) begin
    grant_data = {WIDTH{1'b0}};
    for (m = 0; m < 6; m = m + 1) begin
      grant_data = grant_data | ({WIDTH{grant[m]}} & head_data[WIDTH*m +: WIDTH]);
    end
  end

  // Output register
  wire [WIDTH+2:0] out_data;

  cfw_skid_buffer #(.WIDTH(WIDTH + 3)) u_output (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_data   ({grant_slice, grant_data}),
    .in_valid  (grant_valid),
    .in_ready  (output_ready),
    .out_data  (out_data),
    .out_valid (local_dl_tvalid),
    .out_ready (local_dl_tready)
  );

  assign local_dl_tdata = out_data[127:0];
  assign local_dl_tkeep = out_data[143:128];
  // tlast is gated by tvalid, since the entries behind it have no reset (design review R4)
  assign local_dl_tlast = out_data[144] & local_dl_tvalid;
  assign local_dl_tuser = out_data[152:145];
  assign local_dl_tdest = out_data[155:153];

endmodule

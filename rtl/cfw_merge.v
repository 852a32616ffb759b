// Transit and local merge
module cfw_merge (
  input             core_clk,
  input             path_reset,

  input             fifo_valid,
  input      [31:0] fifo_data,
  input      [1:0]  fifo_count,
  input             fifo_first,
  input             fifo_last,
  input             fifo_bad,
  input             fifo_ptp,
  input             fifo_vlan,
  input             fifo_cut,
  output            fifo_pop,

  input             pick_valid,
  input             transit_busy,
  input             egress_empty,
  output            local_start,
  input      [31:0] local_tdata,
  input      [3:0]  local_tkeep,
  input             local_tlast,
  input             local_tvalid,
  output            local_tready,

  output reg        merge_valid,
  output reg [31:0] merge_data,
  output reg [1:0]  merge_count,
  output reg        merge_first,
  output reg        merge_last,
  output reg        merge_bad,
  output reg        merge_ptp,
  output reg        merge_vlan,
  output reg        merge_cut,
  output reg        merge_local,
  output reg [3:0]  merge_index,
  input             egress_take,

  input             tx_local_done,
  output reg        ev_ul_sent
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_TRANSIT = 2'd1;
  localparam [1:0] STATE_LOCAL   = 2'd2;

  reg [1:0] state;
  reg       local_first;

  wire can_load   = ~merge_valid | egress_take;
  wire idle       = state == STATE_IDLE;
  wire in_local   = state == STATE_LOCAL;
  wire take_fifo  = fifo_valid & can_load & (idle | (state == STATE_TRANSIT));
  wire take_local = in_local & local_tvalid & can_load;

  // A local packet starts only between frames, with no transit pending and no beat left in the
  // merge register or the egress stages, so that its first beat is valid at mac_tx within the
  // four register stages that the pick's margins allow for, whatever mac_tx_tready does.
  assign local_start  = idle & ~fifo_valid & pick_valid & ~transit_busy & ~merge_valid & egress_empty;
  assign local_tready = in_local & can_load;
  assign fifo_pop     = take_fifo;

  wire [1:0] local_count = local_tkeep[3] ? 2'd3 : local_tkeep[2] ? 2'd2 : local_tkeep[1] ? 2'd1 : 2'd0;

  always @(posedge core_clk) begin
    if (path_reset) begin
      state       <= STATE_IDLE;
      local_first <= 1'b0;
    end else begin
      if (local_start) begin
        state       <= STATE_LOCAL;
        local_first <= 1'b1;
      end else if (take_fifo)
        state <= fifo_last ? STATE_IDLE : STATE_TRANSIT;
      else if (take_local) begin
        local_first <= 1'b0;
        if (local_tlast)
          state <= STATE_IDLE;
      end
    end
  end

  // merge register
  always @(posedge core_clk) begin
    if (path_reset) begin
      merge_valid <= 1'b0;
      merge_data  <= 32'd0;
      merge_count <= 2'd0;
      merge_first <= 1'b0;
      merge_last  <= 1'b0;
      merge_bad   <= 1'b0;
      merge_ptp   <= 1'b0;
      merge_vlan  <= 1'b0;
      merge_cut   <= 1'b0;
      merge_local <= 1'b0;
      merge_index <= 4'd0;
    end else if (can_load) begin
      merge_valid <= take_fifo | take_local;
      if (take_fifo | take_local)
        merge_index <= (take_fifo ? fifo_first : local_first) ? 4'd0
                     : (merge_index == 4'd15) ? 4'd15 : merge_index + 4'd1;
      if (take_fifo) begin
        merge_data  <= fifo_data;
        merge_count <= fifo_count;
        merge_first <= fifo_first;
        merge_last  <= fifo_last;
        merge_bad   <= fifo_bad;
        merge_ptp   <= fifo_ptp;
        merge_vlan  <= fifo_vlan;
        merge_cut   <= fifo_cut;
        merge_local <= 1'b0;
      end else begin
        merge_data  <= local_tdata;
        merge_count <= local_tlast ? local_count : 2'd3;
        merge_first <= local_first;
        merge_last  <= local_tlast;
        merge_bad   <= 1'b0;
        merge_ptp   <= 1'b0;
        merge_vlan  <= 1'b0;
        merge_cut   <= 1'b0;
        merge_local <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (path_reset)
      ev_ul_sent <= 1'b0;
    else
      ev_ul_sent <= tx_local_done;
  end

endmodule

// Forwarding table lookup
module cfw_match #(
  parameter MATCH_ENTRIES = 24
) (
  input                          core_clk,
  input                          path_reset,

  input                          lookup_valid,
  input                          lookup_key_valid,
  input      [16:0]              lookup_key,

  input      [17*MATCH_ENTRIES-1:0] cfg_match_key,
  input      [17*MATCH_ENTRIES-1:0] cfg_match_mask,
  input      [2*MATCH_ENTRIES-1:0]  cfg_match_action,
  input      [MATCH_ENTRIES-1:0]    cfg_match_enable,

  output reg                     decision_valid,
  output reg [1:0]               decision_action,
  output reg [5:0]               decision_index,
  output reg                     ev_discard
);

  localparam ACTION_TRANSIT = 2'd0;
  localparam ACTION_LOCAL   = 2'd1;
  localparam ACTION_DISCARD = 2'd2;

  // stage 1: hit vector, with the actions read in the same cycle
  reg                         hit_valid;
  reg [MATCH_ENTRIES-1:0]     hit;
  reg [2*MATCH_ENTRIES-1:0]   hit_action;

  integer entry;

  always @(posedge core_clk) begin
    if (path_reset) begin
      hit_valid  <= 1'b0;
      hit        <= {MATCH_ENTRIES{1'b0}};
      hit_action <= {2*MATCH_ENTRIES{1'b0}};
    end else begin
      hit_valid  <= lookup_valid;
      hit_action <= cfg_match_action;
      for (entry = 0; entry < MATCH_ENTRIES; entry = entry + 1)
        hit[entry] <= lookup_key_valid & cfg_match_enable[entry]
                      & ~|((lookup_key ^ cfg_match_key[17*entry +: 17]) & cfg_match_mask[17*entry +: 17]);
    end
  end

  // stage 2: lowest hitting index, as a binary tree of 64 leaves
  reg       node_valid  [1:127];
  reg [5:0] node_index  [1:127];
  reg [1:0] node_action [1:127];

  integer node;

  always @* begin
    for (node = 64; node < 128; node = node + 1) begin
      if (node - 64 < MATCH_ENTRIES) begin
        node_valid[node]  = hit[node-64];
        node_action[node] = hit_action[2*(node-64) +: 2];
      end else begin
        node_valid[node]  = 1'b0;
        node_action[node] = 2'd0;
      end
      node_index[node] = node[5:0];
    end
    for (node = 63; node > 0; node = node - 1) begin
      node_valid[node]  = node_valid[2*node] | node_valid[2*node+1];
      node_index[node]  = node_valid[2*node] ? node_index[2*node]  : node_index[2*node+1];
      node_action[node] = node_valid[2*node] ? node_action[2*node] : node_action[2*node+1];
    end
  end

  // reserved action forwards as transit
  wire [1:0] found_action = (node_action[1] == ACTION_LOCAL)   ? ACTION_LOCAL
                          : (node_action[1] == ACTION_DISCARD) ? ACTION_DISCARD
                          : ACTION_TRANSIT;

  always @(posedge core_clk) begin
    if (path_reset) begin
      decision_valid  <= 1'b0;
      decision_action <= ACTION_TRANSIT;
      decision_index  <= 6'd0;
      ev_discard      <= 1'b0;
    end else begin
      decision_valid  <= hit_valid;
      decision_action <= node_valid[1] ? found_action : ACTION_TRANSIT;
      decision_index  <= node_valid[1] ? node_index[1] : 6'd0;
      ev_discard      <= hit_valid & node_valid[1] & (found_action == ACTION_DISCARD);
    end
  end

endmodule

// Test and BIST pins of the top and its slices

// The top's functional and BIST modes hold test_mode and scan_en at 0 by case analysis, and each
// slice's BIST mode holds its bist_run at 1. The top wires its test_mode and scan_en ports to every
// slice, so this checker watches those ports and each slice's BIST pins at every core clock edge.
// A test reset ends BIST at once by design, so a sequence that it cuts short is counted apart.
module cfw_top_mode_check (
  input logic core_clk,
  input logic trst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [5:0] slice_bist_run,
  input logic [5:0] slice_bist_start,
  input logic [5:0] slice_bist_done
);
  string scope = $sformatf("%m");
  longint edges;
  int misses;
  int sequences[6];
  int cut;
  bit [5:0] in_sequence;
  bit [5:0] reset_seen;

  task automatic miss(string message);
    misses++;
    if (misses <= 5) begin
      $display("mode-check: FAIL %s: %s at %0t", scope, message, $realtime);
      $error("mode-check: %s", message);
    end
  endtask

  always @(posedge core_clk) begin
    edges++;
    if (test_mode !== 1'b0)
      miss($sformatf("test_mode is %b in a functional run", test_mode));
    if (scan_en !== 1'b0)
      miss($sformatf("scan_en is %b in a functional run", scan_en));

    // Follow each slice's BIST sequences from the start pulse to bist_done
    for (int s = 0; s < 6; s++) begin
      if (in_sequence[s] && trst_n !== 1'b1)
        reset_seen[s] = 1;
      if (in_sequence[s] && slice_bist_run[s] !== 1'b1) begin
        if (reset_seen[s])
          cut++;
        else
          miss($sformatf("bist_run of slice %0d is %b during the BIST sequence", s, slice_bist_run[s]));
        in_sequence[s] = 0;
      end else if (in_sequence[s] && slice_bist_done[s] === 1'b1)
        in_sequence[s] = 0;
      else if (!in_sequence[s] && slice_bist_start[s] === 1'b1 && slice_bist_run[s] === 1'b1) begin
        in_sequence[s] = 1;
        reset_seen[s] = 0;
        sequences[s]++;
      end
    end
  end

  final
    $display("mode-check: %s: %0d core edges with test_mode and scan_en at 0, BIST sequences by slice %0d %0d %0d %0d %0d %0d, %0d of them ended by a test reset, %0d misses",
             scope, edges, sequences[0], sequences[1], sequences[2], sequences[3], sequences[4], sequences[5], cut, misses);
endmodule

bind cfw_top cfw_top_mode_check mode_check (.*);

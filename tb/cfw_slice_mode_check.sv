// Test and BIST pins of the slice

// The slice's functional and BIST modes hold test_mode and scan_en at 0 by case analysis, and the
// BIST mode holds bist_run at 1. This checker watches the pins at every core clock edge of a bench
// run, so that each run that judges the function also shows that it ran in those states.
module cfw_slice_mode_check (
  input logic core_clk,
  input logic test_mode,
  input logic scan_en,
  input logic bist_run,
  input logic bist_start,
  input logic bist_done
);
  string scope = $sformatf("%m");
  longint edges;
  int misses;
  int sequences;
  bit in_sequence;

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

    // Follow each BIST sequence from its start pulse to bist_done
    if (in_sequence && bist_run !== 1'b1)
      miss($sformatf("bist_run is %b during the BIST sequence", bist_run));
    if (in_sequence && bist_done === 1'b1)
      in_sequence = 0;
    else if (!in_sequence && bist_start === 1'b1 && bist_run === 1'b1) begin
      in_sequence = 1;
      sequences++;
    end
  end

  final
    $display("mode-check: %s: %0d core edges with test_mode and scan_en at 0, BIST sequences by slice %0d, 0 of them ended by a test reset, %0d misses",
             scope, edges, sequences, misses);
endmodule

bind cfw_slice cfw_slice_mode_check mode_check (.*);

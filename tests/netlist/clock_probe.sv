// Core clock edge record

`timescale 1ns/1ps

module clock_probe (input wire clock);
  longint edges = 0;
  longint last_ps = 0;
  longint shortest_ps = 0;
  longint longest_ps = 0;
  longint digest = 0;

  // Keep the shortest and longest period and a digest of every edge time
  always @(posedge clock) begin
    real now;
    longint now_ps;

    // Take the time into a variable first, because Verilator 5.046 rounds $realtime to whole
    // nanoseconds inside a product
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    if (edges > 0) begin
      if (edges == 1 || now_ps - last_ps < shortest_ps)
        shortest_ps = now_ps - last_ps;
      if (now_ps - last_ps > longest_ps)
        longest_ps = now_ps - last_ps;
    end
    digest = digest * 1000003 + now_ps;
    last_ps = now_ps;
    edges++;
  end

  final
    $display("clock_probe: %0d rising edges, last at %0d ps, periods %0d to %0d ps, digest %016h", edges, last_ps,
             shortest_ps, longest_ps, digest);
endmodule

bind cfw_slice_tb clock_probe core_clock_probe (.clock(core_clk));

// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHIP = 0;
  parameter MAX_LENGTH = 2048;
  parameter SPREAD = 1;

  localparam CHAINS = 16;
  localparam MARGIN = 256;
  localparam CYCLES = MAX_LENGTH + MARGIN;

  // All clocks in phase at 100 MHz, rising 5 ns into each cycle, scan_out strobed 1 ns before
  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  generate
    if (CHIP) begin : g_chip
      cfw_top dut (
        .core_clk(clock), .ring_clk(clock), .tck(clock),
        .core_rst_n(1'b1), .ring_rst_n(1'b1), .trst_n(1'b1),
        .mac_rx_tdata(192'd0), .mac_rx_tkeep(24'd0), .mac_rx_tlast(6'd0), .mac_rx_tuser(6'd0),
        .mac_rx_tvalid(6'd0), .mac_tx_tdata(), .mac_tx_tkeep(), .mac_tx_tlast(), .mac_tx_tvalid(),
        .mac_tx_tready(6'd0),
        .local_ul_tdata(128'd0), .local_ul_tkeep(16'd0), .local_ul_tlast(1'b0), .local_ul_tdest(7'd0),
        .local_ul_tuser(33'd0), .local_ul_tvalid(1'b0), .local_ul_tready(),
        .local_dl_tdata(), .local_dl_tkeep(), .local_dl_tlast(), .local_dl_tdest(), .local_dl_tuser(),
        .local_dl_tvalid(), .local_dl_tready(1'b0),
        .sample_in(264'd0), .sample_out(),
        .ring_psel(1'b0), .ring_penable(1'b0), .ring_pwrite(1'b0), .ring_paddr(16'd0),
        .ring_pwdata(32'd0), .ring_prdata(), .ring_pready(), .ring_pslverr(),
        .tms(1'b1), .tdi(1'b0), .tdo(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
      );
    end else begin : g_slice
      cfw_slice dut (
        .core_clk(clock), .ring_clk(clock),
        .core_rst_n(1'b1), .ring_rst_n(1'b1), .slice_id(3'd0),
        .mac_rx_tdata(32'd0), .mac_rx_tkeep(4'd0), .mac_rx_tlast(1'b0), .mac_rx_tuser(1'b0),
        .mac_rx_tvalid(1'b0), .mac_tx_tdata(), .mac_tx_tkeep(), .mac_tx_tlast(), .mac_tx_tvalid(),
        .mac_tx_tready(1'b0),
        .local_ul_tdata(128'd0), .local_ul_tkeep(16'd0), .local_ul_tlast(1'b0), .local_ul_tdest(7'd0),
        .local_ul_tuser(33'd0), .local_ul_tvalid(1'b0), .local_ul_tready(),
        .local_dl_tdata(), .local_dl_tkeep(), .local_dl_tlast(), .local_dl_tuser(), .local_dl_tvalid(),
        .local_dl_tready(1'b0),
        .tod(64'd0), .timebase(48'd0),
        .ring_in_data(16'd0), .ring_in_valid(1'b0), .ring_in_last(1'b0),
        .ring_out_data(), .ring_out_valid(), .ring_out_last(),
        .bist_run(1'b0), .bist_start(1'b0), .bist_done(), .bist_fail(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
      );
    end
  endgenerate

  reg sent [0:CHAINS-1][0:CYCLES-1];
  reg seen [0:CHAINS-1][0:CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer delay;
  integer index;
  integer failures;
  integer shortest;
  integer longest;
  reg polarity;
  reg same;

  initial begin
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
    $display("scan_shift_tb: %s, %0d chains, %0d shift cycles at 10 ns", CHIP ? "chip" : "slice", CHAINS, CYCLES);

    // Shift a pseudo-random stream into every chain. The inputs change 2 ns after the falling edge,
    // never at it, because the first flops of some chains sample on the falling edge of tck.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #2.0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #2.0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      #1.0 clock = 1'b1;
      #5.0 clock = 1'b0;
      if (cycle % 1024 == 1023)
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
    end

    // Find the delay at which scan_out repeats scan_in, inverted or not, up to the last cycle
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      for (delay = 1; delay <= MAX_LENGTH && length[chain] == 0; delay = delay + 1) begin
        polarity = seen[chain][delay] ^ sent[chain][0];
        same = polarity === 1'b0 || polarity === 1'b1;
        for (index = delay; index < CYCLES && same; index = index + 1)
          same = (seen[chain][index] ^ sent[chain][index - delay]) === polarity;
        if (same) begin
          length[chain] = delay;
          inverted[chain] = polarity;
        end
      end
      if (length[chain] == 0) begin
        failures = failures + 1;
        $display("scan_shift_tb: chain %0d FAIL scan_out does not repeat scan_in within %0d cycles (last bits %b%b%b%b)",
                 chain, MAX_LENGTH, seen[chain][CYCLES-4], seen[chain][CYCLES-3], seen[chain][CYCLES-2],
                 seen[chain][CYCLES-1]);
      end else if (inverted[chain] != length[chain] % 2) begin
        failures = failures + 1;
        $display("scan_shift_tb: chain %0d FAIL %0d flops, but scan_out is %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      end else begin
        $display("scan_shift_tb: chain %0d length %0d, %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      end
    end

    // Hold the chains to one flop of difference at each level they pass
    shortest = MAX_LENGTH + 1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > 0) begin
        if (length[chain] < shortest)
          shortest = length[chain];
        if (length[chain] > longest)
          longest = length[chain];
      end
    if (longest > 0 && longest - shortest > SPREAD) begin
      failures = failures + 1;
      $display("scan_shift_tb: FAIL chains of %0d to %0d flops differ by more than %0d", shortest, longest, SPREAD);
    end

    if (failures == 0)
      $display("scan_shift_tb: SCAN PASS, chains of %0d to %0d flops", shortest, longest);
    else
      $display("scan_shift_tb: SCAN FAIL, %0d problems", failures);
    $finish;
  end

endmodule

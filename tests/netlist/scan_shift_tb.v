// Scan shift and capture testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHIP = 0;
  parameter MAX_LENGTH = 2048;
  parameter SPREAD = 1;

  localparam CHAINS = 16;
  localparam MARGIN = 256;
  localparam CYCLES = MAX_LENGTH + MARGIN;

  // Stream kinds of a window
  localparam ZEROS = 0;
  localparam ONES = 1;
  localparam RANDOM = 2;

  // One shift clock drives core_clk, ring_clk and tck in phase at 100 MHz, rising 5 ns into each
  // cycle, with scan_out strobed 1 ns before the rise
  reg clock = 1'b0;
  reg scan_enable = 1'b1;
  reg reset_n = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  generate
    if (CHIP) begin : g_chip
      cfw_top dut (
        .core_clk(clock), .ring_clk(clock), .tck(clock),
        .core_rst_n(reset_n), .ring_rst_n(reset_n), .trst_n(reset_n),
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
        .test_mode(1'b1), .scan_en(scan_enable), .scan_in(scan_in), .scan_out(scan_out)
      );
    end else begin : g_slice
      cfw_slice dut (
        .core_clk(clock), .ring_clk(clock),
        .core_rst_n(reset_n), .ring_rst_n(reset_n), .slice_id(3'd0),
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
        .test_mode(1'b1), .scan_en(scan_enable), .scan_in(scan_in), .scan_out(scan_out)
      );
    end
  endgenerate

  reg sent [0:CHAINS-1][0:CYCLES-1];
  reg seen [0:CHAINS-1][0:CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  reg [CHAINS-1:0] bits;
  reg [CHAINS-1:0] sampled;
  reg [8*512-1:0] record_name;
  integer record;
  integer window_cycles;
  integer chain;
  integer cycle;
  integer delay;
  integer index;
  integer failures;
  integer shortest;
  integer longest;
  reg polarity;
  reg same;

  // Run one clock cycle. The inputs change 2 ns after the falling edge, never at it, because the
  // first flops of some chains sample on the falling edge of tck.
  task clock_cycle;
    input [CHAINS-1:0] data;
    input enable;
    input in_reset;
    begin
      #2.0;
      scan_in = data;
      scan_enable = enable;
      reset_n = !in_reset;
      #2.0 sampled = scan_out;
      #1.0 clock = 1'b1;
      #5.0 clock = 1'b0;
    end
  endtask

  // Seed the stream generators of every chain
  task seed_streams;
    input [31:0] seed;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        lfsr[chain] = seed ^ (32'h0101_0101 * (chain + 1));
    end
  endtask

  // Pick the next bit of every chain's stream
  task next_bits;
    input integer kind;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
        bits[chain] = kind == RANDOM ? lfsr[chain][0] : kind == ONES;
      end
    end
  endtask

  // Shift one window, recording what goes in and what comes out
  task shift_window;
    input integer window;
    input integer kind;
    input [31:0] seed;
    begin
      seed_streams(seed);
      $fwrite(record, "window %0d %0d %0d\n", window, kind, window_cycles);
      for (cycle = 0; cycle < window_cycles; cycle = cycle + 1) begin
        next_bits(kind);
        clock_cycle(bits, 1'b1, 1'b0);
        $fwrite(record, "%0d %h %h\n", cycle, bits, sampled);
      end
      $display("scan_shift_tb: window %0d shifted", window);
    end
  endtask

  // Capture for one clock with scan_en low, scan_in held at its last value
  task capture;
    input in_reset;
    begin
      clock_cycle(bits, 1'b0, in_reset);
      $fwrite(record, "capture %0d\n", in_reset);
      $display("scan_shift_tb: capture with the resets %s", in_reset ? "asserted" : "released");
    end
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("record=%s", record_name)) begin
      $display("scan_shift_tb: SHIFT FAIL, no +record file given");
      $finish;
    end
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $display("scan_shift_tb: SHIFT FAIL, cannot write the record file");
      $finish;
    end
    $display("scan_shift_tb: %s, %0d chains, windows of %0d shift cycles at 10 ns", CHIP ? "chip" : "slice",
             CHAINS, CYCLES);

    // Shift a pseudo-random stream into every chain
    seed_streams(32'h1357_9BDF);
    $fwrite(record, "window 0 %0d %0d\n", RANDOM, CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      next_bits(RANDOM);
      clock_cycle(bits, 1'b1, 1'b0);
      $fwrite(record, "%0d %h %h\n", cycle, bits, sampled);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = bits[chain];
        seen[chain][cycle] = sampled[chain];
      end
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
      $display("scan_shift_tb: SHIFT PASS, chains of %0d to %0d flops", shortest, longest);
    else
      $display("scan_shift_tb: SHIFT FAIL, %0d problems", failures);

    // Load, capture and unload, in windows that cover the longest chain. Constant streams give
    // complementary loads for the reset captures, and each capture is repeated from the same load
    // to show that it depends on the load alone.
    window_cycles = longest > 0 ? longest + MARGIN : CYCLES;
    shift_window(1, ONES, 0);
    capture(1'b1);
    shift_window(2, ZEROS, 0);
    capture(1'b1);
    shift_window(3, ONES, 0);
    capture(1'b1);
    shift_window(4, RANDOM, 32'h2468_ACE0);
    capture(1'b0);
    shift_window(5, RANDOM, 32'h2468_ACE0);
    capture(1'b0);
    shift_window(6, RANDOM, 32'h0F1E_2D3C);
    shift_window(7, ZEROS, 0);

    $fclose(record);
    $display("scan_shift_tb: DONE, 8 windows recorded");
    $finish;
  end

endmodule

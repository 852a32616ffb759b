// TAP and memory BIST testbench

`timescale 1ns/1ps

module tap_bist_tb;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST = 4'b1000;
  localparam [3:0] IR_BYPASS = 4'b1111;
  localparam [31:0] IDCODE = 32'h1CF0_0001;
  localparam integer DONE_LIMIT = 3000;

  // Clocks as in functional use, tck at 10 ns
  real core_period;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  wire tdo;
  integer cycle = 0;

  initial begin
    core_period = 0.853333;
    forever begin
      #(core_period / 2.0) core_clk = !core_clk;
      if (core_clk)
        cycle = cycle + 1;
    end
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = !ring_clk;
  end

  initial begin
    #3.1;
    forever #5.0 tck = !tck;
  end

  // Ports idle, every sink ready
  cfw_top dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .tck(tck),
    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n), .trst_n(trst_n),
    .mac_rx_tdata(192'd0), .mac_rx_tkeep(24'd0), .mac_rx_tlast(6'd0), .mac_rx_tuser(6'd0),
    .mac_rx_tvalid(6'd0), .mac_tx_tdata(), .mac_tx_tkeep(), .mac_tx_tlast(), .mac_tx_tvalid(),
    .mac_tx_tready(6'h3F),
    .local_ul_tdata(128'd0), .local_ul_tkeep(16'd0), .local_ul_tlast(1'b0), .local_ul_tdest(7'd0),
    .local_ul_tuser(33'd0), .local_ul_tvalid(1'b0), .local_ul_tready(),
    .local_dl_tdata(), .local_dl_tkeep(), .local_dl_tlast(), .local_dl_tdest(), .local_dl_tuser(),
    .local_dl_tvalid(), .local_dl_tready(1'b1),
    .sample_in(264'd0), .sample_out(),
    .ring_psel(1'b0), .ring_penable(1'b0), .ring_pwrite(1'b0), .ring_paddr(16'd0),
    .ring_pwdata(32'd0), .ring_prdata(), .ring_pready(), .ring_pslverr(),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out()
  );

  integer failures = 0;

  task fail;
    input [8*120-1:0] message;
    begin
      failures = failures + 1;
      $display("tap_bist_tb: FAIL at core cycle %0d: %0s", cycle, message);
    end
  endtask

  // Change tms and tdi 1 ns after the falling edge of tck, so that no register of the falling edge
  // races them, and sample tdo on the rising edge
  task tap_step;
    input tms_value;
    input tdi_value;
    output tdo_value;
    begin
      @(negedge tck);
      #1.0;
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  reg unused;
  integer step;

  task tap_reset;
    begin
      for (step = 0; step < 5; step = step + 1)
        tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task shift_ir;
    input [3:0] code;
    output [3:0] captured;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (step = 0; step < 4; step = step + 1)
        tap_step(step == 3, code[step], captured[step]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  integer update_cycle;

  task shift_dr;
    input integer length;
    input [63:0] data;
    output [63:0] captured;
    begin
      captured = 64'd0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (step = 0; step < length; step = step + 1)
        tap_step(step == length - 1, data[step], captured[step]);
      tap_step(1'b1, 1'b0, unused);
      update_cycle = cycle;
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  reg [63:0] value;
  reg [3:0] instruction;
  reg done;
  reg running;
  reg [29:0] failed;

  task mbist_status;
    input [1:0] command;
    begin
      shift_dr(32, {62'd0, command}, value);
      done = value[31];
      running = value[30];
      failed = value[29:0];
    end
  endtask

  // One line for each failing SRAM
  integer sram;

  task show_failed;
    input [29:0] bits;
    begin
      for (sram = 0; sram < 30; sram = sram + 1)
        if (bits[sram]) begin
          if (sram % 5 == 4)
            $display("tap_bist_tb: BIST reports slice %0d descriptor SRAM failing (bit %0d)", sram / 5, sram);
          else
            $display("tap_bist_tb: BIST reports slice %0d queue bank %0d failing (bit %0d)", sram / 5, sram % 5, sram);
        end
    end
  endtask

  reg [29:0] expected;
  integer start;
  integer captured_at;

  initial begin
    expected = 30'd0;
    if ($value$plusargs("bist_fail=%h", expected))
      $display("tap_bist_tb: BIST must report fail bits %h", expected);
    else
      $display("tap_bist_tb: BIST must report every SRAM good");

    // Release the resets, then Test-Logic-Reset through tms
    #20.0 trst_n = 1'b1;
    #15.0 ring_rst_n = 1'b1;
    #10.2 core_rst_n = 1'b1;
    tap_reset();
    $display("tap_bist_tb: out of reset at core cycle %0d", cycle);

    $display("tap_bist_tb: IDCODE from Test-Logic-Reset, Capture-IR, BYPASS");
    shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail("IDCODE after Test-Logic-Reset is wrong");
    shift_ir(IR_BYPASS, instruction);
    if (instruction[1:0] !== 2'b01)
      fail("Capture-IR does not load xx01");
    shift_dr(40, 64'hA5_C3F0_0F1E, value);
    if (value[0] !== 1'b0 || value[39:1] !== 39'h25_C3F0_0F1E)
      fail("BYPASS is not one bit that captures zero");
    shift_ir(4'b0101, instruction);
    shift_dr(40, 64'h5A_3C0F_F0E1, value);
    if (value[0] !== 1'b0 || value[39:1] !== 39'h5A_3C0F_F0E1)
      fail("code 0101 does not select BYPASS");
    shift_ir(IR_IDCODE, instruction);
    shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail("the IDCODE instruction does not read IDCODE");

    $display("tap_bist_tb: MBIST status before BIST");
    shift_ir(IR_MBIST, instruction);
    mbist_status(2'd0);
    if (done !== 1'b0 || running !== 1'b0 || failed !== 30'd0)
      fail("MBIST status before BIST is not all zero");

    $display("tap_bist_tb: run, then start March C- at core cycle %0d", cycle);
    mbist_status(2'd1);
    repeat (40)
      @(posedge core_clk);
    mbist_status(2'd3);
    start = update_cycle;
    mbist_status(2'd1);
    if (running !== 1'b1 || done !== 1'b0)
      fail("MBIST status right after the start is not running");

    // Poll until done, judging the time by the cycle in which each capture began
    captured_at = cycle;
    while (done !== 1'b1 && captured_at - start <= DONE_LIMIT + 20) begin
      captured_at = cycle;
      mbist_status(2'd1);
    end
    if (done !== 1'b1)
      fail("BIST is not done within 3,000 core cycles");
    else
      $display("tap_bist_tb: done, captured %0d core cycles after the start", captured_at - start);
    if (running !== 1'b0)
      fail("running stays high after done");
    $display("tap_bist_tb: fail bits %h", failed);
    show_failed(failed);
    if (failed !== expected) begin
      $display("tap_bist_tb: fail bits expected %h", expected);
      fail("BIST reports other SRAMs than expected");
    end

    $display("tap_bist_tb: leaving BIST, done falls and the fail bits stay");
    mbist_status(2'd0);
    repeat (4)
      tap_step(1'b0, 1'b0, unused);
    mbist_status(2'd0);
    if (done !== 1'b0 || running !== 1'b0 || failed !== expected)
      fail("MBIST status after BIST is wrong");

    $display("tap_bist_tb: test reset selects IDCODE");
    trst_n = 1'b0;
    #30.0 trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail("IDCODE is not selected after test reset");

    if (failures == 0)
      $display("tap_bist_tb: TAP PASS");
    else
      $display("tap_bist_tb: TAP FAIL, %0d problems", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("tap_bist_tb: TAP FAIL, still running after 200 us");
    $finish;
  end

endmodule

// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  // Control outputs that must be known from the time the resets have acted: the handshakes and
  // last flags of every stream port, the APB response, tdo, and at each slice's boundary the same
  // stream controls, the ring flit flags and the BIST controls and status
  localparam TOP_CONTROLS = 18;
  localparam SLICE_CONTROLS = 17;
  localparam CONTROLS = TOP_CONTROLS + 6 * SLICE_CONTROLS;

  localparam real CORE_PERIOD = 0.853333;
  localparam real RING_PERIOD = 4.0;
  localparam real ASSERT_AT = 20.0;
  localparam real ACTED_AT = ASSERT_AT + 16 * RING_PERIOD;
  localparam real RELEASE_AT = 180.0;
  localparam real END_AT = 320.0;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg trst_n = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  wire [191:0] mac_tx_tdata;
  wire [23:0] mac_tx_tkeep;
  wire [5:0] mac_tx_tlast;
  wire [5:0] mac_tx_tvalid;
  wire local_ul_tready;
  wire [127:0] local_dl_tdata;
  wire [15:0] local_dl_tkeep;
  wire local_dl_tlast;
  wire [2:0] local_dl_tdest;
  wire [7:0] local_dl_tuser;
  wire local_dl_tvalid;
  wire [263:0] sample_out;
  wire [31:0] ring_prdata;
  wire ring_pready;
  wire ring_pslverr;
  wire tdo;
  wire [15:0] scan_out;

  // Data inputs stay unknown while their valid or select is low, as a source may leave them
  cfw_top dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .tck(1'b0),
    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n), .trst_n(trst_n),
    .mac_rx_tdata({192{1'bx}}), .mac_rx_tkeep({24{1'bx}}), .mac_rx_tlast({6{1'bx}}), .mac_rx_tuser({6{1'bx}}),
    .mac_rx_tvalid(6'd0), .mac_tx_tdata(mac_tx_tdata), .mac_tx_tkeep(mac_tx_tkeep), .mac_tx_tlast(mac_tx_tlast),
    .mac_tx_tvalid(mac_tx_tvalid), .mac_tx_tready(6'd0),
    .local_ul_tdata({128{1'bx}}), .local_ul_tkeep({16{1'bx}}), .local_ul_tlast(1'bx), .local_ul_tdest({7{1'bx}}),
    .local_ul_tuser({33{1'bx}}), .local_ul_tvalid(1'b0), .local_ul_tready(local_ul_tready),
    .local_dl_tdata(local_dl_tdata), .local_dl_tkeep(local_dl_tkeep), .local_dl_tlast(local_dl_tlast),
    .local_dl_tdest(local_dl_tdest), .local_dl_tuser(local_dl_tuser), .local_dl_tvalid(local_dl_tvalid),
    .local_dl_tready(1'b0),
    .sample_in({264{1'bx}}), .sample_out(sample_out),
    .ring_psel(1'b0), .ring_penable(1'b0), .ring_pwrite(1'bx), .ring_paddr({16{1'bx}}),
    .ring_pwdata({32{1'bx}}), .ring_prdata(ring_prdata), .ring_pready(ring_pready), .ring_pslverr(ring_pslverr),
    .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {
    mac_tx_tvalid, mac_tx_tlast, local_ul_tready, local_dl_tvalid, local_dl_tlast, ring_pready, ring_pslverr, tdo,
    dut.u_slice0.mac_tx_tvalid, dut.u_slice0.mac_tx_tlast, dut.u_slice0.local_ul_tready,
    dut.u_slice0.local_dl_tvalid, dut.u_slice0.local_dl_tlast, dut.u_slice0.ring_out_valid,
    dut.u_slice0.ring_out_last, dut.u_slice0.bist_run, dut.u_slice0.bist_start, dut.u_slice0.bist_done,
    dut.u_slice0.bist_fail, dut.u_slice0.local_ul_tvalid, dut.u_slice0.local_dl_tready,
    dut.u_slice1.mac_tx_tvalid, dut.u_slice1.mac_tx_tlast, dut.u_slice1.local_ul_tready,
    dut.u_slice1.local_dl_tvalid, dut.u_slice1.local_dl_tlast, dut.u_slice1.ring_out_valid,
    dut.u_slice1.ring_out_last, dut.u_slice1.bist_run, dut.u_slice1.bist_start, dut.u_slice1.bist_done,
    dut.u_slice1.bist_fail, dut.u_slice1.local_ul_tvalid, dut.u_slice1.local_dl_tready,
    dut.u_slice2.mac_tx_tvalid, dut.u_slice2.mac_tx_tlast, dut.u_slice2.local_ul_tready,
    dut.u_slice2.local_dl_tvalid, dut.u_slice2.local_dl_tlast, dut.u_slice2.ring_out_valid,
    dut.u_slice2.ring_out_last, dut.u_slice2.bist_run, dut.u_slice2.bist_start, dut.u_slice2.bist_done,
    dut.u_slice2.bist_fail, dut.u_slice2.local_ul_tvalid, dut.u_slice2.local_dl_tready,
    dut.u_slice3.mac_tx_tvalid, dut.u_slice3.mac_tx_tlast, dut.u_slice3.local_ul_tready,
    dut.u_slice3.local_dl_tvalid, dut.u_slice3.local_dl_tlast, dut.u_slice3.ring_out_valid,
    dut.u_slice3.ring_out_last, dut.u_slice3.bist_run, dut.u_slice3.bist_start, dut.u_slice3.bist_done,
    dut.u_slice3.bist_fail, dut.u_slice3.local_ul_tvalid, dut.u_slice3.local_dl_tready,
    dut.u_slice4.mac_tx_tvalid, dut.u_slice4.mac_tx_tlast, dut.u_slice4.local_ul_tready,
    dut.u_slice4.local_dl_tvalid, dut.u_slice4.local_dl_tlast, dut.u_slice4.ring_out_valid,
    dut.u_slice4.ring_out_last, dut.u_slice4.bist_run, dut.u_slice4.bist_start, dut.u_slice4.bist_done,
    dut.u_slice4.bist_fail, dut.u_slice4.local_ul_tvalid, dut.u_slice4.local_dl_tready,
    dut.u_slice5.mac_tx_tvalid, dut.u_slice5.mac_tx_tlast, dut.u_slice5.local_ul_tready,
    dut.u_slice5.local_dl_tvalid, dut.u_slice5.local_dl_tlast, dut.u_slice5.ring_out_valid,
    dut.u_slice5.ring_out_last, dut.u_slice5.bist_run, dut.u_slice5.bist_start, dut.u_slice5.bist_done,
    dut.u_slice5.bist_fail, dut.u_slice5.local_ul_tvalid, dut.u_slice5.local_dl_tready
  };

  // Name of a bit of the control vector
  reg [8*40-1:0] name;

  task control_name;
    input integer bit_index;
    integer position;
    integer slice;
    begin
      position = CONTROLS - 1 - bit_index;
      if (position < 6)
        $sformat(name, "mac_tx_tvalid[%0d]", 5 - position);
      else if (position < 12)
        $sformat(name, "mac_tx_tlast[%0d]", 11 - position);
      else if (position < TOP_CONTROLS) begin
        case (position)
          12: name = "local_ul_tready";
          13: name = "local_dl_tvalid";
          14: name = "local_dl_tlast";
          15: name = "ring_pready";
          16: name = "ring_pslverr";
          default: name = "tdo";
        endcase
      end else begin
        slice = (position - TOP_CONTROLS) / SLICE_CONTROLS;
        position = (position - TOP_CONTROLS) % SLICE_CONTROLS;
        case (position)
          0: $sformat(name, "u_slice%0d.mac_tx_tvalid", slice);
          1: $sformat(name, "u_slice%0d.mac_tx_tlast", slice);
          2: $sformat(name, "u_slice%0d.local_ul_tready", slice);
          3: $sformat(name, "u_slice%0d.local_dl_tvalid", slice);
          4: $sformat(name, "u_slice%0d.local_dl_tlast", slice);
          5: $sformat(name, "u_slice%0d.ring_out_valid", slice);
          6: $sformat(name, "u_slice%0d.ring_out_last", slice);
          7: $sformat(name, "u_slice%0d.bist_run", slice);
          8: $sformat(name, "u_slice%0d.bist_start", slice);
          9: $sformat(name, "u_slice%0d.bist_done", slice);
          15: $sformat(name, "u_slice%0d.local_ul_tvalid", slice);
          16: $sformat(name, "u_slice%0d.local_dl_tready", slice);
          default: $sformat(name, "u_slice%0d.bist_fail[%0d]", slice, 14 - position);
        endcase
      end
    end
  endtask

  reg [CONTROLS-1:0] reported;
  integer samples;
  integer unknown;
  integer failures;
  integer index;

  // Check every control at each falling core_clk edge from the time the resets have acted
  initial begin
    reported = {CONTROLS{1'b0}};
    samples = 0;
    failures = 0;
    $display("reset_x_tb: %0d controls, all state unknown, tck stopped", CONTROLS);

    #ASSERT_AT;
    $display("reset_x_tb: resets asserted at %0.1f ns", $realtime);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;

    #(ACTED_AT - ASSERT_AT);
    $display("reset_x_tb: checking from %0.1f ns, releasing at %0.1f ns, until %0.1f ns", $realtime, RELEASE_AT,
             END_AT);
    while ($realtime < END_AT) begin
      @(negedge core_clk);
      if ($realtime >= RELEASE_AT && core_rst_n == 1'b0) begin
        trst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        $display("reset_x_tb: resets released at %0.1f ns", $realtime);
      end
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !reported[index]) begin
          reported[index] = 1'b1;
          failures = failures + 1;
          control_name(index);
          $display("reset_x_tb: FAIL %0s is %b at %0.1f ns, %0s", name, control[index], $realtime,
                   core_rst_n ? "after the release" : "in reset");
        end
    end

    unknown = 0;
    for (index = 0; index < CONTROLS; index = index + 1)
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        unknown = unknown + 1;
    if (failures == 0)
      $display("reset_x_tb: RESET PASS, %0d controls known in %0d samples", CONTROLS, samples);
    else
      $display("reset_x_tb: RESET FAIL, %0d controls unknown at some sample, %0d at the end", failures, unknown);
    $finish;
  end

endmodule

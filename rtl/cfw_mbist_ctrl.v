// Memory BIST control

module cfw_mbist_ctrl (
  input  wire        tck,
  input  wire        tdi,
  input  wire        mbist_capture,
  input  wire        mbist_shift,
  output wire        mbist_dr_out,
  output wire [1:0]  mbist_dr_command,
  input  wire        bist_run_command,
  input  wire        bist_start_toggle,

  input  wire        core_clk,
  input  wire        core_reset,
  output wire [5:0]  slice_bist_run,
  output wire [5:0]  slice_bist_start,
  input  wire [5:0]  slice_bist_done,
  input  wire [29:0] slice_bist_fail
);

  // Command into the core domain
  wire run_seen;
  wire toggle_seen;

  cfw_sync u_run_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (bist_run_command),
    .q     (run_seen)
  );

  cfw_sync u_toggle_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (bist_start_toggle),
    .q     (toggle_seen)
  );

  // Delay the start so that run is already high when it arrives
  reg       toggle_late;
  reg       toggle_last;
  reg [2:0] settle;
  reg       start_pulse;

  always @(posedge core_clk) begin
    if (core_reset) begin
      toggle_late <= 1'b0;
      toggle_last <= 1'b0;
      settle      <= 3'd0;
      start_pulse <= 1'b0;
    end else begin
      toggle_late <= toggle_seen;
      toggle_last <= toggle_late;
      if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end

      // Ignore the toggle level found after a core reset. It reaches toggle_last at the fourth
      // edge after the release, through the synchronizer and toggle_late.
      start_pulse <= settle == 3'd4 && toggle_late != toggle_last && run_seen;
    end
  end

  // Port registers, one a slice pitch east of the last
  reg [5:0] run_stage;
  reg [5:0] start_stage;

  always @(posedge core_clk) begin
    if (core_reset) begin
      run_stage   <= 6'd0;
      start_stage <= 6'd0;
    end else begin
      run_stage   <= {run_stage[4:0], run_seen};
      start_stage <= {start_stage[4:0], start_pulse};
    end
  end

  assign slice_bist_run   = run_stage;
  assign slice_bist_start = start_stage;

  // Status back from the slices, gathered from east to west. The fail bits pass in a few cycles
  // and are read only through the synchronizer, so they take no reset.
  reg [5:0]  done_port;
  reg [29:0] fail_port;

  always @(posedge core_clk) begin
    if (core_reset) begin
      done_port <= 6'd0;
    end else begin
      done_port <= slice_bist_done;
    end
  end

  always @(posedge core_clk) begin
    fail_port <= slice_bist_fail;
  end

  wire [6:0]    done_chain;
  wire [7*30-1:0] fail_chain;

  assign done_chain[6]           = 1'b1;
  assign fail_chain[30*6 +: 30]  = 30'd0;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_gather
      reg        done_stage;
      reg [29:0] fail_stage;

      always @(posedge core_clk) begin
        if (core_reset) begin
          done_stage <= 1'b0;
        end else begin
          done_stage <= done_port[k] && done_chain[k+1];
        end
      end

      always @(posedge core_clk) begin
        fail_stage <= fail_chain[30*(k+1) +: 30];
        fail_stage[5*k +: 5] <= fail_port[5*k +: 5];
      end

      assign done_chain[k]          = done_stage;
      assign fail_chain[30*k +: 30] = fail_stage;
    end
  endgenerate

  wire        done_all = done_chain[0];
  wire [29:0] fail_all = fail_chain[29:0];

  // Running from a start until every slice is done again
  reg running;
  reg done_dropped;

  always @(posedge core_clk) begin
    if (core_reset) begin
      running      <= 1'b0;
      done_dropped <= 1'b0;
    end else if (start_pulse) begin
      running      <= 1'b1;
      done_dropped <= 1'b0;
    end else if (running) begin
      if (!done_all) begin
        done_dropped <= 1'b1;
      end
      if (done_dropped && done_all) begin
        running <= 1'b0;
      end
      if (!run_seen) begin
        running <= 1'b0;
      end
    end
  end

  reg [31:0] status;

  always @(posedge core_clk) begin
    if (core_reset) begin
      status <= 32'd0;
    end else begin
      status <= {done_all, running, fail_all};
    end
  end

  // Status into the tck domain
  wire [31:0] status_seen;

  cfw_sync #(.WIDTH(32)) u_status_sync (
    .clk   (tck),
    .reset (1'b0),
    .d     (status),
    .q     (status_seen)
  );

  // MBIST data register
  reg [31:0] data_register;

  always @(posedge tck) begin
    if (mbist_capture) begin
      data_register <= status_seen;
    end else if (mbist_shift) begin
      data_register <= {tdi, data_register[31:1]};
    end
  end

  assign mbist_dr_out     = data_register[0];
  assign mbist_dr_command = data_register[1:0];

endmodule

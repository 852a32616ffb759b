// Test and BIST pins forced part-way through a bench run

// +mode_fault=PIN forces the pin at the design's port after +mode_fault_cycle core cycles (2,000 by
// default): test_mode or scan_en to 1, or bist_run to 0 that many cycles into the BIST sequence
module cfw_slice_tb_mode_fault;
  string pin;
  int cycle = 2000;

  initial
    if ($value$plusargs("mode_fault=%s", pin)) begin
      void'($value$plusargs("mode_fault_cycle=%d", cycle));
      if (pin == "bist_run") begin
        wait (dut.bist_start === 1'b1 && dut.bist_run === 1'b1);
        repeat (cycle) @(posedge dut.core_clk);
        $display("mode_fault: bist_run forced to 0 at %0t", $realtime);
        force dut.bist_run = 1'b0;
      end else begin
        repeat (cycle) @(posedge dut.core_clk);
        $display("mode_fault: %s forced to 1 at %0t", pin, $realtime);
        case (pin)
          "test_mode": force dut.test_mode = 1'b1;
          "scan_en": force dut.scan_en = 1'b1;
          default: $fatal(1, "mode_fault: no pin %s", pin);
        endcase
      end
    end
endmodule

// At the top the BIST pins are those of the slices, from the top's BIST controller
module cfw_top_tb_mode_fault;
  string pin;
  int cycle = 2000;

  initial
    if ($value$plusargs("mode_fault=%s", pin)) begin
      void'($value$plusargs("mode_fault_cycle=%d", cycle));
      if (pin == "bist_run") begin
        wait (dut.slice_bist_start[0] === 1'b1 && dut.slice_bist_run[0] === 1'b1);
        repeat (cycle) @(posedge dut.core_clk);
        $display("mode_fault: bist_run of every slice forced to 0 at %0t", $realtime);
        force dut.slice_bist_run = 6'b0;
      end else begin
        repeat (cycle) @(posedge dut.core_clk);
        $display("mode_fault: %s forced to 1 at %0t", pin, $realtime);
        case (pin)
          "test_mode": force dut.test_mode = 1'b1;
          "scan_en": force dut.scan_en = 1'b1;
          default: $fatal(1, "mode_fault: no pin %s", pin);
        endcase
      end
    end
endmodule

bind cfw_slice_tb cfw_slice_tb_mode_fault mode_fault ();
bind cfw_top_tb cfw_top_tb_mode_fault mode_fault ();

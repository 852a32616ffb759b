// Reset synchronizer

module cfw_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset
);

  reg stage1;
  reg stage2;

  // Assert at once, release after two rising edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Let the pin act directly in scan test
  assign reset = test_mode ? !rst_n : !stage2;

endmodule

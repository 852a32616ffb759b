// Sample bus register stage

module cfw_sample_stage (
  input  wire         clk,
  input  wire [263:0] d,
  output reg  [263:0] q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule

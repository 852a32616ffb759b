// Inverting register stage

module cfw_sample_stage #(
  parameter WIDTH = 264
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q_inverted
);

  reg [WIDTH-1:0] q;

  always @(posedge clk) begin
    q <= d;
  end

  // The library's flops have only an inverted output, so the stage hands on the complement and
  // needs no inverter. Chain the stages in pairs to restore the data.
  assign q_inverted = ~q;

endmodule

// Stream register stage with registered ready

module cfw_skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] in_data,
  input  wire             in_valid,
  output reg              in_ready,
  output reg  [WIDTH-1:0] out_data,
  output reg              out_valid,
  input  wire             out_ready
);

  reg [WIDTH-1:0] skid_data;
  reg             skid_valid;

  wire out_free = out_ready || !out_valid;
  wire in_take  = in_valid && in_ready;

  // Output register
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_take;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_take) begin
        out_data <= in_data;
      end
    end
  end

  // Hold one beat while the output stalls
  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!out_free && in_take) begin
      skid_data <= in_data;
    end
  end

  // Refuse input in reset and while the skid register is full
  always @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(!out_free && (skid_valid || in_take));
    end
  end

endmodule

// Stream register stage with registered ready

module cfw_skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] in_data,
  input  wire             in_valid,
  output reg              in_ready,
  output wire [WIDTH-1:0] out_data,
  output reg              out_valid,
  input  wire             out_ready
);

  wire in_take  = in_valid & in_ready;
  wire out_take = out_valid & out_ready;

  // Occupancy: out_valid for one beat or more, in_ready low for two
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= in_take | (out_valid & ~(out_take & in_ready));
      in_ready  <= ~(out_valid & ~out_take & (in_take | ~in_ready));
    end
  end

  // Write and read the two entries in turn. The read side keeps a flop for each entry, so that
  // the output takes a single and-or gate a bit.
  reg write_select;
  reg read_entry0;
  reg read_entry1;

  always @(posedge clk) begin
    if (reset) begin
      write_select <= 1'b0;
      read_entry0  <= 1'b1;
      read_entry1  <= 1'b0;
    end else begin
      if (in_take) begin
        write_select <= ~write_select;
      end
      if (out_take) begin
        read_entry0 <= ~read_entry0;
        read_entry1 <= ~read_entry1;
      end
    end
  end

  // Entries, each on its own clock gate
  wire            entry0_clock;
  wire            entry1_clock;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  cfw_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (in_take & ~write_select),
    .test_enable (scan_en),
    .gated_clk   (entry0_clock)
  );

  cfw_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (in_take & write_select),
    .test_enable (scan_en),
    .gated_clk   (entry1_clock)
  );

  always @(posedge entry0_clock) begin
    entry0 <= in_data;
  end

  always @(posedge entry1_clock) begin
    entry1 <= in_data;
  end

  assign out_data = (entry0 & {WIDTH{read_entry0}}) | (entry1 & {WIDTH{read_entry1}});

endmodule

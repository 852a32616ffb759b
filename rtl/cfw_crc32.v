// CRC-32 byte step
module cfw_crc32 #(
  parameter BYTES = 4
) (
  input  [31:0]          crc,
  input  [8*BYTES-1:0]   data,
  output [31:0]          next
);

  localparam WIDTH = 32 + 8 * BYTES;

  // inputs that feed one output bit, found by stepping each unit vector through the shift register
  function [WIDTH-1:0] taps;
    input integer bit_out;
    integer       source;
    integer       step;
    reg   [31:0]  state;
    reg           feed;
    begin
      taps = {WIDTH{1'b0}};
      for (source = 0; source < WIDTH; source = source + 1) begin
        state = (source < 32) ? (32'd1 << source) : 32'd0;
        for (step = 0; step < 8 * BYTES; step = step + 1) begin
          feed  = state[0] ^ (source == 32 + step);
          state = {1'b0, state[31:1]} ^ (32'hEDB88320 & {32{feed}});
        end
        taps[source] = state[bit_out];
      end
    end
  endfunction

  // one balanced XOR tree per output bit
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
      localparam [WIDTH-1:0] TAPS = taps(bit_index);
      assign next[bit_index] = ^({data, crc} & TAPS);
    end
  endgenerate

endmodule

// CRC-32 byte step
module cfw_crc32 #(
  parameter BYTES = 4
) (
  input  [31:0]          crc,
  input  [8*BYTES-1:0]   data,
  output [31:0]          next
);

  reg [31:0] value;
  integer    bit_index;

  // shift the data in least significant bit first
  always @* begin
    value = crc;
    for (bit_index = 0; bit_index < 8 * BYTES; bit_index = bit_index + 1)
      value = {1'b0, value[31:1]} ^ (32'hEDB88320 & {32{value[0] ^ data[bit_index]}});
  end

  assign next = value;

endmodule

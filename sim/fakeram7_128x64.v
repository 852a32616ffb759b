// Descriptor SRAM model

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [6:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:127];

    // Write the addressed word
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Register read data, holding it across writes and idle cycles
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule

// Queue line SRAM wrapper

module cfw_sram_256x128 (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         bist_select,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data,
    input  wire         bist_enable,
    input  wire         bist_write,
    input  wire [7:0]   bist_address,
    input  wire [127:0] bist_write_data
);

    wire         use_bist;
    wire         macro_enable;
    wire         macro_write;
    wire [7:0]   macro_address;
    wire [127:0] macro_write_data;
    wire [127:0] macro_read_data;
    wire         bypass_clk;
    reg  [127:0] bypass_data;

    // Select the BIST port
    assign use_bist = bist_select & ~test_mode;

    // Keep the macro idle in test mode
    assign macro_enable = ~test_mode & (use_bist ? bist_enable : enable);
    assign macro_write = use_bist ? bist_write : write;
    assign macro_address = use_bist ? bist_address : address;
    assign macro_write_data = use_bist ? bist_write_data : write_data;

    fakeram_256x128 u_macro (
        .rd_out  (macro_read_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_write_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

    // The wrapper has no scan enable, so test_mode opens this gate in shift and capture alike
    // and keeps the bypass flops unclocked in functional use and BIST.
    cfw_clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (test_mode),
        .test_enable (test_mode),
        .gated_clk   (bypass_clk)
    );

    // Capture write data for the test bypass
    always @(posedge bypass_clk) begin
        bypass_data <= write_data;
    end

    // Return the bypass in test mode
    assign read_data = test_mode ? bypass_data : macro_read_data;

endmodule

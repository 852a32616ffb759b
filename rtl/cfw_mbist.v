// March C- memory BIST engine

module cfw_mbist (
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire         bist_run,
    input  wire         bist_start,
    output reg          bist_done,
    output reg  [4:0]   bist_fail,

    output reg          bist_select,
    output reg          bist_enable,
    output reg          bist_desc_enable,
    output reg          bist_write,
    output reg  [7:0]   bist_address,
    output wire [127:0] bist_write_data,

    input  wire [511:0] bank_read_data,
    input  wire [63:0]  desc_read_data
);

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    reg         running;
    reg  [2:0]  element;
    reg         second;
    reg  [7:0]  address;
    reg  [2:0]  drain;
    reg         write_value;

    wire        down;
    wire        single;
    wire        op_write;
    wire        op_value;
    wire        element_end;
    wire        last_op;
    wire        address_end;

    assign down = (element == 3'd3) | (element == 3'd4);
    assign single = (element == 3'd0) | (element == 3'd5);
    assign op_write = (element == 3'd0) | second;
    assign op_value = (element == 3'd2) | (element == 3'd4) ? ~second : second;
    assign address_end = down ? (address == 8'd0) : (address == 8'd255);
    assign element_end = (single | second) & address_end;
    assign last_op = element_end & (element == 3'd5);

    // Sequence
    always @(posedge core_clk) begin
        if (core_reset | ~bist_run) begin
            running <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
        end else if (bist_start) begin
            running <= 1'b1;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
        end else if (running) begin
            if (last_op) begin
                running <= 1'b0;
            end
            if (element_end) begin
                element <= element + 3'd1;
                second <= 1'b0;
                address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
            end else if (single | second) begin
                second <= 1'b0;
                address <= down ? address - 8'd1 : address + 8'd1;
            end else begin
                second <= 1'b1;
            end
        end
    end

    // Operation registers driving the wrappers
    always @(posedge core_clk) begin
        if (core_reset) begin
            bist_select <= 1'b0;
            bist_enable <= 1'b0;
            bist_desc_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= 8'd0;
            write_value <= 1'b0;
        end else begin
            bist_select <= bist_run;
            bist_enable <= running & bist_run & ~bist_start;
            bist_desc_enable <= running & bist_run & ~bist_start & ~address[7];
            bist_write <= op_write;
            bist_address <= address;
            write_value <= op_value;
        end
    end

    assign bist_write_data = {128{write_value}};

    // Compare every bit of each read, reduced to groups of eight beside the read data
    reg         check_bank;
    reg         check_desc;
    reg  [63:0] bank_mismatch;
    reg  [7:0]  desc_mismatch;
    reg         flags_bank;
    reg         flags_desc;
    integer     g;

    always @(posedge core_clk) begin
        if (core_reset) begin
            check_bank <= 1'b0;
            check_desc <= 1'b0;
            flags_bank <= 1'b0;
            flags_desc <= 1'b0;
        end else begin
            check_bank <= bist_enable & ~bist_write;
            check_desc <= bist_desc_enable & ~bist_write;
            flags_bank <= check_bank;
            flags_desc <= check_desc;
        end
    end

    reg expect_value;

    always @(posedge core_clk) begin
        expect_value <= write_value;
        for (g = 0; g < 64; g = g + 1) begin
            bank_mismatch[g] <= expect_value ? ~&bank_read_data[g*8 +: 8] : |bank_read_data[g*8 +: 8];
        end
        for (g = 0; g < 8; g = g + 1) begin
            desc_mismatch[g] <= expect_value ? ~&desc_read_data[g*8 +: 8] : |desc_read_data[g*8 +: 8];
        end
    end

    // Status. done rises two cycles after the last fail update, so that no crossing of the
    // status into tck shows done without every fail bit of the run.
    always @(posedge core_clk) begin
        if (core_reset) begin
            drain <= 3'd0;
            bist_done <= 1'b0;
            bist_fail <= 5'd0;
        end else if (~bist_run) begin
            drain <= 3'd0;
            bist_done <= 1'b0;
        end else if (bist_start) begin
            drain <= 3'd0;
            bist_done <= 1'b0;
            bist_fail <= 5'd0;
        end else begin
            if (running & last_op) begin
                drain <= 3'd5;
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
                if (drain == 3'd1) begin
                    bist_done <= 1'b1;
                end
            end
            if (flags_bank) begin
                bist_fail[3:0] <= bist_fail[3:0] | {|bank_mismatch[63:48], |bank_mismatch[47:32],
                                                    |bank_mismatch[31:16], |bank_mismatch[15:0]};
            end
            if (flags_desc) begin
                bist_fail[4] <= bist_fail[4] | (|desc_mismatch);
            end
        end
    end

endmodule

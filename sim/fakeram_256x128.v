// Queue line SRAM model

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] memory [0:255];

    // Stuck-at cell for memory test runs
    reg             stuck;
    reg [7:0]       stuck_row;
    reg [127:0]     stuck_mask;
    reg [127:0]     stuck_data;
    reg [8*256-1:0] stuck_name;
    reg [8*256-1:0] stuck_path;
    integer         stuck_row_number;
    integer         stuck_bit_number;
    integer         stuck_value_number;

    // Coupling fault for memory test runs: writing 0 over a 1 in one bit of the aggressor row sets
    // the same bit of the victim row
    reg             coupled;
    reg [7:0]       coupling_row;
    reg [7:0]       coupling_victim;
    reg [127:0]     coupling_mask;
    reg [8*256-1:0] coupling_name;
    reg [8*256-1:0] coupling_path;
    integer         coupling_row_number;
    integer         coupling_victim_number;
    integer         coupling_bit_number;

    // Whether text occurs in name, both right-aligned as $sformat and $value$plusargs leave them
    function contains;
        input [8*256-1:0] name;
        input [8*256-1:0] text;
        integer name_length;
        integer text_length;
        integer start;
        integer index;
        reg     same;
        begin
            name_length = 0;
            text_length = 0;
            for (index = 0; index < 256; index = index + 1) begin
                if (name[8*index +: 8] != 8'd0)
                    name_length = index + 1;
                if (text[8*index +: 8] != 8'd0)
                    text_length = index + 1;
            end
            contains = 1'b0;
            for (start = 0; start + text_length <= name_length; start = start + 1) begin
                same = text_length > 0;
                for (index = 0; index < text_length; index = index + 1)
                    if (name[8*(start+index) +: 8] != text[8*index +: 8])
                        same = 1'b0;
                if (same)
                    contains = 1'b1;
            end
        end
    endfunction

    // Set up the fault when +sram_stuck_path is part of this instance's path
    initial begin
        stuck = 1'b0;
        stuck_row = 8'd0;
        stuck_mask = 128'd0;
        stuck_data = 128'd0;
        stuck_name = 0;
        stuck_path = 0;
        $sformat(stuck_name, "%m");
        if ($value$plusargs("sram_stuck_path=%s", stuck_path) && contains(stuck_name, stuck_path)) begin
            if (!$value$plusargs("sram_stuck_row=%d", stuck_row_number) ||
                !$value$plusargs("sram_stuck_bit=%d", stuck_bit_number) ||
                !$value$plusargs("sram_stuck_value=%d", stuck_value_number) ||
                stuck_row_number < 0 || stuck_row_number > 255 ||
                stuck_bit_number < 0 || stuck_bit_number > 127 ||
                stuck_value_number < 0 || stuck_value_number > 1) begin
                $display("%m: +sram_stuck_path needs +sram_stuck_row=0..255 +sram_stuck_bit=0..127 +sram_stuck_value=0|1");
                $finish;
            end else begin
                stuck = 1'b1;
                stuck_row = stuck_row_number[7:0];
                stuck_mask = 128'd1 << stuck_bit_number;
                stuck_data = (stuck_value_number == 1) ? stuck_mask : 128'd0;
                $display("%m: row %0d bit %0d stuck at %0d", stuck_row_number, stuck_bit_number,
                         stuck_value_number);
            end
        end
    end

    // Set up the coupling fault when +sram_coupling_path is part of this instance's path
    initial begin
        coupled = 1'b0;
        coupling_row = 8'd0;
        coupling_victim = 8'd0;
        coupling_mask = 128'd0;
        coupling_name = 0;
        coupling_path = 0;
        $sformat(coupling_name, "%m");
        if ($value$plusargs("sram_coupling_path=%s", coupling_path) && contains(coupling_name, coupling_path)) begin
            if (!$value$plusargs("sram_coupling_row=%d", coupling_row_number) ||
                !$value$plusargs("sram_coupling_victim=%d", coupling_victim_number) ||
                !$value$plusargs("sram_coupling_bit=%d", coupling_bit_number) ||
                coupling_row_number < 0 || coupling_row_number > 255 ||
                coupling_victim_number < 0 || coupling_victim_number > 255 ||
                coupling_victim_number == coupling_row_number ||
                coupling_bit_number < 0 || coupling_bit_number > 127) begin
                $display("%m: +sram_coupling_path needs +sram_coupling_row=0..255 +sram_coupling_victim=0..255 (another row) +sram_coupling_bit=0..127");
                $finish;
            end else begin
                coupled = 1'b1;
                coupling_row = coupling_row_number[7:0];
                coupling_victim = coupling_victim_number[7:0];
                coupling_mask = 128'd1 << coupling_bit_number;
                $display("%m: writing 0 over 1 in row %0d bit %0d sets row %0d bit %0d", coupling_row_number,
                         coupling_bit_number, coupling_victim_number, coupling_bit_number);
            end
        end
    end

    // Write the addressed word, and the victim row when the write falls on the coupled bit
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            if (coupled && addr_in == coupling_row && (memory[addr_in] & coupling_mask) != 128'd0 &&
                (wd_in & coupling_mask) == 128'd0)
                memory[coupling_victim] <= memory[coupling_victim] | coupling_mask;
        end
    end

    // Register read data, holding it across writes and idle cycles
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            if (stuck && addr_in == stuck_row)
                rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_data;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule

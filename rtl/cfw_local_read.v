// Local packet reader

module cfw_local_read (
    input  wire         core_clk,
    input  wire         path_reset,
    input  wire         scan_en,

    input  wire [159:0] cfg_queue_line_base,
    input  wire [175:0] cfg_queue_line_count,

    input  wire         cand_valid,
    input  wire [3:0]   cand_queue,
    input  wire [15:0]  head_ready,
    input  wire [15:0]  head_change,
    input  wire [159:0] head_line,
    input  wire [223:0] head_length,

    output wire         pick_valid,
    output wire [3:0]   offer_queue,
    input  wire         local_start,

    output reg  [31:0]  local_tdata,
    output reg  [3:0]   local_tkeep,
    output reg          local_tlast,
    output wire         local_tvalid,
    input  wire         local_tready,

    output reg          read_done,
    output reg  [3:0]   read_done_queue,
    output reg  [10:0]  read_done_lines,

    input  wire         line_write,
    input  wire [9:0]   line_write_address,
    input  wire [127:0] line_write_data,

    output wire [3:0]   bank_enable,
    output wire [3:0]   bank_write,
    output wire [31:0]  bank_address,
    output wire [127:0] bank_write_data,
    input  wire [511:0] bank_read_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_FETCH = 2'd1;
    localparam [1:0] STATE_STREAM = 2'd2;
    localparam [1:0] STATE_FLUSH = 2'd3;

    reg  [1:0]  state;
    reg         flush_wait;

    // Candidate setup, two stages behind the pick
    reg         setup1_valid;
    reg  [3:0]  setup1_queue;
    reg  [9:0]  setup1_line;
    reg  [13:0] setup1_length;
    reg  [9:0]  setup1_base;
    reg  [9:0]  setup1_count;
    reg         setup2_valid;
    reg  [3:0]  setup2_queue;
    reg  [9:0]  setup2_line;
    reg  [10:0] setup2_lines;
    reg  [12:0] setup2_beats;
    reg  [3:0]  setup2_keep;
    reg  [9:0]  setup2_base;
    reg  [9:0]  setup2_last;
    wire [14:0] setup1_length_lines;
    wire [14:0] setup1_length_beats;

    assign setup1_length_lines = {1'b0, setup1_length} + 15'd15;
    assign setup1_length_beats = {1'b0, setup1_length} + 15'd3;

    always @(posedge core_clk) begin
        if (path_reset) begin
            setup1_valid <= 1'b0;
            setup2_valid <= 1'b0;
        end else begin
            setup1_valid <= cand_valid & ~head_change[cand_queue];
            setup2_valid <= setup1_valid & ~head_change[setup1_queue] & cand_valid & (cand_queue == setup1_queue);
        end
    end

    always @(posedge core_clk) begin
        setup1_queue <= cand_queue;
        setup1_line <= head_line[cand_queue*10 +: 10];
        setup1_length <= head_length[cand_queue*14 +: 14];
        setup1_base <= cfg_queue_line_base[cand_queue*10 +: 10];
        setup1_count <= cfg_queue_line_count[cand_queue*11 +: 10];
        setup2_queue <= setup1_queue;
        setup2_line <= setup1_line;
        setup2_lines <= setup1_length_lines[14:4];
        setup2_beats <= setup1_length_beats[14:2];
        case (setup1_length[1:0])
            2'd1: setup2_keep <= 4'b0001;
            2'd2: setup2_keep <= 4'b0011;
            2'd3: setup2_keep <= 4'b0111;
            default: setup2_keep <= 4'b1111;
        endcase
        setup2_base <= setup1_base;
        setup2_last <= setup1_base + setup1_count - 10'd1;
    end

    // Packet being fetched or sent
    reg  [3:0]  packet_queue;
    reg  [10:0] packet_lines;
    reg  [3:0]  packet_keep;
    reg  [9:0]  packet_base;
    reg  [9:0]  packet_last;
    reg  [9:0]  issue_line;
    reg  [10:0] issue_left;
    reg  [9:0]  move_line;
    reg  [2:0]  fill;
    reg  [12:0] beats_left;
    reg         beats_more;
    reg         last_beat;
    reg         issue_more;
    reg  [1:0]  word;
    reg         out_full;

    wire        active;
    wire        start_fetch;
    wire        abort;
    wire        start;
    wire        take;
    wire        done;
    wire        clear;

    assign active = (state == STATE_FETCH) | (state == STATE_STREAM);
    assign start_fetch = (state == STATE_IDLE) & setup2_valid & cand_valid & (cand_queue == setup2_queue)
                       & ~head_change[setup2_queue];
    assign abort = (state == STATE_FETCH)
                 & ((cand_valid & (cand_queue != packet_queue)) | head_change[packet_queue]);
    assign pick_valid = (state == STATE_FETCH) & out_full & cand_valid & (cand_queue == packet_queue)
                      & head_ready[packet_queue] & ~head_change[packet_queue];
    assign offer_queue = packet_queue;
    assign start = pick_valid & local_start;
    assign local_tvalid = (state == STATE_STREAM) & out_full;
    assign take = local_tvalid & local_tready;
    assign done = take & local_tlast;
    assign clear = abort | (state == STATE_FLUSH) | (state == STATE_IDLE);

    always @(posedge core_clk) begin
        if (path_reset) begin
            state <= STATE_IDLE;
            flush_wait <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_fetch) begin
                        state <= STATE_FETCH;
                    end
                end
                STATE_FETCH: begin
                    if (abort) begin
                        state <= STATE_FLUSH;
                        flush_wait <= 1'b1;
                    end else if (start) begin
                        state <= STATE_STREAM;
                    end
                end
                STATE_STREAM: begin
                    if (done) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    // Let the last read in flight land before the next fetch
                    flush_wait <= 1'b0;
                    if (!flush_wait) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge core_clk) begin
        if (start_fetch) begin
            packet_queue <= setup2_queue;
            packet_lines <= setup2_lines;
            packet_keep <= setup2_keep;
            packet_base <= setup2_base;
            packet_last <= setup2_last;
        end
    end

    // Read request register; a line write to the same bank goes first
    reg         request_valid;
    reg  [1:0]  request_bank;
    reg  [7:0]  request_row;
    reg  [3:0]  landing;
    reg  [3:0]  held;
    wire        write_blocks_request;
    wire        request_going;
    wire [3:0]  bank_busy;
    wire        issue_now;
    wire [1:0]  move_bank;
    wire        move_now;

    assign write_blocks_request = line_write & (line_write_address[1:0] == request_bank);
    assign request_going = request_valid & ~write_blocks_request;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank_port
            wire write_hit;
            wire read_hit;

            assign write_hit = line_write & (line_write_address[1:0] == b);
            assign read_hit = request_valid & (request_bank == b) & ~write_hit;
            assign bank_enable[b] = write_hit | read_hit;
            assign bank_write[b] = write_hit;
            assign bank_address[b*8 +: 8] = write_hit ? line_write_address[9:2] : request_row;
            assign bank_busy[b] = (request_valid & (request_bank == b)) | landing[b] | held[b];
        end
    endgenerate

    assign bank_write_data = line_write_data;

    // Issue the next line while fewer than four lines are outstanding or buffered
    assign issue_now = active & ~abort & issue_more & (fill != 3'd4)
                     & (~request_valid | request_going) & ~bank_busy[issue_line[1:0]];

    always @(posedge core_clk) begin
        if (path_reset | clear) begin
            request_valid <= 1'b0;
        end else if (issue_now) begin
            request_valid <= 1'b1;
        end else if (request_going) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (issue_now) begin
            request_bank <= issue_line[1:0];
            request_row <= issue_line[9:2];
        end
    end

    always @(posedge core_clk) begin
        if (path_reset) begin
            issue_more <= 1'b0;
        end else if (start_fetch) begin
            issue_line <= setup2_line;
            issue_left <= setup2_lines;
            issue_more <= 1'b1;
        end else if (issue_now) begin
            issue_line <= (issue_line == packet_last) ? packet_base : issue_line + 10'd1;
            issue_left <= issue_left - 11'd1;
            issue_more <= issue_left != 11'd1;
        end
    end

    // Bank output registers
    wire [511:0] bank_data;

    always @(posedge core_clk) begin
        if (path_reset) begin
            landing <= 4'd0;
        end else begin
            landing <= {4{request_going}} & (4'd1 << request_bank);
        end
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank_data
            reg  [127:0] data;
            wire         data_clk;

            cfw_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (landing[b]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= bank_read_data[b*128 +: 128];
            end

            assign bank_data[b*128 +: 128] = data;
        end
    endgenerate

    // Prefetch lines, filled in line order through the bank mux
    reg  [1:0]   slot_valid;
    reg          slot_head;
    reg          slot_tail;
    wire [255:0] slot_data;
    wire [127:0] moved_line;
    wire         load_beat;
    wire         pop;

    assign move_bank = move_line[1:0];
    assign move_now = active & held[move_bank] & ~slot_valid[slot_tail];
    assign moved_line = bank_data[move_bank*128 +: 128];

    always @(posedge core_clk) begin
        if (path_reset | clear) begin
            held <= 4'd0;
        end else begin
            held <= (held | landing) & ~({4{move_now}} & (4'd1 << move_bank));
        end
    end

    always @(posedge core_clk) begin
        if (start_fetch) begin
            move_line <= setup2_line;
        end else if (move_now) begin
            move_line <= (move_line == packet_last) ? packet_base : move_line + 10'd1;
        end
    end

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            reg  [127:0] data;
            wire         data_clk;

            cfw_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (move_now & (slot_tail == s)),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= moved_line;
            end

            assign slot_data[s*128 +: 128] = data;
        end
    endgenerate

    // Convert 128 to 32 bits
    wire [127:0] head_line_data;

    assign head_line_data = slot_data[slot_head*128 +: 128];
    assign load_beat = active & (~out_full | take) & slot_valid[slot_head] & beats_more;
    assign pop = load_beat & ((word == 2'd3) | last_beat);

    always @(posedge core_clk) begin
        if (path_reset | clear) begin
            slot_valid <= 2'd0;
            slot_head <= 1'b0;
            slot_tail <= 1'b0;
            fill <= 3'd0;
            out_full <= 1'b0;
            word <= 2'd0;
        end else begin
            slot_valid <= (slot_valid | ({1'b0, move_now} << slot_tail)) & ~({1'b0, pop} << slot_head);
            if (move_now) begin
                slot_tail <= ~slot_tail;
            end
            if (pop) begin
                slot_head <= ~slot_head;
            end
            fill <= fill + {2'd0, issue_now} - {2'd0, pop};
            if (load_beat) begin
                out_full <= 1'b1;
            end else if (take) begin
                out_full <= 1'b0;
            end
            if (load_beat) begin
                word <= pop ? 2'd0 : word + 2'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (path_reset) begin
            beats_more <= 1'b0;
            last_beat <= 1'b0;
        end else if (start_fetch) begin
            beats_left <= setup2_beats;
            beats_more <= 1'b1;
            last_beat <= setup2_beats == 13'd1;
        end else if (load_beat) begin
            beats_left <= beats_left - 13'd1;
            beats_more <= ~last_beat;
            last_beat <= beats_left == 13'd2;
        end
    end

    always @(posedge core_clk) begin
        if (load_beat) begin
            local_tdata <= head_line_data[word*32 +: 32];
            local_tkeep <= last_beat ? packet_keep : 4'b1111;
            local_tlast <= last_beat;
        end
    end

    // Release the packet's lines once its last beat is taken
    always @(posedge core_clk) begin
        if (path_reset) begin
            read_done <= 1'b0;
        end else begin
            read_done <= done;
        end
    end

    always @(posedge core_clk) begin
        read_done_queue <= packet_queue;
        read_done_lines <= packet_lines;
    end

endmodule

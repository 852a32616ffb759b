// Local uplink queue writer

module cfw_local_ul (
    input  wire         core_clk,
    input  wire         path_reset,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,

    input  wire [127:0] local_ul_tdata,
    input  wire [15:0]  local_ul_tkeep,
    input  wire         local_ul_tlast,
    input  wire [6:0]   local_ul_tdest,
    input  wire [32:0]  local_ul_tuser,
    input  wire         local_ul_tvalid,
    output wire         local_ul_tready,

    input  wire [159:0] cfg_queue_line_base,
    input  wire [175:0] cfg_queue_line_count,
    input  wire [127:0] cfg_queue_desc_count,

    input  wire [127:0] desc_used,
    input  wire         desc_free_valid,
    input  wire [3:0]   desc_free_queue,
    input  wire         line_free_valid,
    input  wire [3:0]   line_free_queue,
    input  wire [10:0]  line_free_count,
    output wire [175:0] line_used,

    output reg          commit_valid,
    output reg  [3:0]   commit_queue,
    output reg  [63:0]  commit_descriptor,

    output reg          line_write,
    output reg  [9:0]   line_write_address,
    output reg  [127:0] line_write_data,

    output reg          ev_ul_packet,
    output reg          ev_ul_drop,
    output reg          ev_ul_fragment
);

    // Port register
    reg         port_valid;
    reg [15:0]  port_keep;
    reg         port_last;
    reg [6:0]   port_dest;
    reg [32:0]  port_user;
    reg [127:0] port_data;
    wire        port_clk;

    assign local_ul_tready = ~path_reset;

    always @(posedge core_clk) begin
        if (path_reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= local_ul_tvalid;
        end
    end

    always @(posedge core_clk) begin
        port_keep <= local_ul_tkeep;
        port_last <= local_ul_tlast;
        port_dest <= local_ul_tdest;
        port_user <= local_ul_tuser;
    end

    cfw_clock_gate u_port_gate (
        .clk         (core_clk),
        .enable      (local_ul_tvalid),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_data <= local_ul_tdata;
    end

    // Queue lookup for the beat in the port register
    wire [3:0]  port_queue;
    wire [10:0] lookup_count;
    wire [9:0]  lookup_base;
    wire [1:0]  lookup_room;
    wire [9:0]  lookup_tail;
    wire [7:0]  lookup_desc_room;
    wire [4:0]  port_keep_count;
    wire [159:0] tail_bus;
    wire [31:0]  room_bus;
    wire [127:0] desc_room_bus;

    assign port_queue = port_dest[3:0];
    assign lookup_count = cfg_queue_line_count[port_queue*11 +: 11];
    assign lookup_base = cfg_queue_line_base[port_queue*10 +: 10];
    assign lookup_room = room_bus[port_queue*2 +: 2];
    assign lookup_tail = tail_bus[port_queue*10 +: 10];
    assign lookup_desc_room = desc_room_bus[port_queue*8 +: 8];

    // Count the bytes of a last beat
    assign port_keep_count = {4'd0, port_keep[0]} + {4'd0, port_keep[1]} + {4'd0, port_keep[2]}
                           + {4'd0, port_keep[3]} + {4'd0, port_keep[4]} + {4'd0, port_keep[5]}
                           + {4'd0, port_keep[6]} + {4'd0, port_keep[7]} + {4'd0, port_keep[8]}
                           + {4'd0, port_keep[9]} + {4'd0, port_keep[10]} + {4'd0, port_keep[11]}
                           + {4'd0, port_keep[12]} + {4'd0, port_keep[13]} + {4'd0, port_keep[14]}
                           + {4'd0, port_keep[15]};

    // Beat register with looked-up queue state
    reg         beat_valid;
    reg         beat_first;
    reg         beat_last;
    reg [3:0]   beat_queue;
    reg [31:0]  beat_deadline;
    reg [4:0]   beat_keep_count;
    reg [1:0]   beat_room;
    reg [7:0]   beat_desc_room;
    reg [9:0]   beat_tail;
    reg [9:0]   beat_base;
    reg [9:0]   beat_last_offset;
    reg [127:0] beat_data;
    wire        beat_clk;

    always @(posedge core_clk) begin
        if (path_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= port_valid & (port_dest[6:4] == slice_id);
        end
    end

    always @(posedge core_clk) begin
        beat_first <= port_user[32];
        beat_last <= port_last;
        beat_queue <= port_queue;
        beat_deadline <= port_user[31:0];
        beat_keep_count <= port_keep_count;
        beat_desc_room <= lookup_desc_room;
        beat_tail <= lookup_tail;
        beat_base <= lookup_base;
        beat_last_offset <= lookup_count[9:0] - 10'd1;
    end

    cfw_clock_gate u_beat_gate (
        .clk         (core_clk),
        .enable      (port_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= port_data;
    end

    // Packet state
    reg         in_packet;
    reg         dropping;
    reg         fragment_active;
    reg [3:0]   packet_queue;
    reg [31:0]  packet_deadline;
    reg [9:0]   packet_first_line;
    reg [10:0]  packet_lines;
    reg [9:0]   write_offset;
    reg [1:0]   commit_history;
    reg [7:0]   commit_history_queue;
    reg         rewind_valid;
    reg [3:0]   rewind_queue;
    reg [10:0]  rewind_count;
    reg [1:0]   rewind_lines;
    reg [3:0]   line_write_queue;

    // Saturate the freed and rewound line counts
    // This is exact because a beat needs one line beyond the writes still in flight to its queue,
    // which are at most one in the beat cycle and two in the port cycle.
    wire [1:0]  free_lines;
    wire [1:0]  free_lines_two;
    wire [1:0]  rewind_lines_two;

    assign free_lines = (|line_free_count[10:2]) ? 2'd3 : line_free_count[1:0];
    assign free_lines_two = (|line_free_count[10:1]) ? 2'd2 : {1'b0, line_free_count[0]};
    assign rewind_lines_two = rewind_lines[1] ? 2'd2 : rewind_lines;

    // Bring the port beat's room up to the beat cycle, saturated at 2
    wire        port_write_hit;
    wire [1:0]  port_rewind_lines;
    wire [1:0]  port_free_lines;
    wire [3:0]  port_room_sum;
    wire [1:0]  port_room;

    assign port_write_hit = line_write & (line_write_queue == port_queue);
    assign port_rewind_lines = (rewind_valid & (rewind_queue == port_queue)) ? rewind_lines : 2'd0;
    assign port_free_lines = (line_free_valid & (line_free_queue == port_queue)) ? free_lines : 2'd0;
    assign port_room_sum = {2'd0, lookup_room} + {2'd0, port_rewind_lines} + {2'd0, port_free_lines};
    assign port_room = (port_room_sum > {3'd0, port_write_hit} + 4'd1) ? 2'd2
                     : (port_room_sum > {3'd0, port_write_hit}) ? 2'd1 : 2'd0;

    always @(posedge core_clk) begin
        beat_room <= port_room;
    end

    // Add the write, rewind and free of the beat cycle
    wire        beat_write_hit;
    wire [1:0]  beat_rewind_lines;
    wire [1:0]  beat_free_lines;
    wire [2:0]  beat_room_sum;
    wire        room_ok;

    assign beat_write_hit = line_write & (line_write_queue == beat_queue);
    assign beat_rewind_lines = (rewind_valid & (rewind_queue == beat_queue)) ? rewind_lines_two : 2'd0;
    assign beat_free_lines = (line_free_valid & (line_free_queue == beat_queue)) ? free_lines_two : 2'd0;
    assign beat_room_sum = {1'b0, beat_room} + {1'b0, beat_rewind_lines} + {1'b0, beat_free_lines};
    assign room_ok = beat_room_sum > {2'd0, beat_write_hit};

    // Descriptors taken in the last three cycles are not yet in the lookup
    wire [1:0]  recent_descs;
    wire        desc_ok;

    assign recent_descs = {1'b0, commit_valid & (commit_queue == beat_queue)}
                        + {1'b0, commit_history[0] & (commit_history_queue[3:0] == beat_queue)}
                        + {1'b0, commit_history[1] & (commit_history_queue[7:4] == beat_queue)};

    // Nor are those released in the last two, which the line room already holds
    reg         desc_free_history;
    reg  [3:0]  desc_free_history_queue;
    wire [1:0]  recent_frees;

    always @(posedge core_clk) begin
        if (path_reset) begin
            desc_free_history <= 1'b0;
        end else begin
            desc_free_history <= desc_free_valid;
        end
    end

    always @(posedge core_clk) begin
        desc_free_history_queue <= desc_free_queue;
    end

    assign recent_frees = {1'b0, desc_free_valid & (desc_free_queue == beat_queue)}
                        + {1'b0, desc_free_history & (desc_free_history_queue == beat_queue)};
    assign desc_ok = {1'b0, beat_desc_room} + {7'd0, recent_frees} > {7'd0, recent_descs};

    // Classify the beat
    wire        starting;
    wire        packet_beat;
    wire        fragment_beat;
    wire        dropping_now;
    wire [10:0] lines_now;
    wire        too_long;
    wire        queue_changed;
    wire        fail;
    wire        write_now;
    wire        drop_now;
    wire        commit_now;
    wire [3:0]  queue_now;
    wire [31:0] deadline_now;

    assign starting = beat_valid & beat_first & ~in_packet;
    assign packet_beat = beat_valid & (in_packet | beat_first);
    assign fragment_beat = beat_valid & ~in_packet & ~beat_first;
    assign dropping_now = in_packet & dropping;
    assign lines_now = in_packet ? packet_lines : 11'd0;
    assign too_long = beat_last & (lines_now[10] | (&lines_now[9:0] & beat_keep_count[4]));
    assign queue_changed = in_packet & (beat_queue != packet_queue);
    assign fail = ~room_ok | (beat_last & ~desc_ok) | too_long | queue_changed;
    assign write_now = packet_beat & ~dropping_now & ~fail;
    assign drop_now = packet_beat & ~dropping_now & fail;
    assign commit_now = write_now & beat_last;
    assign queue_now = in_packet ? packet_queue : beat_queue;
    assign deadline_now = in_packet ? packet_deadline : beat_deadline;

    // Line address; the tail array lags two commits, so a new packet follows them when they were to its queue
    reg  [9:0]  commit_offset;
    reg  [9:0]  commit_history_offset;
    wire        follow_commit;
    wire        follow_history;
    wire [9:0]  start_offset;
    wire [9:0]  offset_now;
    wire [9:0]  offset_next;
    wire [9:0]  line_now;
    wire [9:0]  first_line_now;
    wire [13:0] length_now;

    assign follow_commit = commit_valid & (commit_queue == beat_queue);
    assign follow_history = commit_history[0] & (commit_history_queue[3:0] == beat_queue);
    assign start_offset = follow_commit ? commit_offset : (follow_history ? commit_history_offset : beat_tail);
    assign offset_now = in_packet ? write_offset : start_offset;
    assign offset_next = (offset_now == beat_last_offset) ? 10'd0 : offset_now + 10'd1;
    assign line_now = beat_base + offset_now;
    assign first_line_now = in_packet ? packet_first_line : line_now;
    assign length_now = {lines_now[9:0], 4'd0} + {9'd0, beat_keep_count};

    always @(posedge core_clk) begin
        if (path_reset) begin
            in_packet <= 1'b0;
            dropping <= 1'b0;
            fragment_active <= 1'b0;
            packet_lines <= 11'd0;
            write_offset <= 10'd0;
        end else begin
            if (packet_beat) begin
                in_packet <= ~beat_last;
                dropping <= (dropping_now | fail) & ~beat_last;
            end
            if (beat_valid) begin
                fragment_active <= fragment_beat & ~beat_last;
            end
            if (starting) begin
                packet_lines <= {10'd0, write_now};
            end else if (write_now) begin
                packet_lines <= packet_lines + 11'd1;
            end
            if (write_now) begin
                write_offset <= offset_next;
            end
        end
    end

    always @(posedge core_clk) begin
        if (starting) begin
            packet_queue <= beat_queue;
            packet_deadline <= beat_deadline;
            packet_first_line <= line_now;
        end
    end

    // Line write, commit and history
    always @(posedge core_clk) begin
        if (path_reset) begin
            line_write <= 1'b0;
            commit_valid <= 1'b0;
            commit_history <= 2'd0;
            rewind_valid <= 1'b0;
            ev_ul_packet <= 1'b0;
            ev_ul_drop <= 1'b0;
            ev_ul_fragment <= 1'b0;
        end else begin
            line_write <= write_now;
            commit_valid <= commit_now;
            commit_history <= {commit_history[0], commit_valid};
            rewind_valid <= drop_now & (lines_now != 11'd0);
            ev_ul_packet <= commit_now;
            ev_ul_drop <= drop_now;
            ev_ul_fragment <= fragment_beat & ~fragment_active;
        end
    end

    always @(posedge core_clk) begin
        line_write_address <= line_now;
        line_write_queue <= queue_now;
        commit_queue <= queue_now;
        commit_descriptor <= {8'd0, deadline_now, length_now, first_line_now};
        commit_offset <= offset_next;
        commit_history_offset <= commit_offset;
        commit_history_queue <= {commit_history_queue[3:0], commit_queue};
        rewind_queue <= queue_now;
        rewind_count <= lines_now;
        rewind_lines <= (|lines_now[10:2]) ? 2'd3 : lines_now[1:0];
    end

    wire write_data_clk;

    cfw_clock_gate u_write_data_gate (
        .clk         (core_clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        line_write_data <= beat_data;
    end

    // Per-queue tail offset, lines in use and room
    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_queue
            reg  [9:0]  tail_offset;
            reg  [10:0] used;
            reg  [10:0] room;
            reg  [7:0]  desc_room;
            wire        write_hit;
            wire        rewind_hit;
            wire        free_hit;
            wire [10:0] add_write;
            wire [10:0] sub_rewind;
            wire [10:0] sub_free;

            assign tail_bus[q*10 +: 10] = tail_offset;
            assign line_used[q*11 +: 11] = used;
            assign room_bus[q*2 +: 2] = (|room[10:2]) ? 2'd3 : room[1:0];
            assign desc_room_bus[q*8 +: 8] = desc_room;

            assign write_hit = line_write & (line_write_queue == q);
            assign rewind_hit = rewind_valid & (rewind_queue == q);
            assign free_hit = line_free_valid & (line_free_queue == q);
            assign add_write = {10'd0, write_hit};
            assign sub_rewind = rewind_hit ? rewind_count : 11'd0;
            assign sub_free = free_hit ? line_free_count : 11'd0;

            always @(posedge core_clk) begin
                if (path_reset) begin
                    tail_offset <= 10'd0;
                    used <= 11'd0;
                    room <= 11'd0;
                    desc_room <= 8'd0;
                end else begin
                    desc_room <= cfg_queue_desc_count[q*8 +: 8] - desc_used[q*8 +: 8];
                    // Restart an empty queue at the start of its region, which may have changed
                    if (commit_valid & (commit_queue == q)) begin
                        tail_offset <= commit_offset;
                    end else if (used == 11'd0) begin
                        tail_offset <= 10'd0;
                    end
                    used <= used + add_write - sub_rewind - sub_free;

                    // Step room with the same events, so that it is never a cycle behind used
                    // An empty queue reloads its region size, which may change only while the queue is empty.
                    if (write_hit | rewind_hit | free_hit) begin
                        room <= room - add_write + sub_rewind + sub_free;
                    end else if (used == 11'd0) begin
                        room <= cfg_queue_line_count[q*11 +: 11];
                    end
                end
            end
        end
    endgenerate

endmodule

// Local queue descriptors and head cache

module cfw_queue_mgr (
    input  wire         core_clk,
    input  wire         path_reset,
    input  wire         scan_en,

    input  wire [111:0] cfg_queue_desc_base,
    input  wire [127:0] cfg_queue_desc_count,
    input  wire [29:0]  cfg_head_limit,
    input  wire [31:0]  tod,

    input  wire         commit_valid,
    input  wire [3:0]   commit_queue,
    input  wire [63:0]  commit_descriptor,
    output wire [127:0] desc_used,

    input  wire [175:0] line_used,
    output reg          line_free_valid,
    output reg  [3:0]   line_free_queue,
    output reg  [10:0]  line_free_count,
    output reg          desc_free_valid,
    output reg  [3:0]   desc_free_queue,

    input  wire         local_start,
    input  wire [3:0]   offer_queue,
    input  wire         read_done,
    input  wire [3:0]   read_done_queue,
    input  wire [10:0]  read_done_lines,

    output wire [15:0]  head_ready,
    output wire [511:0] head_deadline,
    output wire [207:0] head_need_time,
    output wire [111:0] head_need_room,
    output wire [159:0] head_line,
    output wire [223:0] head_length,
    output reg  [15:0]  head_change,

    output reg          desc_enable,
    output reg          desc_write,
    output reg  [6:0]   desc_address,
    output wire [63:0]  desc_write_data,
    input  wire [63:0]  desc_read_data,

    output reg          ev_head_expired,
    output wire [175:0] sts_queue_lines,
    output wire [127:0] sts_queue_descs,
    output wire [15:0]  sts_queue_head
);

    // Per-queue state buses
    wire [111:0] head_offset_bus;
    wire [111:0] tail_offset_bus;
    wire [15:0]  head_valid;
    wire [15:0]  settled;
    wire [15:0]  refill_need;

    // Time of day, now and ahead by the doom margin
    reg  [31:0]  tod_now;
    reg  [31:0]  tod_ahead;

    // A head that expires within this margin is no longer offered, which covers the
    // 16-cycle scan and the pick pipeline, so an expired head is never sent.
    localparam [31:0] DOOM_MARGIN = 32'd32;

    always @(posedge core_clk) begin
        tod_now <= tod;
        tod_ahead <= tod + DOOM_MARGIN;
    end

    // Commit address
    wire [3:0]   commit_index;
    wire [6:0]   commit_address;
    wire         commit_direct;

    assign commit_index = commit_queue;
    assign commit_address = cfg_queue_desc_base[commit_index*7 +: 7] + tail_offset_bus[commit_index*7 +: 7];
    assign commit_direct = desc_used[commit_index*8 +: 8] == 8'd0;

    // Refill selection, lowest queue first
    reg          refill_pending;
    reg  [3:0]   refill_queue;
    wire         select_valid;
    wire [3:0]   select_index;
    wire [15:0]  select_onehot;
    wire [6:0]   refill_address;

    assign select_valid = |refill_need;
    assign select_onehot = refill_need & ~(refill_need - 16'd1);
    assign select_index = {|(select_onehot & 16'hFF00), |(select_onehot & 16'hF0F0),
                           |(select_onehot & 16'hCCCC), |(select_onehot & 16'hAAAA)};

    wire refill_select;
    wire refill_issue;

    assign refill_select = select_valid & ~refill_pending;
    assign refill_issue = refill_pending & ~commit_valid;
    assign refill_address = cfg_queue_desc_base[refill_queue*7 +: 7] + head_offset_bus[refill_queue*7 +: 7];

    always @(posedge core_clk) begin
        if (path_reset) begin
            refill_pending <= 1'b0;
            refill_queue <= 4'd0;
        end else if (refill_select) begin
            refill_pending <= 1'b1;
            refill_queue <= select_index;
        end else if (refill_issue) begin
            refill_pending <= 1'b0;
        end
    end

    // Descriptor SRAM access, commits first
    reg          op_load_valid;
    reg  [3:0]   op_load_queue;
    reg          op_direct;

    always @(posedge core_clk) begin
        if (path_reset) begin
            desc_enable <= 1'b0;
            desc_write <= 1'b0;
            op_load_valid <= 1'b0;
            op_direct <= 1'b0;
        end else begin
            desc_enable <= commit_valid | refill_issue;
            desc_write <= commit_valid;
            op_load_valid <= commit_valid ? commit_direct : refill_issue;
            op_direct <= commit_valid;
        end
    end

    // Drive the descriptor word's unused top byte as a constant. Held in a register without reset,
    // it read as its power-up value until the first commit, which the netlist ties to 0.
    reg  [55:0]  desc_write_low;
    assign desc_write_data = {8'd0, desc_write_low};

    always @(posedge core_clk) begin
        desc_address <= commit_valid ? commit_address : refill_address;
        op_load_queue <= commit_valid ? commit_queue : refill_queue;
        if (commit_valid) begin
            desc_write_low <= commit_descriptor[55:0];
        end
    end

    // Return stage, aligning a direct head with a refill
    reg          return_valid;
    reg  [3:0]   return_queue;
    reg          return_direct;
    reg  [55:0]  return_write_data;

    always @(posedge core_clk) begin
        if (path_reset) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= op_load_valid;
        end
    end

    always @(posedge core_clk) begin
        return_queue <= op_load_queue;
        return_direct <= op_direct;
        if (op_load_valid & op_direct) begin
            return_write_data <= desc_write_low;
        end
    end

    // Register the descriptor at once
    reg          load0_valid;
    reg  [3:0]   load0_queue;
    reg  [55:0]  load0_descriptor;

    always @(posedge core_clk) begin
        if (path_reset) begin
            load0_valid <= 1'b0;
        end else begin
            load0_valid <= return_valid;
        end
    end

    always @(posedge core_clk) begin
        load0_queue <= return_queue;
        if (return_valid) begin
            load0_descriptor <= return_direct ? return_write_data[55:0] : desc_read_data[55:0];
        end
    end

    // Precompute beats, room and duration terms
    wire [13:0]  load0_length;
    wire [31:0]  load0_deadline;
    wire [12:0]  load0_beats;
    reg          load1_valid;
    reg  [3:0]   load1_queue;
    reg  [31:0]  load1_deadline;
    reg  [9:0]   load1_line;
    reg  [13:0]  load1_length;
    reg  [6:0]   load1_room;
    reg  [34:0]  load1_plus;
    reg  [24:0]  load1_minus;
    reg  [31:0]  load1_ahead;

    assign load0_length = load0_descriptor[23:10];
    assign load0_deadline = load0_descriptor[55:24];
    assign load0_beats = {1'b0, load0_length[13:2]} + {12'd0, |load0_length[1:0]};

    always @(posedge core_clk) begin
        if (path_reset) begin
            load1_valid <= 1'b0;
        end else begin
            load1_valid <= load0_valid;
        end
    end

    // The duration D + 16 ns is ceil(8 (L + 20) / 25) + 16, taken as (y * 167773) >> 22 with
    // y = 8 L + 184, which is exact for every L below 16,384. The multiplier is split into
    // its positive and negative digits here and summed in the next stage.
    always @(posedge core_clk) begin
        load1_queue <= load0_queue;
        load1_deadline <= load0_deadline;
        load1_line <= load0_descriptor[9:0];
        load1_length <= load0_length;
        load1_room <= (load0_beats <= 13'd52) ? (load0_beats[6:0] + 7'd12) : 7'd127;
        load1_plus <= ({21'd0, load0_length} << 20) + ({21'd0, load0_length} << 18)
                    + ({21'd0, load0_length} << 15) + ({21'd0, load0_length} << 3);
        load1_minus <= ({11'd0, load0_length} << 10) + ({11'd0, load0_length} << 8)
                     + ({11'd0, load0_length} << 5);
        load1_ahead <= tod_ahead - load0_deadline;
    end

    localparam [34:0] DURATION_OFFSET = 35'd97979096;

    wire [34:0]  load_product;
    wire [12:0]  load_need_time;
    wire         load_doomed;

    assign load_product = load1_plus - {10'd0, load1_minus} + DURATION_OFFSET;
    assign load_need_time = load_product[34:22];
    assign load_doomed = ~load1_ahead[31] & (load1_ahead[30:0] > {1'b0, cfg_head_limit});

    // Expiry scan, one queue a cycle
    reg  [3:0]   scan_index;
    reg          scan_a_valid;
    reg  [3:0]   scan_a_queue;
    reg  [31:0]  scan_a_deadline;
    reg  [13:0]  scan_a_length;
    reg          scan_b_valid;
    reg  [3:0]   scan_b_queue;
    reg  [31:0]  scan_b_now;
    reg  [31:0]  scan_b_ahead;
    reg  [10:0]  scan_b_lines;
    wire [14:0]  scan_a_length_round;

    assign scan_a_length_round = {1'b0, scan_a_length} + 15'd15;

    always @(posedge core_clk) begin
        if (path_reset) begin
            scan_index <= 4'd0;
            scan_a_valid <= 1'b0;
            scan_b_valid <= 1'b0;
        end else begin
            scan_index <= scan_index + 4'd1;
            scan_a_valid <= head_valid[scan_index] & settled[scan_index];
            scan_b_valid <= scan_a_valid;
        end
    end

    always @(posedge core_clk) begin
        scan_a_queue <= scan_index;
        scan_a_deadline <= head_deadline[scan_index*32 +: 32];
        scan_a_length <= head_length[scan_index*14 +: 14];
        scan_b_queue <= scan_a_queue;
        scan_b_now <= tod_now - scan_a_deadline;
        scan_b_ahead <= tod_ahead - scan_a_deadline;
        scan_b_lines <= scan_a_length_round[14:4];
    end

    wire         scan_live;
    wire         scan_expired;
    wire         scan_doomed;
    wire         expire_now;
    wire         release_valid;
    wire [3:0]   release_queue;

    assign scan_live = scan_b_valid & head_valid[scan_b_queue] & settled[scan_b_queue];
    assign scan_expired = ~scan_b_now[31] & (scan_b_now[30:0] > {1'b0, cfg_head_limit});
    assign scan_doomed = scan_expired | (~scan_b_ahead[31] & (scan_b_ahead[30:0] > {1'b0, cfg_head_limit}));

    // Expire only in a cycle without a start or a line release
    assign expire_now = scan_live & scan_expired & ~local_start & ~read_done;
    assign release_valid = local_start | expire_now;
    assign release_queue = local_start ? offer_queue : scan_b_queue;

    // Line release towards the writer
    always @(posedge core_clk) begin
        if (path_reset) begin
            line_free_valid <= 1'b0;
            ev_head_expired <= 1'b0;
        end else begin
            line_free_valid <= read_done | expire_now;
            ev_head_expired <= expire_now;
        end
    end

    always @(posedge core_clk) begin
        line_free_queue <= read_done ? read_done_queue : scan_b_queue;
        line_free_count <= read_done ? read_done_lines : scan_b_lines;
    end

    // Descriptor release towards the writer, in the cycle an expiry's lines are released
    always @(posedge core_clk) begin
        if (path_reset) begin
            desc_free_valid <= 1'b0;
        end else begin
            desc_free_valid <= release_valid;
        end
    end

    always @(posedge core_clk) begin
        desc_free_queue <= release_queue;
    end

    // Per-queue pointers and head cache
    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_queue
            reg  [6:0]  head_offset;
            reg  [6:0]  tail_offset;
            reg  [7:0]  used;
            reg         valid;
            reg         load_busy;
            reg  [2:0]  settle;
            reg         doomed;
            reg  [31:0] cache_deadline;
            reg  [9:0]  cache_line;
            reg  [13:0] cache_length;
            reg  [12:0] cache_need_time;
            reg  [6:0]  cache_need_room;
            wire [7:0]  last_offset;
            wire        commit_hit;
            wire        release_hit;
            wire        load_hit;
            wire        select_hit;
            wire        scan_hit;
            wire        cache_clk;

            assign last_offset = cfg_queue_desc_count[q*8 +: 8] - 8'd1;
            assign commit_hit = commit_valid & (commit_queue == q);
            assign release_hit = release_valid & (release_queue == q);
            assign load_hit = load1_valid & (load1_queue == q);
            assign select_hit = refill_select & (select_index == q);
            assign scan_hit = scan_live & (scan_b_queue == q);

            assign head_offset_bus[q*7 +: 7] = head_offset;
            assign tail_offset_bus[q*7 +: 7] = tail_offset;
            assign desc_used[q*8 +: 8] = used;
            assign head_valid[q] = valid;
            assign settled[q] = settle == 3'd0;
            assign refill_need[q] = ~valid & ~load_busy & (used != 8'd0);
            assign head_ready[q] = valid & ~doomed & (settle == 3'd0);

            assign head_deadline[q*32 +: 32] = cache_deadline;
            assign head_line[q*10 +: 10] = cache_line;
            assign head_length[q*14 +: 14] = cache_length;
            assign head_need_time[q*13 +: 13] = cache_need_time;
            assign head_need_room[q*7 +: 7] = cache_need_room;

            // Ring pointers and counts
            always @(posedge core_clk) begin
                if (path_reset) begin
                    head_offset <= 7'd0;
                    tail_offset <= 7'd0;
                    used <= 8'd0;
                end else begin
                    // Restart an empty queue at the start of its region, which may have changed
                    if (commit_hit) begin
                        tail_offset <= ({1'b0, tail_offset} == last_offset) ? 7'd0 : tail_offset + 7'd1;
                    end else if (used == 8'd0) begin
                        tail_offset <= 7'd0;
                    end
                    if (release_hit) begin
                        head_offset <= ({1'b0, head_offset} == last_offset) ? 7'd0 : head_offset + 7'd1;
                    end else if ((used == 8'd0) & ~commit_hit) begin
                        head_offset <= 7'd0;
                    end
                    used <= used + {7'd0, commit_hit} - {7'd0, release_hit};
                end
            end

            // Head state
            always @(posedge core_clk) begin
                if (path_reset) begin
                    valid <= 1'b0;
                    load_busy <= 1'b0;
                    settle <= 3'd0;
                    doomed <= 1'b0;
                end else begin
                    if (load_hit) begin
                        valid <= 1'b1;
                    end else if (release_hit) begin
                        valid <= 1'b0;
                    end
                    if (select_hit | (commit_hit & commit_direct)) begin
                        load_busy <= 1'b1;
                    end else if (load_hit) begin
                        load_busy <= 1'b0;
                    end
                    if (load_hit | release_hit) begin
                        settle <= 3'd7;
                    end else if (settle != 3'd0) begin
                        settle <= settle - 3'd1;
                    end
                    if (load_hit) begin
                        doomed <= load_doomed;
                    end else if (scan_hit) begin
                        doomed <= scan_doomed;
                    end
                end
            end

            // Head cache
            cfw_clock_gate u_cache_gate (
                .clk         (core_clk),
                .enable      (load_hit),
                .test_enable (scan_en),
                .gated_clk   (cache_clk)
            );

            always @(posedge cache_clk) begin
                cache_deadline <= load1_deadline;
                cache_line <= load1_line;
                cache_length <= load1_length;
                cache_need_time <= load_need_time;
                cache_need_room <= load1_room;
            end
        end
    endgenerate

    // Head change pulses
    always @(posedge core_clk) begin
        if (path_reset) begin
            head_change <= 16'd0;
        end else begin
            head_change <= ({15'd0, load1_valid} << load1_queue) | ({15'd0, release_valid} << release_queue);
        end
    end

    // Status
    assign sts_queue_lines = line_used;
    assign sts_queue_descs = desc_used;
    assign sts_queue_head = head_valid;

endmodule

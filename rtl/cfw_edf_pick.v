// Earliest-deadline pick of local heads

module cfw_edf_pick (
    input  wire         core_clk,
    input  wire         path_reset,

    input  wire [15:0]  head_ready,
    input  wire [511:0] head_deadline,
    input  wire [207:0] head_need_time,
    input  wire [111:0] head_need_room,

    input  wire [15:0]  gate_open,
    input  wire [319:0] gate_left,
    input  wire         prot_open,
    input  wire [19:0]  prot_left,

    output reg          cand_valid,
    output reg  [3:0]   cand_queue
);

    // Eligibility
    // A local packet starts only when the transit FIFO is empty, which the merge checks at the
    // start, so the room rule is taken against the empty FIFO here. Using the live fill level
    // would hold the pick five cycles behind every transit burst and cost line rate.
    reg  [15:0] eligible;
    wire [15:0] eligible_next;

    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_eligible
            wire [19:0] left;
            wire [12:0] need_time;
            wire        gate_fits;
            wire        window_fits;
            wire        room_fits;

            assign left = gate_left[q*20 +: 20];
            assign need_time = head_need_time[q*13 +: 13];
            assign gate_fits = (|left[19:13]) | (left[12:0] >= need_time);
            assign window_fits = prot_open & ((|prot_left[19:13]) | (prot_left[12:0] >= need_time));
            assign room_fits = head_need_room[q*7 +: 7] <= 7'd64;
            assign eligible_next[q] = head_ready[q] & gate_open[q] & gate_fits & (window_fits | room_fits);
        end
    endgenerate

    always @(posedge core_clk) begin
        if (path_reset) begin
            eligible <= 16'd0;
        end else begin
            eligible <= eligible_next;
        end
    end

    // Comparison tree, one level a cycle; deadline b is earlier than a when b - a is negative.
    // Level 1 reads the head cache directly, level 2 through a 2:1 mux, and levels 3 and 4
    // compare deadlines carried in the tree, which keeps each level to one subtraction.
    // Level 4 registers the offer itself.
    reg  [7:0]   level1_valid;
    reg  [31:0]  level1_index;
    reg  [3:0]   level2_valid;
    reg  [15:0]  level2_index;
    reg  [127:0] level2_deadline;
    reg  [1:0]   level3_valid;
    reg  [7:0]   level3_index;
    reg  [63:0]  level3_deadline;

    wire [7:0]   level1_take_b;
    wire [31:0]  level1_winner;
    wire [3:0]   level2_take_b;
    wire [127:0] level2_winner;
    wire [1:0]   level3_take_b;
    wire         level4_take_b;
    wire [31:0]  level4_difference;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_level1
            localparam [2:0] PAIR = p;
            wire [31:0] difference;

            assign difference = head_deadline[(2*p+1)*32 +: 32] - head_deadline[(2*p)*32 +: 32];
            assign level1_take_b[p] = eligible[2*p+1] & (~eligible[2*p] | difference[31]);
            assign level1_winner[p*4 +: 4] = {PAIR, level1_take_b[p]};
        end

        for (p = 0; p < 4; p = p + 1) begin : g_level2
            wire [31:0] deadline_a;
            wire [31:0] deadline_b;
            wire [31:0] difference;

            assign deadline_a = level1_index[(2*p)*4] ? head_deadline[(4*p+1)*32 +: 32] : head_deadline[(4*p)*32 +: 32];
            assign deadline_b = level1_index[(2*p+1)*4] ? head_deadline[(4*p+3)*32 +: 32] : head_deadline[(4*p+2)*32 +: 32];
            assign difference = deadline_b - deadline_a;
            assign level2_take_b[p] = level1_valid[2*p+1] & (~level1_valid[2*p] | difference[31]);
            assign level2_winner[p*32 +: 32] = level2_take_b[p] ? deadline_b : deadline_a;
        end

        for (p = 0; p < 2; p = p + 1) begin : g_level3
            wire [31:0] difference;

            assign difference = level2_deadline[(2*p+1)*32 +: 32] - level2_deadline[(2*p)*32 +: 32];
            assign level3_take_b[p] = level2_valid[2*p+1] & (~level2_valid[2*p] | difference[31]);
        end
    endgenerate

    assign level4_difference = level3_deadline[63:32] - level3_deadline[31:0];
    assign level4_take_b = level3_valid[1] & (~level3_valid[0] | level4_difference[31]);

    integer k;
    integer j;

    always @(posedge core_clk) begin
        if (path_reset) begin
            level1_valid <= 8'd0;
            level2_valid <= 4'd0;
            level3_valid <= 2'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                level1_valid[k] <= eligible[2*k] | eligible[2*k+1];
            end
            for (k = 0; k < 4; k = k + 1) begin
                level2_valid[k] <= level1_valid[2*k] | level1_valid[2*k+1];
            end
            for (k = 0; k < 2; k = k + 1) begin
                level3_valid[k] <= level2_valid[2*k] | level2_valid[2*k+1];
            end
        end
    end

    always @(posedge core_clk) begin
        level1_index <= level1_winner;
        level2_deadline <= level2_winner;
        for (j = 0; j < 4; j = j + 1) begin
            level2_index[j*4 +: 4] <= level2_take_b[j] ? level1_index[(2*j+1)*4 +: 4] : level1_index[(2*j)*4 +: 4];
        end
        for (j = 0; j < 2; j = j + 1) begin
            level3_index[j*4 +: 4] <= level3_take_b[j] ? level2_index[(2*j+1)*4 +: 4] : level2_index[(2*j)*4 +: 4];
            level3_deadline[j*32 +: 32] <= level3_take_b[j] ? level2_deadline[(2*j+1)*32 +: 32] : level2_deadline[(2*j)*32 +: 32];
        end
    end

    // Offer the winner only while its head is unchanged since eligibility was taken
    wire        level4_ready_a;
    wire        level4_ready_b;

    assign level4_ready_a = level3_valid[0] & head_ready[level3_index[3:0]];
    assign level4_ready_b = level3_valid[1] & head_ready[level3_index[7:4]];

    always @(posedge core_clk) begin
        if (path_reset) begin
            cand_valid <= 1'b0;
            cand_queue <= 4'd0;
        end else begin
            cand_valid <= level4_take_b ? level4_ready_b : level4_ready_a;
            cand_queue <= level4_take_b ? level3_index[7:4] : level3_index[3:0];
        end
    end

endmodule

// Verdict output of the shard: output register, a four-entry queue and four
// result credits. A verdict goes straight into the output register when the
// queue is empty and a credit is left, else it waits in the queue. Every pass
// that may answer at decide claims a queue entry at issue, and engine results
// are only taken while an unclaimed entry is left, so the queue never overflows.
module shard_verdict (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        claim,
    input  wire        decide_done,
    input  wire        decide_valid,
    input  wire [92:0] decide_data,
    input  wire        result_valid,
    input  wire [92:0] result_data,
    output wire        room,
    output wire        room_for_two,

    input  wire        res_credit,
    output reg         res_valid,
    output reg  [92:0] res_data
);

    localparam DEPTH = 4;

    reg  [2:0]  credits;
    reg         credit_return;
    reg  [2:0]  occupancy;
    reg  [1:0]  claims;
    reg  [1:0]  head_pointer;
    reg  [1:0]  tail_pointer;

    reg         room_flag;
    reg         room_for_two_flag;
    wire        queued;
    wire        can_send;
    wire        send;
    wire [92:0] head_data;

    assign room = room_flag;
    assign room_for_two = room_for_two_flag;
    assign queued = occupancy != 3'd0;
    assign can_send = credits != 3'd0;

    // Output choice: queue head first, then the decide verdict, then the result
    reg  [92:0] send_data;
    reg         push_decide;
    reg         push_result;

    always @(*) begin
        send_data = head_data;
        push_decide = decide_valid;
        push_result = result_valid;
        if (can_send && !queued) begin
            if (decide_valid) begin
                send_data = decide_data;
                push_decide = 1'b0;
            end else begin
                send_data = result_data;
                push_result = 1'b0;
            end
        end
    end

    assign send = can_send & (queued | decide_valid | result_valid);

    // Output register
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        res_data <= send_data;

    // Credits, claims and queue pointers
    wire       pop;
    wire [1:0] pushes;
    wire [1:0] result_pointer;
    wire [2:0] occupancy_next;
    wire [1:0] claims_next;
    wire [3:0] committed_next;

    assign pop = send & queued;
    assign pushes = {1'b0, push_decide} + {1'b0, push_result};
    assign result_pointer = tail_pointer + {1'b0, push_decide};
    assign occupancy_next = occupancy + {1'b0, pushes} - {2'b00, pop};
    assign claims_next = claims + {1'b0, claim} - {1'b0, decide_done};
    assign committed_next = {1'b0, occupancy_next} + {2'b00, claims_next};

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            credits <= 3'd4;
            credit_return <= 1'b0;
            occupancy <= 3'd0;
            claims <= 2'd0;
            room_flag <= 1'b1;
            room_for_two_flag <= 1'b1;
            head_pointer <= 2'd0;
            tail_pointer <= 2'd0;
        end else begin
            res_valid <= send;
            credit_return <= res_credit;
            credits <= credits - {2'b00, send} + {2'b00, credit_return};
            occupancy <= occupancy_next;
            claims <= claims_next;
            room_flag <= committed_next < DEPTH;
            room_for_two_flag <= committed_next < DEPTH - 1;
            if (pop)
                head_pointer <= head_pointer + 2'd1;
            tail_pointer <= tail_pointer + pushes;
        end
    end

    // Queue storage
    // Two verdicts can enter in one cycle: the decide verdict takes the tail
    // and the result the entry after it.
    wire [DEPTH*93-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire entry_clk;
            wire take_decide;
            wire take_result;
            reg  [92:0] data;

            assign take_decide = push_decide && tail_pointer == i;
            assign take_result = push_result && result_pointer == i;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_decide | take_result),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= take_decide ? decide_data : result_data;

            assign entries[i*93 +: 93] = data;
        end
    endgenerate

    assign head_data = entries[head_pointer*93 +: 93];

endmodule

// Dispatch register and shard credits. Each shard has a credit counter, four
// at reset, one for each entry of its input FIFO. A request whose shard has a
// credit is placed on the broadcast bus with that shard's valid, and any other
// request is shed: its drop verdict (reason 6) goes east in the shed register.
module top_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         request_valid,
    input  wire [377:0] request_word,
    input  wire [2:0]   shard,
    input  wire [7:0]   set,
    input  wire [55:0]  fingerprint,
    input  wire [7:0]   req_credit,
    output reg  [7:0]   dispatch_valid,
    output reg  [441:0] dispatch_data,
    output wire         dispatched,
    output reg          shed_valid,
    output reg  [57:0]  shed_word
);

    reg  [7:0]  credit_return;
    reg  [23:0] credits;
    reg  [7:0]  has_credit;
    reg  [7:0]  dispatch_next;
    integer     index;

    wire        selected;
    wire        shed_next;
    wire        dispatch_clk;
    wire        shed_clk;

    // Credit returns are registered before they reach the counters because
    // they come from as far as the east end of the spine.
    always @(posedge clk) begin
        if (!rst_n)
            credit_return <= 8'd0;
        else
            credit_return <= req_credit;
    end

    // Shard choice
    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            has_credit[index] = (credits[3*index +: 3] != 3'd0);
            dispatch_next[index] = request_valid & (shard == index[2:0]) & has_credit[index];
        end
    end

    assign selected = has_credit[shard];
    assign shed_next = request_valid & ~selected;

    // Credit counters
    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (!rst_n)
                credits[3*index +: 3] <= 3'd4;
            else
                credits[3*index +: 3] <= credits[3*index +: 3] - {2'd0, dispatch_next[index]} + {2'd0, credit_return[index]};
        end
    end

    // Dispatch register
    always @(posedge clk) begin
        if (!rst_n)
            dispatch_valid <= 8'd0;
        else
            dispatch_valid <= dispatch_next;
    end

    assign dispatched = |dispatch_valid;

    clock_gate u_dispatch_gate (
        .clk         (clk),
        .enable      (request_valid & selected),
        .test_enable (scan_en),
        .gated_clk   (dispatch_clk)
    );

    always @(posedge dispatch_clk) begin
        dispatch_data <= {fingerprint, set, request_word};
    end

    // The shed register holds only the fields of the drop verdict that vary.
    always @(posedge clk) begin
        if (!rst_n)
            shed_valid <= 1'b0;
        else
            shed_valid <= shed_next;
    end

    clock_gate u_shed_gate (
        .clk         (clk),
        .enable      (shed_next),
        .test_enable (scan_en),
        .gated_clk   (shed_clk)
    );

    always @(posedge shed_clk) begin
        shed_word <= {set, shard, request_word[25:16], request_word[377], request_word[376:373], request_word[372:357], request_word[15:0]};
    end

endmodule

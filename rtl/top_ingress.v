// Request ingress. A request is taken straight from the pins into the input
// register and moves on in the next cycle, into the mixer when a drop credit is
// free and otherwise into the two-entry skid buffer, which drains first. The
// IPv4 upper address bits are cleared on the way out of the input register.
// Because req_ready is a register and falls a cycle late, it stays high only
// while the skid can still hold whatever the input register may bring.
module top_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         key_valid,
    input  wire [7:0]   shard_ready,
    input  wire         req_valid,
    output reg          req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [415:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         dispatched,
    input  wire         drop_release,
    output wire         issue_valid,
    output wire [379:0] issue_word
);

    reg          admit;
    reg          in_valid;
    reg  [379:0] in_word;
    reg  [1:0]   skid_count;
    reg          from_skid;
    reg  [1:0]   skid_count_next;
    reg  [379:0] skid_head;
    reg  [379:0] skid_tail;
    reg  [4:0]   drop_credits;
    reg          drop_returned;

    wire         accept;
    wire         in_clk;
    wire         push;
    wire         pop;
    wire         head_load;
    wire         tail_load;
    wire         head_clk;
    wire         tail_clk;
    wire [379:0] request_fields;
    wire         in_v6;
    wire [379:0] in_masked;

    // Key loaded and shards ready
    always @(posedge clk) begin
        if (!rst_n)
            admit <= 1'b0;
        else
            admit <= key_valid & (&shard_ready);
    end

    // The sequence number and the flags PSH, URG, ECE and CWR are not used and
    // are not registered.
    assign request_fields = {req_data[415:395], req_data[391], req_data[389:387], req_data[386:355], req_data[322:0]};

    // Input register
    assign accept = req_valid & req_ready;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    clock_gate u_in_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_word <= request_fields;
    end

    // The skid holds masked words, so the mask of the input register works in
    // parallel with the skid select and only one mux lies before the mixer.
    assign in_v6 = in_word[26];
    assign in_masked = {in_word[379:291], in_word[290:195] & {96{in_v6}}, in_word[194:163], in_word[162:67] & {96{in_v6}}, in_word[66:0]};

    // Issue into the mixer
    assign issue_valid = (drop_credits != 5'd0) & (from_skid | in_valid);
    assign issue_word = from_skid ? skid_head : in_masked;

    // Skid buffer
    assign push = in_valid & ~(issue_valid & ~from_skid);
    assign pop = issue_valid & from_skid;
    assign head_load = (push & (skid_count == 2'd0)) | (push & pop & (skid_count == 2'd1)) | (pop & (skid_count == 2'd2));
    assign tail_load = push & (pop ? (skid_count == 2'd2) : (skid_count == 2'd1));

    always @(*) begin
        skid_count_next = skid_count;
        if (push && !pop)
            skid_count_next = skid_count + 2'd1;
        else if (pop && !push)
            skid_count_next = skid_count - 2'd1;
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : in_masked;
    end

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        skid_tail <= in_masked;
    end

    // from_skid is kept as a register of its own, equal to a nonzero count,
    // because it selects every bit of the word in front of the mixer.
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            from_skid <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            from_skid <= (skid_count_next != 2'd0);
        end
    end

    // A request takes a drop credit when it enters the mixer and gives it back
    // when it is dispatched to a shard or its drop verdict leaves the queue.
    // There are sixteen, one for each entry of the drop queue in the east merge.
    // A request holds its credit for five to eight cycles whether or not it is
    // shed, and a flood aimed at one shard keeps about seven of them in use.
    // drop_release comes from the east end of the spine and is registered
    // here before it reaches the counter.
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_returned <= 1'b0;
            drop_credits <= 5'd16;
        end else begin
            drop_returned <= drop_release;
            drop_credits <= drop_credits - {4'd0, issue_valid} + {4'd0, dispatched} + {4'd0, drop_returned};
        end
    end

    // req_ready stays high only while the skid has room for a request that
    // may already sit in the input register and for one more accepted before
    // the low req_ready is seen.
    always @(posedge clk) begin
        if (!rst_n)
            req_ready <= 1'b0;
        else
            req_ready <= admit & ({1'b0, skid_count_next} + {2'd0, req_ready} <= 3'd1);
    end

endmodule

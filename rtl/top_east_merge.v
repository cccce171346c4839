// East merge of the four pair streams and the top's own drops. A round-robin
// pick moves one verdict a cycle into the verdict output register, which has a
// two-entry skid buffer behind it. A pair stream's verdict that is not picked
// waits in a stream buffer here, and pair_ready is that buffer's empty flag.
// The pair registers thus never wait for a grant that would have to cross the
// spine and come back in one cycle.
module top_east_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   pair_valid,
    input  wire [383:0] pair_data,
    output reg  [3:0]   pair_ready,
    input  wire         shed_valid,
    input  wire [57:0]  shed_word,
    output reg          drop_release,
    output reg          verdict_valid,
    output reg  [95:0]  verdict_data,
    input  wire         verdict_ready
);

    reg  [3:0]   buffer_valid;
    reg  [4:0]   pointer_mask;
    reg  [4:0]   lower;
    reg  [24:0]  ahead;
    reg  [4:0]   pick;
    reg  [95:0]  merged;
    reg  [1:0]   skid_count;
    reg  [95:0]  skid_head;
    reg  [95:0]  skid_tail;
    reg          space;
    integer      index;

    wire [3:0]   buffer_next;
    wire [383:0] candidates;
    wire         drop_valid;
    wire [57:0]  drop_word;
    wire [95:0]  drop_verdict;
    wire [4:0]   requests;
    wire [4:0]   grant;
    wire         incoming;
    wire         consume;
    wire         output_free;
    wire         output_load;
    wire         head_load;
    wire         tail_load;
    wire [2:0]   occupancy;
    wire         output_clk;
    wire         head_clk;
    wire         tail_clk;

    // Stream buffers. Bits 86:85 of stream k always hold k and are not stored.
    genvar stream;
    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
            localparam [1:0] PAIR_BITS = stream;

            reg  [93:0] word;
            wire [95:0] arriving;
            wire        arrival;
            wire        buffer_clk;

            assign arriving = pair_data[96*stream +: 96];
            assign arrival = pair_valid[stream] & ~buffer_valid[stream];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (arrival),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always @(posedge buffer_clk) begin
                word <= {arriving[95:87], arriving[84:0]};
            end

            assign candidates[96*stream +: 96] = buffer_valid[stream] ? {word[93:85], PAIR_BITS, word[84:0]} : arriving;
        end
    endgenerate

    assign buffer_next = (buffer_valid | pair_valid) & ~grant[3:0];

    always @(posedge clk) begin
        if (!rst_n)
            buffer_valid <= 4'd0;
        else
            buffer_valid <= buffer_next;
    end

    // pair_ready is a separate copy of the empty flags, away from the wide mux
    // selects, because it runs the length of the spine.
    always @(posedge clk) begin
        if (!rst_n)
            pair_ready <= 4'b1111;
        else
            pair_ready <= ~buffer_next;
    end

    // Drop queue
    top_bypass_fifo #(
        .WIDTH     (58),
        .ADDR_BITS (4)
    ) u_drop_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (shed_valid),
        .push_data  (shed_word),
        .pop        (grant[4]),
        .head_valid (drop_valid),
        .head_data  (drop_word)
    );

    assign drop_verdict = {drop_word[57:16], 32'd0, 4'd6, 2'd2, drop_word[15:0]};

    always @(posedge clk) begin
        if (!rst_n)
            drop_release <= 1'b0;
        else
            drop_release <= grant[4];
    end

    // Round robin over five sources. pointer_mask marks the sources at or
    // after the one that follows the last grant. The sources ahead of each one
    // come from that register alone, and a late request only passes an AND
    // and a NOR on its way to the grant.
    assign requests = {drop_valid, buffer_valid | pair_valid};

    always @(*) begin
        for (index = 0; index < 5; index = index + 1) begin
            lower = (5'd1 << index) - 5'd1;
            ahead[5*index +: 5] = pointer_mask[index] ? (pointer_mask & lower) : (pointer_mask | lower);
            pick[index] = requests[index] & ~|(requests & ahead[5*index +: 5]);
        end
    end

    assign grant = space ? pick : 5'd0;
    assign incoming = (grant != 5'd0);

    always @(posedge clk) begin
        if (!rst_n)
            pointer_mask <= 5'b11111;
        else if (incoming)
            pointer_mask <= ~(grant | (grant - 5'd1));
    end

    always @(*) begin
        merged = grant[4] ? drop_verdict : 96'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (grant[index])
                merged = merged | candidates[96*index +: 96];
        end
    end

    // Output register and skid
    assign consume = verdict_valid & verdict_ready;
    assign output_free = ~verdict_valid | consume;
    assign output_load = output_free & ((skid_count != 2'd0) | incoming);
    assign head_load = ((skid_count == 2'd0) & ~output_free & incoming) | ((skid_count == 2'd1) & consume & incoming) | ((skid_count == 2'd2) & consume);
    assign tail_load = incoming & (consume ? (skid_count == 2'd2) : (skid_count == 2'd1));

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        verdict_data <= (skid_count != 2'd0) ? skid_head : merged;
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : merged;
    end

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        skid_tail <= merged;
    end

    // The merge may send only while the output register and the skid hold at
    // most two verdicts, counting the one just sent. Because verdict_ready is
    // kept out of space, the skid needs its second entry for full rate.
    assign occupancy = {2'd0, verdict_valid} + {1'b0, skid_count} + {2'd0, incoming};

    always @(posedge clk) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            skid_count <= 2'd0;
            space <= 1'b1;
        end else begin
            verdict_valid <= output_load | (verdict_valid & ~consume);
            if (consume && !incoming && skid_count != 2'd0)
                skid_count <= skid_count - 2'd1;
            else if (incoming && !output_free)
                skid_count <= skid_count + 2'd1;
            space <= (occupancy <= 3'd2);
        end
    end

endmodule

// ENGINES SipHash-2-4 cookie engines behind a two-entry job queue. The lowest
// numbered engine that can load takes the queue head, either when idle or at the
// end of its last round. Each job gets a sequence number as it loads, and the
// finished MACs are served into one result register strictly in that order. An
// engine keeps its MAC until the result register takes it, and it can load its
// next job meanwhile but not end it.
module cookie_unit #(
    parameter ENGINES = 2,
    parameter ENTRIES = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [$clog2(ENTRIES)-1:0] job_id,
    input  wire [127:0] job_key,
    input  wire [335:0] job_message,
    output reg          result_valid,
    input  wire         result_ready,
    output reg  [$clog2(ENTRIES)-1:0] result_id,
    output reg  [63:0]  result_mac
);

    localparam ID_BITS = $clog2(ENTRIES);

    reg                   head_valid;
    reg  [ID_BITS-1:0]    head_id;
    reg  [127:0]          head_key;
    reg  [335:0]          head_message;
    reg                   tail_valid;
    reg  [ID_BITS-1:0]    tail_id;
    reg  [127:0]          tail_key;
    reg  [335:0]          tail_message;
    localparam SEQUENCE_BITS = $clog2(2 * ENGINES + 1);

    reg  [SEQUENCE_BITS-1:0] next_sequence;
    reg  [SEQUENCE_BITS-1:0] serve_sequence;
    reg  [SEQUENCE_BITS*ENGINES-1:0] job_sequence;
    reg  [SEQUENCE_BITS*ENGINES-1:0] mac_sequence;
    reg  [ENGINES-1:0]    load;
    reg  [ENGINES-1:0]    grant;
    reg  [63:0]           grant_mac;
    reg  [ID_BITS-1:0]    grant_id;
    reg                   engine_claimed;
    integer               engine;
    integer               candidate;
    integer               slot;
    integer               source;

    wire                  accept;
    wire                  pop;
    wire                  head_load;
    wire                  tail_load;
    wire                  output_free;
    wire                  deliver;
    wire [ENGINES-1:0]    can_load;
    wire [ENGINES-1:0]    finished;
    wire [ENGINES-1:0]    writing;
    wire [ENGINES-1:0]    taken;
    wire [ID_BITS*ENGINES-1:0] engine_id;
    wire [64*ENGINES-1:0] engine_mac;
    wire                  head_clk;
    wire                  tail_clk;
    wire                  result_clk;

    // Job queue
    assign job_ready = ~(head_valid & tail_valid);
    assign accept = job_valid & job_ready;
    assign pop = |load;
    assign head_load = (pop & (tail_valid | accept)) | (accept & ~head_valid);
    assign tail_load = accept & head_valid & ~pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= tail_valid | accept;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid | accept;
            tail_valid <= tail_valid | (accept & head_valid);
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_id <= tail_valid ? tail_id : job_id;
        head_key <= tail_valid ? tail_key : job_key;
        head_message <= tail_valid ? tail_message : job_message;
    end

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_id <= job_id;
        tail_key <= job_key;
        tail_message <= job_message;
    end

    // Job to the lowest engine that can load
    always @(*) begin
        load = {ENGINES{1'b0}};
        engine_claimed = 1'b0;
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
            if (head_valid && can_load[engine] && !engine_claimed) begin
                load[engine] = 1'b1;
                engine_claimed = 1'b1;
            end
        end
    end

    // Engines
    genvar index;
    generate
        for (index = 0; index < ENGINES; index = index + 1) begin : g_engine
            cookie_engine #(
                .ENTRIES (ENTRIES)
            ) u_engine (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .load         (load[index]),
                .job_key      (head_key),
                .job_message  (head_message),
                .job_id       (head_id),
                .result_taken (taken[index]),
                .can_load     (can_load[index]),
                .finished     (finished[index]),
                .writing      (writing[index]),
                .result_id    (engine_id[ID_BITS*index +: ID_BITS]),
                .result_mac   (engine_mac[64*index +: 64])
            );
        end
    endgenerate

    // Job order
    // An engine holds at most a running job and a finished MAC, so the live
    // sequence numbers are distinct, and the MAC whose number is next to serve
    // is always finished or on its way.
    always @(posedge clk) begin
        if (!rst_n) begin
            next_sequence <= {SEQUENCE_BITS{1'b0}};
            serve_sequence <= {SEQUENCE_BITS{1'b0}};
        end else begin
            if (pop)
                next_sequence <= next_sequence + 1'b1;
            if (deliver)
                serve_sequence <= serve_sequence + 1'b1;
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < ENGINES; slot = slot + 1) begin
            if (load[slot])
                job_sequence[SEQUENCE_BITS*slot +: SEQUENCE_BITS] <= next_sequence;
            if (writing[slot])
                mac_sequence[SEQUENCE_BITS*slot +: SEQUENCE_BITS] <= job_sequence[SEQUENCE_BITS*slot +: SEQUENCE_BITS];
        end
    end

    // Result arbitration, the finished MAC of the next job in order
    always @(*) begin
        for (candidate = 0; candidate < ENGINES; candidate = candidate + 1)
            grant[candidate] = finished[candidate]
                             && mac_sequence[SEQUENCE_BITS*candidate +: SEQUENCE_BITS] == serve_sequence;
    end

    always @(*) begin
        grant_mac = 64'd0;
        grant_id = {ID_BITS{1'b0}};
        for (source = 0; source < ENGINES; source = source + 1) begin
            if (grant[source]) begin
                grant_mac = grant_mac | engine_mac[64*source +: 64];
                grant_id = grant_id | engine_id[ID_BITS*source +: ID_BITS];
            end
        end
    end

    assign output_free = ~result_valid | result_ready;
    assign deliver = output_free & (|grant);
    assign taken = grant & {ENGINES{output_free}};

    // Result register
    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else if (output_free)
            result_valid <= |grant;
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (deliver),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_id <= grant_id;
        result_mac <= grant_mac;
    end

endmodule

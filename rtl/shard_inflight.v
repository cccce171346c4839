// In-flight table: requests that wait for a MAC or a second pass.
// Every entry holds its key (set and fingerprint) for the match at issue, and
// the request fields that its verdict and its second pass need. An entry is
// allocated when a SYN or ACK first pass issues, and freed with the verdict.
// Entries whose MAC is stored wait for their second pass in a queue, so second
// passes follow the order of the MAC results, which is the order of the jobs.
module shard_inflight #(
    parameter ENTRIES = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_phase,

    // Match and allocation at issue
    input  wire [7:0]   lookup_set,
    input  wire [55:0]  lookup_fingerprint,
    output wire [ENTRIES-1:0] lookup_match,
    output wire [ENTRIES-1:0] live,
    output wire         free_valid,
    output wire [$clog2(ENTRIES)-1:0] free_index,
    input  wire         prepare,
    input  wire         allocate,
    input  wire         allocate_ack,
    input  wire [15:0]  allocate_tag,
    input  wire [9:0]   allocate_tenant,
    input  wire [15:0]  allocate_mss,
    input  wire [3:0]   allocate_wscale,
    input  wire         allocate_sack_ok,
    input  wire [31:0]  allocate_isn,

    // Outcome of a pass at decide
    input  wire         decide_valid,
    input  wire [$clog2(ENTRIES)-1:0] decide_id,
    input  wire         decide_release,
    input  wire         decide_second,
    input  wire         decide_reserved,
    input  wire [5:0]   decide_cookie_high,

    // Second pass pick and its entry
    output wire         second_valid,
    output wire [$clog2(ENTRIES)-1:0] second_id,
    input  wire         second_take,
    output wire [7:0]   read_set,
    output wire [55:0]  read_fingerprint,
    output wire [15:0]  read_tag,
    output wire [9:0]   read_tenant,
    output wire [15:0]  read_mss,
    output wire [3:0]   read_wscale,
    output wire         read_sack_ok,
    output wire [31:0]  read_isn,
    output wire         read_reserved,

    // Engine results
    input  wire         result_valid,
    input  wire [$clog2(ENTRIES)-1:0] result_id,
    input  wire [25:0]  result_mac,
    output wire         result_ready,
    input  wire         result_room,
    input  wire         result_room_for_two,
    output wire         verdict_valid,
    output wire [92:0]  verdict_data
);

    localparam ID_BITS = $clog2(ENTRIES);
    localparam COUNT_BITS = $clog2(ENTRIES + 1);
    localparam [ID_BITS-1:0] LAST_PLACE = ENTRIES[ID_BITS-1:0] - 1'b1;

    reg  [ENTRIES-1:0] valid;
    reg  [ENTRIES-1:0] second;
    reg  [ENTRIES-1:0] reserved;
    reg  [ENTRIES-1:0] is_ack;

    wire [ENTRIES*8-1:0]  set_bank;
    wire [ENTRIES*56-1:0] fingerprint_bank;
    wire [ENTRIES*16-1:0] tag_bank;
    wire [ENTRIES*10-1:0] tenant_bank;
    wire [ENTRIES*16-1:0] mss_bank;
    wire [ENTRIES*4-1:0]  wscale_bank;
    wire [ENTRIES-1:0]    sack_ok_bank;
    wire [ENTRIES*32-1:0] isn_bank;
    wire [ENTRIES-1:0]    match;

    // Result handling
    wire        result_take;
    wire        result_verdict;
    wire        result_store;

    // One read port serves the second-pass pick in issue cycles and the
    // results otherwise. An issue cycle can also claim a verdict entry, so a
    // result taken then needs a second free entry.
    assign result_ready = write_phase ? result_room : (!second_valid & result_room_for_two);
    assign result_take = result_valid & result_ready;

    // Free entry, lowest index first
    reg  [ID_BITS-1:0] free_pick;
    reg  [ID_BITS-1:0] ready_pick;
    reg                ready_any;
    integer k;
    integer q;

    always @(*) begin
        free_pick = {ID_BITS{1'b0}};
        for (k = ENTRIES - 1; k >= 0; k = k - 1)
            if (!valid[k])
                free_pick = k[ID_BITS-1:0];
    end

    assign free_valid = !(&valid);
    assign free_index = free_pick;
    assign second_valid = ready_any;
    assign second_id = ready_pick;
    assign lookup_match = match;
    assign live = valid;

    // Read port
    wire [ID_BITS-1:0] read_id;
    wire        read_is_ack;
    wire        read_second;

    assign read_id = (write_phase | !second_valid) ? result_id : ready_pick;
    assign read_set = set_bank[read_id*8 +: 8];
    assign read_fingerprint = fingerprint_bank[read_id*56 +: 56];
    assign read_tag = tag_bank[read_id*16 +: 16];
    assign read_tenant = tenant_bank[read_id*10 +: 10];
    assign read_mss = mss_bank[read_id*16 +: 16];
    assign read_wscale = wscale_bank[read_id*4 +: 4];
    assign read_sack_ok = sack_ok_bank[read_id];
    assign read_isn = isn_bank[read_id*32 +: 32];
    assign read_reserved = reserved[read_id];
    assign read_is_ack = is_ack[read_id];
    assign read_second = second[read_id];

    assign result_verdict = result_take & (read_is_ack | !read_second);
    assign result_store = result_take & !read_is_ack & read_second;

    // Second-pass queue
    // The queue head is registered as the pick, so that the read port select
    // starts from flops. Every entry is queued at most once, so it never fills.
    wire [ID_BITS*ENTRIES-1:0] ready_queue;
    reg  [ID_BITS-1:0]    queued_next;
    reg  [ID_BITS-1:0]    queue_head;
    reg  [ID_BITS-1:0]    queue_tail;
    reg  [COUNT_BITS-1:0] queue_count;
    wire [ID_BITS-1:0]    head_next;
    wire [ID_BITS-1:0]    head_after;
    wire [COUNT_BITS-1:0] count_next;
    wire [ID_BITS-1:0]    pick_next;

    assign head_after = (queue_head == LAST_PLACE) ? {ID_BITS{1'b0}} : queue_head + 1'b1;
    assign head_next = second_take ? head_after : queue_head;
    assign count_next = queue_count + {{(COUNT_BITS-1){1'b0}}, result_store}
                      - {{(COUNT_BITS-1){1'b0}}, second_take};
    assign pick_next = (result_store && queue_tail == head_next) ? result_id : queued_next;

    always @(*) begin
        queued_next = {ID_BITS{1'b0}};
        for (q = 0; q < ENTRIES; q = q + 1)
            if (head_next == q[ID_BITS-1:0])
                queued_next = ready_queue[q*ID_BITS +: ID_BITS];
    end

    genvar place;
    generate
        for (place = 0; place < ENTRIES; place = place + 1) begin : queue
            reg [ID_BITS-1:0] id;

            always @(posedge clk)
                if (result_store && queue_tail == place)
                    id <= result_id;

            assign ready_queue[place*ID_BITS +: ID_BITS] = id;
        end
    endgenerate

    // Control bits
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {ENTRIES{1'b0}};
            queue_head <= {ID_BITS{1'b0}};
            queue_tail <= {ID_BITS{1'b0}};
            queue_count <= {COUNT_BITS{1'b0}};
            ready_any <= 1'b0;
            ready_pick <= {ID_BITS{1'b0}};
        end else begin
            if (allocate)
                valid[free_pick] <= 1'b1;
            if (decide_valid && decide_release)
                valid[decide_id] <= 1'b0;
            if (result_verdict)
                valid[result_id] <= 1'b0;
            if (result_store)
                queue_tail <= (queue_tail == LAST_PLACE) ? {ID_BITS{1'b0}} : queue_tail + 1'b1;
            queue_head <= head_next;
            queue_count <= count_next;
            ready_any <= count_next != {COUNT_BITS{1'b0}};
            ready_pick <= (count_next != {COUNT_BITS{1'b0}}) ? pick_next : {ID_BITS{1'b0}};
        end
    end

    always @(posedge clk) begin
        if (allocate)
            is_ack[free_pick] <= allocate_ack;
        if (decide_valid && !decide_release) begin
            second[decide_id] <= decide_second;
            reserved[decide_id] <= decide_reserved;
        end
    end

    // Entry storage
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : entry
            wire key_clk;
            wire high_clk;
            wire low_clk;
            wire load;
            wire load_high;
            wire load_low;

            reg  [7:0]  set;
            reg  [55:0] fingerprint;
            reg  [15:0] tag;
            reg  [9:0]  tenant;
            reg  [15:0] mss;
            reg  [3:0]  wscale;
            reg         sack_ok;
            reg  [31:26] isn_high;
            reg  [25:0]  isn_low;

            // The lowest free entry is loaded in every issue cycle with a
            // request at the head, and only the valid bit waits for the
            // match. This keeps the match off the clock gate enables. A full
            // table loads nothing, because free_pick then names a live entry.
            assign load = prepare && free_valid && free_pick == i;
            assign load_high = load | (decide_valid && !decide_release && decide_id == i && !is_ack[i]);
            assign load_low = load | (result_store && result_id == i);

            clock_gate u_key_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            clock_gate u_high_gate (
                .clk         (clk),
                .enable      (load_high),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            clock_gate u_low_gate (
                .clk         (clk),
                .enable      (load_low),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            always @(posedge key_clk) begin
                set <= lookup_set;
                fingerprint <= lookup_fingerprint;
                tag <= allocate_tag;
                tenant <= allocate_tenant;
                mss <= allocate_mss;
                wscale <= allocate_wscale;
                sack_ok <= allocate_sack_ok;
            end

            always @(posedge high_clk)
                isn_high <= load ? allocate_isn[31:26] : decide_cookie_high;

            always @(posedge low_clk)
                isn_low <= load ? allocate_isn[25:0] : result_mac;

            assign match[i] = valid[i] && set == lookup_set && fingerprint == lookup_fingerprint;

            assign set_bank[i*8 +: 8] = set;
            assign fingerprint_bank[i*56 +: 56] = fingerprint;
            assign tag_bank[i*16 +: 16] = tag;
            assign tenant_bank[i*10 +: 10] = tenant;
            assign mss_bank[i*16 +: 16] = mss;
            assign wscale_bank[i*4 +: 4] = wscale;
            assign sack_ok_bank[i] = sack_ok;
            assign isn_bank[i*32 +: 32] = {isn_high, isn_low};
        end
    endgenerate

    // Verdict of a result
    wire        mac_equal;
    wire [15:0] cookie_mss;
    reg  [1:0]  action;
    reg  [3:0]  reason;
    reg  [31:0] isn;
    reg  [15:0] mss;
    reg  [3:0]  wscale;
    reg         sack_ok;

    assign mac_equal = result_mac == read_isn[25:0];

    shard_mss_decode u_mss_decode (
        .index (read_isn[28:27]),
        .mss   (cookie_mss)
    );

    always @(*) begin
        isn = read_isn;
        mss = read_mss;
        wscale = read_wscale;
        sack_ok = read_sack_ok;
        if (!read_is_ack) begin
            action = 2'd1;
            reason = 4'd3;
            isn = {read_isn[31:26], result_mac};
        end else if (mac_equal) begin
            action = 2'd0;
            reason = 4'd1;
            mss = cookie_mss;
            wscale = 4'd0;
            sack_ok = read_isn[26];
        end else begin
            action = 2'd2;
            reason = 4'd7;
            isn = 32'd0;
        end
    end

    assign verdict_valid = result_verdict;
    assign verdict_data = {read_set, read_tenant, sack_ok, wscale, mss, isn, reason, action, read_tag};

endmodule

// Maintenance of the shard: the core-reset sweep, the aging walk, the
// decrement queue and limits writes. An operation on one SRAM group runs as a
// full pass in a slot without a request, or in the write cycles that passes
// leave free: it reads in a write cycle that no pass writes in its group and
// writes in the next one, and is cancelled when a pass writes the group then
// or either pass around it addressed the same word. An operation that has
// waited 64 slots is no longer stolen and makes the ingress skip a slot, in
// which it runs as a full pass. Besides its own timer, the walk is owed three
// visits at every tick, and a walk more than eight visits behind takes slots
// from the ingress until it has caught up.
module shard_maintenance (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_phase,

    input  wire         tick,
    input  wire [7:0]   now,
    input  wire [7:0]   live_low,
    input  wire         live_wraps,
    input  wire [15:0]  walk_period,

    input  wire         limits_pending,
    // Only the low bits of each 16-bit limits field are kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  limits_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         limits_done,

    output wire         sweep_active,
    output wire [7:0]   sweep_address,
    output wire         sweep_done,

    input  wire [511:0] table_read_data,
    input  wire [255:0] tenant_read_data,

    output wire         walk_request,
    output wire [7:0]   walk_set,
    output wire         tenant_request,
    output wire         tenant_op_limits,
    output wire [9:0]   tenant_op_tenant,
    output wire [9:0]   op_quota,
    output wire [12:0]  op_burst,
    output wire [9:0]   op_rate,
    output wire         force_slot,
    output wire         queue_room,

    output wire         table_steal_pending,
    output wire         table_steal_read,
    output wire         table_steal_write,
    output wire [7:0]   table_steal_address,
    output wire [3:0]   table_steal_clear,
    output wire         tenant_steal_pending,
    output wire         tenant_steal_read,
    output wire         tenant_steal_write,
    output wire [7:0]   tenant_steal_address,
    output wire         tenant_steal_sram,
    output wire [127:0] tenant_steal_data,

    input  wire         decide_reads_table,
    input  wire         decide_reads_tenant,
    input  wire [7:0]   decide_set,
    input  wire [8:0]   decide_tenant_word,
    input  wire         decide_may_write_table,
    input  wire         decide_may_write_tenant,
    input  wire         issue_reads_table,
    input  wire         issue_reads_tenant,
    input  wire [7:0]   issue_set,
    input  wire [8:0]   issue_tenant_word,

    input  wire         walk_pass_issue,
    input  wire         tenant_pass_issue,
    input  wire         walk_pass_done,
    input  wire [3:0]   walk_pass_clear,
    input  wire [39:0]  walk_pass_tenants,
    input  wire         tenant_pass_done,
    input  wire         push_valid,
    input  wire [9:0]   push_tenant
);

    // Sweep after a core reset
    reg        sweeping;
    reg  [7:0] sweep_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_pointer <= 8'd0;
        end else if (sweeping && write_phase) begin
            sweep_pointer <= sweep_pointer + 8'd1;
            if (sweep_pointer == 8'd255)
                sweeping <= 1'b0;
        end
    end

    assign sweep_active = sweeping;
    assign sweep_address = sweep_pointer;
    assign sweep_done = !sweeping;

    // Decrement queue
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;
    reg  [3:0]  drain_valid;
    reg  [39:0] drain_tenant;
    wire        queue_push;
    wire [9:0]  queue_push_tenant;
    wire        queue_pop;
    wire        drain_push;
    wire [79:0] queue_entries;
    wire [9:0]  queue_front;

    reg  [1:0]  drain_pick;
    integer     d;

    always @(*) begin
        drain_pick = 2'd0;
        for (d = 3; d >= 0; d = d - 1)
            if (drain_valid[d])
                drain_pick = d[1:0];
    end

    assign drain_push = !push_valid & (drain_valid != 4'd0);
    assign queue_push = push_valid | drain_push;
    assign queue_push_tenant = push_valid ? push_tenant : drain_tenant[drain_pick*10 +: 10];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : queue
            wire entry_clk;
            reg  [9:0] tenant;

            // The free tail entry loads every cycle, so the late push decision
            // of a second pass stays off the gate enable
            clock_gate u_gate (
                .clk         (clk),
                .enable      (!queue_count[3] && queue_tail == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                tenant <= queue_push_tenant;

            assign queue_entries[i*10 +: 10] = tenant;
        end
    endgenerate

    assign queue_front = queue_entries[queue_head*10 +: 10];

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 3'd1;
            if (queue_pop)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Walk timer
    reg  [15:0] walk_count;
    reg         walk_due;
    reg  [6:0]  walk_owed;
    wire        walk_wanted;
    wire        walk_behind;
    reg  [7:0]  walk_pointer;
    reg         walk_active;
    reg         walk_reading;
    wire        walk_done;
    wire        walk_ready;
    wire        walk_steal_start;
    reg  [6:0]  walk_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_count <= 16'd0;
            walk_due <= 1'b0;
        end else begin
            if (walk_count + 16'd1 >= walk_period) begin
                walk_count <= 16'd0;
                walk_due <= 1'b1;
            end else begin
                walk_count <= walk_count + 16'd1;
                if (walk_done)
                    walk_due <= 1'b0;
            end
        end
    end

    // Visits owed to the tick
    // Three visits a tick take a round of the 256 sets in 86 ticks. While the
    // walk stays at most 42 ticks behind, every set is visited at least every
    // 128 ticks, so an entry is cleared before its stamp comes round to the
    // live window again, for any expiry up to 127.
    wire [7:0] owed_sum;

    assign owed_sum = {1'b0, walk_owed} + (tick ? 8'd3 : 8'd0) - {7'd0, walk_done & (walk_owed != 7'd0)};
    assign walk_wanted = walk_due | (walk_owed != 7'd0);
    assign walk_behind = walk_owed > 7'd8;

    always @(posedge clk) begin
        if (!rst_n)
            walk_owed <= 7'd0;
        else
            walk_owed <= owed_sum[7] ? 7'd127 : owed_sum[6:0];
    end

    // A walk starts with room for six decrements: its own four and one each
    // that the second passes in compare and in decide may still push. Its
    // drain register must be empty because a visit unloads into it.
    assign walk_ready = !sweeping & walk_wanted & !walk_active & (drain_valid == 4'd0) & (queue_count <= 4'd2);
    assign walk_request = walk_ready;
    assign walk_set = walk_pointer;

    // Room at issue for a second pass with a reservation: one decrement of its
    // own and one of the second pass ahead, counting the four that a running
    // walk may still push. A walk that starts later leaves room for both, so
    // the pass can always evict at its decide.
    reg  [2:0] drain_count;
    wire [4:0] queue_claimed;

    always @(*) begin
        drain_count = {2'b00, drain_valid[0]} + {2'b00, drain_valid[1]} + {2'b00, drain_valid[2]} + {2'b00, drain_valid[3]};
    end

    assign queue_claimed = {1'b0, queue_count} + {2'b00, drain_count}
                         + ((walk_active | walk_steal_start) ? 5'd4 : 5'd0);
    assign queue_room = queue_claimed < 5'd7;

    // Tenant operation: a limits write first, else the queue front
    reg         tenant_active;
    reg         tenant_reading;
    reg         op_limits;
    reg  [9:0]  op_tenant;
    wire        op_available;
    wire        op_limits_now;
    wire        tenant_done;
    wire        tenant_steal_start;
    reg  [6:0]  tenant_wait;

    assign op_available = !sweeping & (limits_pending | (queue_count != 4'd0));
    assign op_limits_now = tenant_active ? op_limits : limits_pending;
    assign tenant_request = op_available & !tenant_active;
    assign tenant_op_limits = op_limits_now;
    assign tenant_op_tenant = tenant_active ? op_tenant : (limits_pending ? limits_data[9:0] : queue_front);
    assign op_quota = limits_data[25:16];
    assign op_burst = limits_data[44:32];
    assign op_rate = limits_data[57:48];

    // Stolen table read: the walk visit
    wire [3:0]  steal_clear;
    wire        table_conflict;
    wire        table_grant;
    reg  [3:0]  expired_ways;
    reg  [7:0]  stamp;
    integer     w;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            stamp = table_read_data[w*128 + 21 +: 8];
            if (live_wraps)
                expired_ways[w] = table_read_data[w*128 + 127] && stamp < live_low && stamp > now;
            else
                expired_ways[w] = table_read_data[w*128 + 127] && (stamp < live_low || stamp > now);
        end
    end

    assign steal_clear = expired_ways;
    assign table_conflict = decide_may_write_table
                          | (decide_reads_table & (decide_set == walk_pointer))
                          | (issue_reads_table & (issue_set == walk_pointer));
    assign table_grant = write_phase & walk_reading & !table_conflict;

    assign table_steal_write = table_grant & (steal_clear != 4'd0);
    assign table_steal_clear = steal_clear;
    assign table_steal_address = walk_pointer;

    // A cancelled read may start again at once if no pass writes the group.
    // Passes on one word can cancel every read, so an operation that has
    // waited 64 slots is left to the slot that it forces.
    assign walk_steal_start = write_phase & !decide_may_write_table & !walk_wait[6]
                            & ((walk_reading & table_conflict & (steal_clear != 4'd0)) | (!walk_reading & walk_ready));
    assign table_steal_read = walk_steal_start;
    assign table_steal_pending = walk_reading;

    // Stolen tenant read
    wire         tenant_conflict;
    wire         tenant_grant;
    wire [8:0]   op_word;
    wire [127:0] steal_word;
    wire [63:0]  steal_half;
    wire [63:0]  steal_updated;

    // A stolen operation is always active when its data is read, so its word
    // comes from the latched tenant
    assign op_word = op_tenant[9:1];
    assign steal_word = tenant_read_data[op_word[8]*128 +: 128];
    assign steal_half = op_tenant[0] ? steal_word[127:64] : steal_word[63:0];

    shard_tenant_update u_update (
        .word    (steal_half),
        .limits  (op_limits_now),
        .quota   (op_quota),
        .burst   (op_burst),
        .rate    (op_rate),
        .updated (steal_updated)
    );

    assign tenant_conflict = decide_may_write_tenant
                           | (decide_reads_tenant & (decide_tenant_word == op_word))
                           | (issue_reads_tenant & (issue_tenant_word == op_word));
    assign tenant_grant = write_phase & tenant_reading & !tenant_conflict;

    assign tenant_steal_write = tenant_grant;
    assign tenant_steal_address = tenant_op_tenant[8:1];
    assign tenant_steal_sram = tenant_op_tenant[9];
    assign tenant_steal_data = op_tenant[0] ? {steal_updated, steal_word[63:0]}
                                                   : {steal_word[127:64], steal_updated};

    assign tenant_steal_start = write_phase & !decide_may_write_tenant & !tenant_wait[6]
                              & ((tenant_reading & tenant_conflict) | (!tenant_reading & tenant_request));
    assign tenant_steal_read = tenant_steal_start;
    assign tenant_steal_pending = tenant_reading;

    // Operation state
    wire walk_steal_done;
    wire tenant_steal_done;

    assign walk_steal_done = write_phase & walk_reading & ((steal_clear == 4'd0) | !table_conflict);
    assign walk_done = walk_steal_done | walk_pass_done;
    assign tenant_steal_done = tenant_grant;
    assign tenant_done = tenant_steal_done | tenant_pass_done;
    assign queue_pop = tenant_done & !op_limits;
    assign limits_done = tenant_done & op_limits;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_reading <= 1'b0;
            walk_pointer <= 8'd0;
            tenant_active <= 1'b0;
            tenant_reading <= 1'b0;
            op_limits <= 1'b0;
            drain_valid <= 4'd0;
        end else begin
            if (walk_pass_issue | walk_steal_start)
                walk_active <= 1'b1;
            else if (walk_done | (walk_reading & write_phase))
                walk_active <= 1'b0;
            if (write_phase)
                walk_reading <= walk_steal_start;
            if (walk_done)
                walk_pointer <= walk_pointer + 8'd1;

            if (tenant_pass_issue | tenant_steal_start)
                tenant_active <= 1'b1;
            else if (tenant_done | (tenant_reading & write_phase))
                tenant_active <= 1'b0;
            if (write_phase)
                tenant_reading <= tenant_steal_start;
            if (!tenant_active) begin
                op_limits <= limits_pending;
                op_tenant <= limits_pending ? limits_data[9:0] : queue_front;
            end

            if (walk_pass_done)
                drain_valid <= walk_pass_clear;
            else if (table_steal_write)
                drain_valid <= steal_clear;
            else if (drain_push)
                drain_valid[drain_pick] <= 1'b0;
        end
    end

    // Drain register of a walk visit's expired tenants
    wire drain_clk;

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (walk_pass_done | (write_phase & walk_reading)),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        if (walk_pass_done)
            drain_tenant <= walk_pass_tenants;
        else
            drain_tenant <= {table_read_data[384+61 +: 10], table_read_data[256+61 +: 10],
                             table_read_data[128+61 +: 10], table_read_data[61 +: 10]};
    end

    // Slots waited by a pending operation
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_wait <= 7'd0;
            tenant_wait <= 7'd0;
        end else if (write_phase) begin
            if (walk_done | !walk_wanted)
                walk_wait <= 7'd0;
            else if (!walk_wait[6])
                walk_wait <= walk_wait + 7'd1;
            if (tenant_done | !op_available)
                tenant_wait <= 7'd0;
            else if (!tenant_wait[6])
                tenant_wait <= tenant_wait + 7'd1;
        end
    end

    assign force_slot = walk_wait[6] | tenant_wait[6] | walk_behind;

endmodule

// Table pipeline of the shard. A slot is two cycles, and each slot starts at
// most one pass: a second pass, a first pass from the input FIFO or a
// maintenance pass. A pass reads its set and tenant word at an even SRAM edge,
// compares them with the previous pass's write forwarded, decides, and writes
// three edges after its read. Maintenance takes the odd edges that passes
// leave free.
module shard_table #(
    parameter ENTRIES = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output reg          write_phase,

    input  wire [7:0]   now,
    input  wire [7:0]   live_low,
    input  wire         live_wraps,
    input  wire [15:0]  time_slot,
    input  wire         generation,
    input  wire [1:0]   secret_valid,

    input  wire         head_valid,
    input  wire [15:0]  head_tag,
    input  wire [9:0]   head_tenant,
    input  wire [31:0]  head_ack,
    input  wire [1:0]   head_kind,
    input  wire [15:0]  head_mss,
    input  wire [3:0]   head_wscale,
    input  wire         head_sack_ok,
    input  wire [7:0]   head_set,
    input  wire [55:0]  head_fingerprint,
    output wire [31:0]  head_isn,
    output wire         take,

    input  wire [ENTRIES-1:0] lookup_match,
    input  wire [ENTRIES-1:0] inflight_live,
    input  wire         free_valid,
    input  wire [$clog2(ENTRIES)-1:0] free_index,
    output wire         prepare,
    output wire         allocate,
    output wire         allocate_ack,
    output wire         decide_valid,
    output wire [$clog2(ENTRIES)-1:0] decide_id,
    output wire         decide_release,
    output wire         decide_second,
    output wire         decide_reserved,
    output wire [5:0]   decide_cookie_high,
    input  wire         second_valid,
    input  wire [$clog2(ENTRIES)-1:0] second_id,
    output wire         second_take,
    input  wire [7:0]   read_set,
    input  wire [55:0]  read_fingerprint,
    input  wire [15:0]  read_tag,
    input  wire [9:0]   read_tenant,
    input  wire [15:0]  read_mss,
    input  wire [3:0]   read_wscale,
    input  wire         read_sack_ok,
    input  wire [31:0]  read_isn,
    input  wire         read_reserved,

    input  wire         buffer_free,
    input  wire         free_buffer,
    output wire         job_load,
    output wire         job_decide_valid,
    output wire         job_decide_buffer,
    output wire         job_decide_job,
    output wire [9:0]   job_decide_tenant,
    output wire [15:0]  job_decide_slot,
    output wire [2:0]   job_decide_options,
    output wire         job_decide_key_select,

    output wire         claim,
    output wire         decide_done,
    output wire         verdict_valid,
    output wire [92:0]  verdict_data,
    input  wire         verdict_room,

    input  wire         sweep_active,
    input  wire [7:0]   sweep_address,
    input  wire         walk_request,
    input  wire [7:0]   walk_set,
    input  wire         tenant_request,
    input  wire         tenant_op_limits,
    input  wire [9:0]   tenant_op_tenant,
    input  wire [9:0]   op_quota,
    input  wire [12:0]  op_burst,
    input  wire [9:0]   op_rate,
    input  wire         force_slot,
    input  wire         queue_room,
    input  wire         table_steal_pending,
    input  wire         table_steal_read,
    input  wire         table_steal_write,
    input  wire [7:0]   table_steal_address,
    input  wire [3:0]   table_steal_clear,
    input  wire         tenant_steal_pending,
    input  wire         tenant_steal_read,
    input  wire         tenant_steal_write,
    input  wire [7:0]   tenant_steal_address,
    input  wire         tenant_steal_sram,
    input  wire [127:0] tenant_steal_data,
    output wire         decide_reads_table,
    output wire         decide_reads_tenant,
    output wire [7:0]   decide_set,
    output wire [8:0]   decide_tenant_word,
    output wire         decide_may_write_table,
    output wire         decide_may_write_tenant,
    output wire         issue_reads_table,
    output wire         issue_reads_tenant,
    output wire [7:0]   issue_set,
    output wire [8:0]   issue_tenant_word,
    output wire         walk_pass_issue,
    output wire         tenant_pass_issue,
    output wire         walk_pass_done,
    output wire [3:0]   walk_pass_clear,
    output wire [39:0]  walk_pass_tenants,
    output wire         tenant_pass_done,
    output wire         push_valid,
    output wire [9:0]   push_tenant,

    input  wire [511:0] table_read_data,
    input  wire [255:0] tenant_read_data,
    output reg  [3:0]   table_enable,
    output reg  [3:0]   table_write,
    output reg  [7:0]   table_address,
    output reg  [127:0] table_write_data,
    output reg  [1:0]   tenant_enable,
    output reg  [1:0]   tenant_write,
    output reg  [7:0]   tenant_address,
    output reg  [127:0] tenant_write_data
);

    localparam ID_BITS = $clog2(ENTRIES);
    localparam TYPE_FIRST = 2'd0;
    localparam TYPE_SECOND = 2'd1;
    localparam TYPE_MAINT = 2'd2;
    localparam KIND_SYN = 2'd0;
    localparam KIND_ACK = 2'd1;

    // Slot phase
    // write_phase is high in the decide cycle, at whose end the SRAM pin
    // registers load an operation for an odd (write) edge. In the low cycle the
    // pass compares, the next pass issues, and the pins load its read.
    always @(posedge clk) begin
        if (!rst_n)
            write_phase <= 1'b0;
        else
            write_phase <= !write_phase;
    end

    assign head_isn = head_ack - 32'd1;

    // Issue
    wire head_bad;
    wire head_needs_entry;
    wire first_ready;
    wire maint_ready;
    wire second_go;
    wire first_go;
    wire maint_go;
    wire slot_open;
    wire issue;

    // A SYN or ACK takes an in-flight entry and a job buffer at issue even
    // when its key is in flight, because the match that drops it is only
    // known in its compare cycle. A second pass with a reservation waits
    // while the decrement queue has no room for an eviction, and holds back
    // first passes meanwhile, so that maintenance drains the queue.
    assign head_bad = head_kind[1];
    assign head_needs_entry = !head_bad;
    assign first_ready = head_valid & verdict_room & (!head_needs_entry | (free_valid & buffer_free));
    assign maint_ready = walk_request | tenant_request;
    assign second_go = second_valid & verdict_room & (!read_reserved | queue_room);
    assign first_go = !second_valid & !(force_slot & maint_ready) & first_ready;
    assign maint_go = !second_go & !first_go & maint_ready;
    assign slot_open = !write_phase & !sweep_active;
    assign issue = slot_open & (second_go | first_go | maint_go);

    assign prepare = slot_open & head_valid;
    assign take = slot_open & first_go;
    assign allocate = take & head_needs_entry;
    assign allocate_ack = head_kind[0];
    assign job_load = allocate;
    assign second_take = slot_open & second_go;
    assign claim = slot_open & (second_go | first_go);
    assign walk_pass_issue = slot_open & maint_go & walk_request;
    assign tenant_pass_issue = slot_open & maint_go & tenant_request;

    wire [1:0]  next_type;
    wire [7:0]  next_set;
    wire [9:0]  next_tenant;
    wire        next_reads_table;
    wire        next_reads_tenant;

    assign next_type = second_go ? TYPE_SECOND : (first_go ? TYPE_FIRST : TYPE_MAINT);
    assign next_set = second_go ? read_set : (first_go ? head_set : walk_set);
    assign next_tenant = second_go ? read_tenant : (first_go ? head_tenant : tenant_op_tenant);
    assign next_reads_table = second_go | (first_go & head_needs_entry) | (maint_go & walk_request);
    assign next_reads_tenant = second_go | (first_go & head_needs_entry) | (maint_go & tenant_request);

    // Issue register
    reg         a_valid;
    reg  [1:0]  a_type;
    reg  [1:0]  a_kind;
    reg  [ENTRIES-1:0] a_match;
    reg  [ID_BITS-1:0] a_id;
    reg         a_buffer;
    reg         a_walk;
    reg         a_tenant_op;
    reg         a_reads_table;
    reg         a_reads_tenant;
    reg  [7:0]  a_set;
    reg  [9:0]  a_tenant;
    reg  [55:0] a_fingerprint;
    reg  [15:0] a_tag;
    reg  [31:0] a_isn;
    reg  [15:0] a_mss;
    reg  [3:0]  a_wscale;
    reg         a_sack_ok;
    reg         a_reserved;
    wire        issue_clk;

    always @(posedge clk) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else if (!write_phase)
            a_valid <= issue;
    end

    // The issue register loads in every open slot, so the in-flight match
    // stays off the gate enable
    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (slot_open),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        a_type <= next_type;
        a_kind <= second_go ? KIND_SYN : head_kind;
        a_match <= first_go ? lookup_match : {ENTRIES{1'b0}};
        a_id <= second_go ? second_id : free_index;
        a_buffer <= free_buffer;
        a_walk <= walk_request;
        a_tenant_op <= tenant_request;
        a_reads_table <= next_reads_table;
        a_reads_tenant <= next_reads_tenant;
        a_set <= next_set;
        a_tenant <= next_tenant;
        a_fingerprint <= second_go ? read_fingerprint : head_fingerprint;
        a_tag <= second_go ? read_tag : head_tag;
        a_isn <= second_go ? read_isn : head_isn;
        a_mss <= second_go ? read_mss : head_mss;
        a_wscale <= second_go ? read_wscale : head_wscale;
        a_sack_ok <= second_go ? read_sack_ok : head_sack_ok;
        a_reserved <= read_reserved;
    end

    assign issue_reads_table = a_valid & a_reads_table;
    assign issue_reads_tenant = a_valid & a_reads_tenant;
    assign issue_set = a_set;
    assign issue_tenant_word = a_tenant[9:1];

    // Compare: table ways with the write of the previous pass forwarded
    // The forward selects are registered at the end of the decide cycle, from
    // the write-cycle pins being loaded and the set of the pass just issued.
    reg  [3:0]  forward_way;
    reg         forward_tenant;
    reg  [3:0]  way_valid;
    reg  [3:0]  way_live;
    reg  [3:0]  way_tenant_equal;
    reg  [3:0]  way_hit;
    reg  [3:0]  way_isn_equal;
    reg  [31:0] way_age;
    reg  [39:0] way_tenant;
    reg  [83:0] way_options;
    reg  [127:0] way_data;
    reg  [7:0]  age;
    reg  [7:0]  stamp;
    reg         expired;
    integer     w;

    always @(*) begin
        way_valid = 4'd0;
        way_live = 4'd0;
        way_tenant_equal = 4'd0;
        way_hit = 4'd0;
        way_isn_equal = 4'd0;
        way_age = 32'd0;
        way_tenant = 40'd0;
        way_options = 84'd0;
        for (w = 0; w < 4; w = w + 1) begin
            if (forward_way[w])
                way_data = table_write_data;
            else
                way_data = table_read_data[w*128 +: 128];
            stamp = way_data[28:21];
            age = now - stamp;
            if (live_wraps)
                expired = stamp < live_low && stamp > now;
            else
                expired = stamp < live_low || stamp > now;
            way_valid[w] = way_data[127];
            way_live[w] = way_data[127] && !expired;
            way_tenant_equal[w] = way_data[70:61] == a_tenant;
            way_hit[w] = way_live[w] && way_tenant_equal[w] && way_data[126:71] == a_fingerprint;
            way_isn_equal[w] = way_data[60:29] == a_isn;
            way_age[w*8 +: 8] = age;
            way_tenant[w*10 +: 10] = way_data[70:61];
            way_options[w*21 +: 21] = way_data[20:0];
        end
    end

    // Compare: tenant word with the previous pass's write forwarded
    // Both halves are tested and the pass's half is picked last, which keeps
    // the wide half select out of the front of the quota and bucket tests.
    wire         tenant_sram;
    wire [127:0] tenant_word;
    wire [63:0]  tenant_half;
    wire [63:0]  tenant_other;
    reg  [1:0]   half_under_quota;
    reg  [1:0]   half_token_empty;
    reg  [15:0]  half_elapsed;
    reg  [63:0]  half;
    integer      h;

    assign tenant_sram = a_tenant[9];
    assign tenant_word = forward_tenant
                       ? tenant_write_data
                       : tenant_read_data[tenant_sram*128 +: 128];
    assign tenant_half = a_tenant[0] ? tenant_word[127:64] : tenant_word[63:0];
    assign tenant_other = a_tenant[0] ? tenant_word[63:0] : tenant_word[127:64];

    // The refilled bucket is empty only when burst is zero or nothing is added
    always @(*) begin
        for (h = 0; h < 2; h = h + 1) begin
            half = tenant_word[h*64 +: 64];
            half_elapsed[h*8 +: 8] = now - half[63:56];
            half_under_quota[h] = half[9:0] < half[19:10];
            half_token_empty[h] = (half[45:33] == 13'd0)
                                | ((half[32:20] == 13'd0) & ((half[55:46] == 10'd0) | (half[63:56] == now)));
        end
    end

    wire [7:0] elapsed_full;
    wire [3:0] elapsed;
    wire       under_quota;
    wire       token_empty;

    assign elapsed_full = a_tenant[0] ? half_elapsed[15:8] : half_elapsed[7:0];
    assign elapsed = (elapsed_full > 8'd15) ? 4'd15 : elapsed_full[3:0];
    assign under_quota = half_under_quota[a_tenant[0]];
    assign token_empty = half_token_empty[a_tenant[0]];

    // Compare register
    reg         b_valid;
    reg  [1:0]  b_type;
    reg  [1:0]  b_kind;
    reg         b_drop;
    reg  [ID_BITS-1:0] b_id;
    reg         b_buffer;
    reg         b_walk;
    reg         b_tenant_op;
    reg         b_reads_table;
    reg         b_reads_tenant;
    reg  [7:0]  b_set;
    reg  [9:0]  b_tenant;
    reg  [55:0] b_fingerprint;
    reg  [15:0] b_tag;
    reg  [31:0] b_isn;
    reg  [15:0] b_mss;
    reg  [3:0]  b_wscale;
    reg         b_sack_ok;
    reg         b_reserved;
    reg  [3:0]  b_way_valid;
    reg  [3:0]  b_way_live;
    reg  [3:0]  b_way_tenant_equal;
    reg  [3:0]  b_way_hit;
    reg  [3:0]  b_way_isn_equal;
    reg  [31:0] b_way_age;
    reg  [39:0] b_way_tenant;
    reg  [83:0] b_way_options;
    reg  [63:0] b_half;
    reg  [63:0] b_other;
    reg         b_under_quota;
    reg         b_token_empty;
    reg  [3:0]  b_elapsed;
    reg  [7:0]  b_now;
    wire        compare_clk;

    always @(posedge clk) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else if (!write_phase)
            b_valid <= a_valid;
    end

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (!write_phase & a_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    // Drop as in flight: an entry of the key that matched at issue and is
    // still held in the compare cycle. Entries only free between the two, and
    // the only one allocated then is the pass's own.
    always @(posedge compare_clk) begin
        b_type <= a_type;
        b_kind <= a_kind;
        b_drop <= |(a_match & inflight_live);
        b_id <= a_id;
        b_buffer <= a_buffer;
        b_walk <= a_walk;
        b_tenant_op <= a_tenant_op;
        b_reads_table <= a_reads_table;
        b_reads_tenant <= a_reads_tenant;
        b_set <= a_set;
        b_tenant <= a_tenant;
        b_fingerprint <= a_fingerprint;
        b_tag <= a_tag;
        b_isn <= a_isn;
        b_mss <= a_mss;
        b_wscale <= a_wscale;
        b_sack_ok <= a_sack_ok;
        b_reserved <= a_reserved;
        b_way_valid <= way_valid;
        b_way_live <= way_live;
        b_way_tenant_equal <= way_tenant_equal;
        b_way_hit <= way_hit;
        b_way_isn_equal <= way_isn_equal;
        b_way_age <= way_age;
        b_way_tenant <= way_tenant;
        b_way_options <= way_options;
        b_half <= tenant_half;
        b_other <= tenant_other;
        b_under_quota <= under_quota;
        b_token_empty <= token_empty;
        b_elapsed <= elapsed;
        b_now <= now;
    end

    // Decide: kinds of pass
    wire deciding;
    wire first;
    wire second;
    wire maint;
    wire is_syn;
    wire is_ack;
    wire holds_entry;
    wire plain;

    assign deciding = write_phase & b_valid;
    assign first = b_type == TYPE_FIRST;
    assign second = b_type == TYPE_SECOND;
    assign maint = b_type == TYPE_MAINT;
    assign is_syn = b_kind == KIND_SYN;
    assign is_ack = b_kind == KIND_ACK;
    assign holds_entry = first & !b_kind[1];
    assign plain = holds_entry & !b_drop;

    // Decide: SYN first pass
    wire [14:0] refill_less_one;
    wire [12:0] burst_less_one;
    wire [12:0] tokens_left;
    wire        syn_hit;
    wire        syn_reserve;
    wire [1:0]  mss_index;
    wire [63:0] syn_half;

    // The new token count is min(burst, tokens + rate * elapsed) - 1. We fold
    // the decrement into the sum, which is safe because the bucket is not
    // empty here and both terms are at least one.
    assign refill_less_one = {2'b00, b_half[32:20]} + b_half[55:46] * b_elapsed - 15'd1;
    assign burst_less_one = b_half[45:33] - 13'd1;
    assign tokens_left = (refill_less_one > {2'b00, burst_less_one}) ? burst_less_one : refill_less_one[12:0];
    assign syn_hit = |b_way_hit;
    assign syn_reserve = !syn_hit & b_under_quota;
    assign syn_half = {b_now, b_half[55:33], tokens_left, b_half[19:10], b_half[9:0] + {9'd0, syn_reserve}};

    shard_mss_encode u_mss_encode (
        .mss   (b_mss),
        .index (mss_index)
    );

    // Decide: ACK first pass
    wire [3:0]  admit_way;
    wire        ack_admit;
    wire [15:0] previous_slot;
    wire        slot_current;
    wire        slot_previous;
    wire        cookie_possible;

    reg  [20:0] admit_options;
    integer     o;

    assign admit_way = b_way_hit & b_way_isn_equal;
    assign ack_admit = |admit_way;

    always @(*) begin
        admit_options = 21'd0;
        for (o = 3; o >= 0; o = o - 1)
            if (admit_way[o])
                admit_options = b_way_options[o*21 +: 21];
    end
    assign previous_slot = time_slot - 16'd1;
    assign slot_current = b_isn[31:30] == time_slot[1:0];
    assign slot_previous = b_isn[31:30] == previous_slot[1:0];

    // An ACK whose cookie names no valid secret or slot is dropped here
    // without a MAC, which saves an engine slot and gives the same verdict
    assign cookie_possible = secret_valid[b_isn[29]] & (slot_current | slot_previous);

    // Decide: way of a second pass
    // A pass with a reservation takes the lowest free way (invalid or expired),
    // or else the set's oldest entry. A pass without one takes its tenant's
    // oldest live entry.
    reg  [1:0]  free_way;
    reg  [1:0]  oldest_way;
    reg  [1:0]  low_pick;
    reg  [1:0]  high_pick;
    reg  [7:0]  low_age;
    reg  [7:0]  high_age;
    reg  [3:0]  candidates;
    integer     v;

    always @(*) begin
        free_way = 2'd0;
        for (v = 3; v >= 0; v = v - 1)
            if (!b_way_live[v])
                free_way = v[1:0];
    end

    always @(*) begin
        candidates = b_reserved ? 4'b1111 : (b_way_live & b_way_tenant_equal);
        if (candidates[1] && (!candidates[0] || b_way_age[15:8] > b_way_age[7:0])) begin
            low_pick = 2'd1;
            low_age = b_way_age[15:8];
        end else begin
            low_pick = 2'd0;
            low_age = b_way_age[7:0];
        end
        if (candidates[3] && (!candidates[2] || b_way_age[31:24] > b_way_age[23:16])) begin
            high_pick = 2'd3;
            high_age = b_way_age[31:24];
        end else begin
            high_pick = 2'd2;
            high_age = b_way_age[23:16];
        end
        if ((candidates[3] | candidates[2]) && (!(candidates[1] | candidates[0]) || high_age > low_age))
            oldest_way = high_pick;
        else
            oldest_way = low_pick;
    end

    wire [1:0]  target;
    wire        victim_valid;
    wire        victim_own;
    wire [9:0]  victim_tenant;
    wire        evict_other;
    wire        own_exists;
    wire        stateless;
    wire        insert;
    wire        own_decrement;
    wire        evict_push;

    assign target = (b_reserved & !(&b_way_live)) ? free_way : oldest_way;
    assign victim_valid = b_way_valid[target];
    assign victim_own = b_way_tenant_equal[target];
    assign victim_tenant = b_way_tenant[target*10 +: 10];
    assign evict_other = victim_valid & !victim_own;
    assign own_exists = |(b_way_live & b_way_tenant_equal);

    assign stateless = !b_reserved & !own_exists;
    assign insert = !stateless;
    assign own_decrement = b_reserved & victim_valid & victim_own;
    assign evict_push = b_reserved & insert & evict_other;

    // Decide: outcome
    wire        syn_pass;
    wire        ack_pass;
    wire        answered;
    wire [3:0]  walk_clear;
    wire [3:0]  table_enable_pass;
    wire        table_insert;
    wire        tenant_write_pass;
    wire [63:0] maint_half;
    reg  [63:0] new_half;

    assign syn_pass = plain & is_syn;
    assign ack_pass = plain & is_ack;
    assign answered = (syn_pass & b_token_empty) | (ack_pass & (ack_admit | !cookie_possible));
    assign walk_clear = b_way_valid & ~b_way_live;

    shard_tenant_update u_tenant_update (
        .word    (b_half),
        .limits  (tenant_op_limits),
        .quota   (op_quota),
        .burst   (op_burst),
        .rate    (op_rate),
        .updated (maint_half)
    );

    assign table_insert = second & insert;
    assign table_enable_pass = (table_insert ? (4'b0001 << target) : 4'd0)
                             | ((ack_pass & ack_admit) ? admit_way : 4'd0)
                             | ((maint & b_walk) ? walk_clear : 4'd0);
    assign tenant_write_pass = (syn_pass & !b_token_empty) | (ack_pass & ack_admit)
                             | (second & own_decrement) | (maint & b_tenant_op);

    always @(*) begin
        if (syn_pass)
            new_half = syn_half;
        else if (maint)
            new_half = maint_half;
        else
            new_half = {b_half[63:10], b_half[9:0] - 10'd1};
    end

    wire        table_write_now;
    wire        tenant_write_now;
    wire [127:0] new_entry;
    wire [127:0] new_word;

    assign table_write_now = deciding & (table_enable_pass != 4'd0);
    assign tenant_write_now = deciding & tenant_write_pass;
    assign new_entry = {1'b1, b_fingerprint, b_tenant, b_isn, b_now, b_mss, b_wscale, b_sack_ok};
    assign new_word = b_tenant[0] ? {new_half, b_other} : {b_other, new_half};

    // Decide: in-flight entry, job and maintenance feedback
    assign decide_valid = deciding & (holds_entry | second);
    assign decide_id = b_id;
    assign decide_release = second | answered | b_drop;
    assign decide_second = is_syn & !syn_hit;
    assign decide_reserved = is_syn & syn_reserve;
    assign decide_cookie_high = {time_slot[1:0], generation, mss_index, b_sack_ok};

    assign job_decide_valid = deciding & holds_entry;
    assign job_decide_buffer = b_buffer;
    assign job_decide_job = !b_drop & !answered;
    assign job_decide_tenant = b_tenant;
    assign job_decide_slot = is_syn ? time_slot : (slot_current ? time_slot : previous_slot);
    assign job_decide_options = is_syn ? {b_sack_ok, mss_index} : {b_isn[26], b_isn[28:27]};
    assign job_decide_key_select = is_syn ? generation : b_isn[29];

    assign decide_done = deciding & (first | second);
    assign walk_pass_done = deciding & maint & b_walk;
    assign walk_pass_clear = walk_clear;
    assign walk_pass_tenants = b_way_tenant;
    assign tenant_pass_done = deciding & maint & b_tenant_op;
    assign push_valid = deciding & second & evict_push;
    assign push_tenant = victim_tenant;

    assign decide_reads_table = b_valid & b_reads_table;
    assign decide_reads_tenant = b_valid & b_reads_tenant;
    assign decide_set = b_set;
    assign decide_tenant_word = b_tenant[9:1];
    assign decide_may_write_table = b_valid & (second | (ack_pass & ack_admit) | (maint & b_walk & (walk_clear != 4'd0)));
    assign decide_may_write_tenant = b_valid & ((syn_pass & !b_token_empty) | (ack_pass & ack_admit)
                                              | (second & b_reserved) | (maint & b_tenant_op));

    // Decide: verdict
    reg  [1:0]  action;
    reg  [3:0]  reason;
    reg  [31:0] verdict_isn;
    reg  [20:0] verdict_options;

    always @(*) begin
        verdict_isn = 32'd0;
        verdict_options = {b_mss, b_wscale, b_sack_ok};
        if (second) begin
            action = 2'd1;
            reason = insert ? 4'd2 : 4'd3;
            verdict_isn = b_isn;
        end else if (b_drop) begin
            action = 2'd2;
            reason = 4'd5;
        end else if (b_kind[1]) begin
            action = 2'd2;
            reason = 4'd8;
        end else if (is_syn) begin
            action = 2'd2;
            reason = 4'd4;
        end else if (ack_admit) begin
            action = 2'd0;
            reason = 4'd0;
            verdict_isn = b_isn;
            verdict_options = admit_options;
        end else begin
            action = 2'd2;
            reason = 4'd7;
        end
    end

    assign verdict_valid = deciding & (second | (first & (!plain | answered)));
    assign verdict_data = {b_set, b_tenant, verdict_options[0], verdict_options[4:1], verdict_options[20:5],
                           verdict_isn, reason, action, b_tag};

    // SRAM pin registers
    // They load a write-cycle operation at the end of a decide cycle and the
    // next pass's read at the end of an issue cycle. A pass write always wins,
    // because maintenance only asks for a cycle that no pass may write.
    wire table_data_clk;
    wire tenant_data_clk;
    wire table_data_load;
    wire tenant_data_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_enable <= 4'd0;
            table_write <= 4'd0;
            tenant_enable <= 2'd0;
            tenant_write <= 2'd0;
        end else if (write_phase) begin
            if (sweep_active) begin
                table_enable <= 4'b1111;
                table_write <= 4'b1111;
                tenant_enable <= 2'b11;
                tenant_write <= 2'b11;
            end else begin
                if (table_write_now) begin
                    table_enable <= table_enable_pass;
                    table_write <= table_enable_pass;
                end else if (table_steal_write) begin
                    table_enable <= table_steal_clear;
                    table_write <= table_steal_clear;
                end else begin
                    table_enable <= {4{table_steal_read}};
                    table_write <= 4'd0;
                end
                if (tenant_write_now) begin
                    tenant_enable <= b_tenant[9] ? 2'b10 : 2'b01;
                    tenant_write <= b_tenant[9] ? 2'b10 : 2'b01;
                end else if (tenant_steal_write) begin
                    tenant_enable <= tenant_steal_sram ? 2'b10 : 2'b01;
                    tenant_write <= tenant_steal_sram ? 2'b10 : 2'b01;
                end else begin
                    tenant_enable <= tenant_steal_read ? (tenant_steal_sram ? 2'b10 : 2'b01) : 2'b00;
                    tenant_write <= 2'd0;
                end
            end
        end else begin
            table_enable <= {4{issue & next_reads_table}};
            table_write <= 4'd0;
            tenant_enable <= (issue & next_reads_tenant) ? (next_tenant[9] ? 2'b10 : 2'b01) : 2'b00;
            tenant_write <= 2'd0;
        end
    end

    always @(posedge clk) begin
        if (write_phase) begin
            if (sweep_active)
                table_address <= sweep_address;
            else if (table_write_now)
                table_address <= b_set;
            else
                table_address <= table_steal_address;
            if (sweep_active)
                tenant_address <= sweep_address;
            else if (tenant_write_now)
                tenant_address <= b_tenant[8:1];
            else
                tenant_address <= tenant_steal_address;
        end else begin
            table_address <= next_set;
            tenant_address <= next_tenant[8:1];
        end
    end

    // Forward selects for the pass in the issue register
    wire [3:0] table_write_next;
    wire [7:0] table_address_next;
    wire [1:0] tenant_write_next;
    wire [7:0] tenant_address_next;

    assign table_write_next = table_write_now ? table_enable_pass : (table_steal_write ? table_steal_clear : 4'd0);
    assign table_address_next = table_write_now ? b_set : table_steal_address;
    assign tenant_write_next = (tenant_write_now ? (b_tenant[9] ? 2'b10 : 2'b01) : 2'b00)
                             | ((!tenant_write_now & tenant_steal_write) ? (tenant_steal_sram ? 2'b10 : 2'b01) : 2'b00);
    assign tenant_address_next = tenant_write_now ? b_tenant[8:1] : tenant_steal_address;

    always @(posedge clk) begin
        if (write_phase) begin
            forward_way <= (!sweep_active && table_address_next == a_set) ? table_write_next : 4'd0;
            forward_tenant <= !sweep_active && tenant_write_next[a_tenant[9]] && tenant_address_next == a_tenant[8:1];
        end
    end

    // The data registers gate on the registered may-write flags and on a
    // pending maintenance read, which keeps the late write decisions off the
    // gate enables. A load that is not followed by a write is harmless.
    assign table_data_load = write_phase & (sweep_active | decide_may_write_table | table_steal_pending);
    assign tenant_data_load = write_phase & (sweep_active | decide_may_write_tenant | tenant_steal_pending);

    clock_gate u_table_data_gate (
        .clk         (clk),
        .enable      (table_data_load),
        .test_enable (scan_en),
        .gated_clk   (table_data_clk)
    );

    clock_gate u_tenant_data_gate (
        .clk         (clk),
        .enable      (tenant_data_load),
        .test_enable (scan_en),
        .gated_clk   (tenant_data_clk)
    );

    // Frees, walk clears and the sweep all write zero words
    always @(posedge table_data_clk)
        table_write_data <= (!sweep_active & table_write_now & table_insert) ? new_entry : 128'd0;

    always @(posedge tenant_data_clk) begin
        if (sweep_active)
            tenant_write_data <= 128'd0;
        else if (tenant_write_now)
            tenant_write_data <= new_word;
        else
            tenant_write_data <= tenant_steal_data;
    end

endmodule

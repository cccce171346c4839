// Self-checking testbench of syn_admit

// Cookie engines of each shard, as the shard was built
`ifndef SHARD_ENGINES
`define SHARD_ENGINES 2
`endif

module syn_admit_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import syn_admit_ref_pkg::*;

    // Prediction modes
    localparam int MODE_EXACT = 0;
    localparam int MODE_LOOSE = 1;
    localparam int MODE_PROBE = 2;

    // Ring command outcomes
    localparam int TAKE_NO     = 0;
    localparam int TAKE_YES    = 1;
    localparam int TAKE_EITHER = 2;

    localparam int NEVER        = 32'h3fffffff;
    localparam int SHARDS       = 8;
    localparam int TICK_SLACK   = 4;
    localparam int PASS_WINDOW  = 64;
    localparam int READY_WINDOW = 600;
    localparam int RESET_ACTS   = 10;
    localparam int SWEEP_CYCLES = 512;

    // Engines of a shard
    // A shard finishes one MAC every 16 / ENGINES cycles. SYNs that need a MAC go to one shard MAC_GAP
    // cycles apart, a little slower than that, and ten cycles also keep eight shards within the top's one
    // request a cycle.
    localparam int ENGINES = `SHARD_ENGINES;
    localparam int ENTRIES = 2 * ENGINES + 5;
    localparam int MAC_GAP = (ENGINES == 1) ? 20 : 10;

    localparam int MASK_SYN = (1 << REASON_INSERTED) | (1 << REASON_STATELESS) |
                              (1 << REASON_TOKENS) | (1 << REASON_IN_FLIGHT) | (1 << REASON_SHED);
    localparam int MASK_ACK = (1 << REASON_TABLE) | (1 << REASON_VERIFIED) |
                              (1 << REASON_IN_FLIGHT) | (1 << REASON_SHED) | (1 << REASON_FAILED);
    localparam int MASK_BAD = (1 << REASON_BAD_FLAGS) | (1 << REASON_IN_FLIGHT) | (1 << REASON_SHED);

    // Top ports
    logic         clk;
    logic         ring_clk;
    logic         scan_clk;
    logic         rst_n;
    logic         ring_rst_n;
    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;
    logic         req_valid;
    wire          req_ready;
    logic [415:0] req_data;
    wire          verdict_valid;
    logic         verdict_ready;
    wire  [95:0]  verdict_data;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;

    syn_admit dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (verdict_ready),
        .verdict_data   (verdict_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Bench records
    typedef struct {
        request_t req;
        int       mode;
        bit       allow_shed;
        bit       keep;
        bit       remember;
        int       not_before;
    } send_item_t;

    typedef struct {
        request_t    req;
        int          mode;
        int          kind;
        int          shard;
        int          set;
        logic [55:0] fp;
        int          tenant;
        int          accept;
        int          allowed;
        bit          lossy;
        bit          keep;
        bit          remember;
        bit          in_flight;
        bit          judge_later;
        bit          check_isn;
        bit          table_ok;
        logic [31:0] table_isn;
        logic [15:0] table_mss;
        logic [3:0]  table_wscale;
        logic        table_sack;
        int          insert_way;
    } pending_t;

    typedef struct {
        request_t    req;
        logic [31:0] cookie;
        bit          inserted;
    } cookie_record_t;

    typedef struct {
        request_t    req;
        logic [31:0] isn;
        logic [15:0] mss;
        logic [3:0]  wscale;
        logic        sack;
    } stored_t;

    typedef struct {
        logic [127:0] current;
        logic [127:0] previous;
        bit           current_valid;
        bit           previous_valid;
        int           loads;
        int           from_lo;
        int           from_hi;
    } secret_state_t;

    typedef struct {
        int           op;
        bit           broadcast;
        bit           done_in;
        int           hop;
        logic [127:0] payload;
        int           header_ring;
        int           header_clk;
        int           take;
        bit           effect;
        bit           returned;
        bit           taken;
    } ring_command_t;

    typedef struct {
        logic [7:0] data;
        int         command;
        bit         header;
        int         not_before;
    } ring_word_t;

    typedef struct {
        logic [7:0] data;
        int         command;
        bit         header;
        int         sent_ring;
    } ring_expect_t;

    // Run state
    string  test_name;
    int     error_count;
    real    clk_period_ns;
    real    clocks_per_ring;
    int     clk_high_ps;
    int     clk_low_ps;
    int     ring_phase_ps;
    int     watchdog_us;
    int     cycle;
    int     ring_cycle;

    // Reset state
    bit     checks_on;
    int     core_assert_cycle;
    int     core_release_cycle;
    int     core_release_ring;
    bit     core_purged;
    int     ring_release_ring;
    bit     ring_checks_on;
    int     ring_header_floor;

    // Ready rule
    bit     ready_rule_on;
    bit     ready_seen_high;
    int     last_vready_low;
    int     hash_valid_from;
    int     secret_valid_from[SHARDS];
    int     ready_low_count;
    int     ready_rise_cycle;
    int     first_accept;
    bit     verbose;

    // Verdict side
    int     vready_mode;
    bit     bubble_watch;
    int     bubble_count;
    int     bubble_ready;
    int     vready_percent;
    bit     verdict_new;
    int     verdict_seen;
    int     verdict_total;

    // Requests and scoreboard
    send_item_t     send_queue[$];
    pending_t       pending[int];
    verdict_t       received[int];
    int             received_cycle[int];
    int             accepted_cycle[int];
    bit             tag_in_use[65536];
    int             next_tag;
    int             key_active[longint unsigned];
    int             key_freed[longint unsigned];
    stored_t        stored_by_key[longint unsigned];
    bit             same_set_used[bit [66:0]];
    cookie_record_t done_syns[$];
    logic [415:0]   idle_junk;

    // Figures and counters
    bit     latency_run;
    int     latency_plain_max;
    int     latency_mac_max;
    int     latency_by_reason[9];
    int     window_start;
    int     window_end;
    int     window_shard;
    int     window_cookies;
    int     window_answered;
    int     reason_count[9];
    int     syn_cookies[SHARDS][1024];
    int     syn_token_drops[SHARDS][1024];
    int     other_latency_max;
    int     hot_shard;

    // Model of the hash key and the secrets
    logic [127:0]  hash_key_m;
    secret_state_t secret_history[SHARDS][$];
    bit            gen_known;
    bit            gen_offset;

    // Model of the time base
    int     tick_period_m[SHARDS];
    int     tick_start_lo[SHARDS];
    int     tick_start_hi[SHARDS];
    int     slot_ticks_m[SHARDS];
    int     expiry_m[SHARDS];

    // Model of the tables and tenant words
    bit          entry_valid     [SHARDS][256][4];
    logic [55:0] entry_fp        [SHARDS][256][4];
    int          entry_tenant    [SHARDS][256][4];
    logic [31:0] entry_isn       [SHARDS][256][4];
    bit          entry_isn_known [SHARDS][256][4];
    int          entry_stamp     [SHARDS][256][4];
    logic [15:0] entry_mss       [SHARDS][256][4];
    logic [3:0]  entry_wscale    [SHARDS][256][4];
    logic        entry_sack      [SHARDS][256][4];
    bit          set_dirty       [SHARDS][256];
    bit          set_claimed     [SHARDS][256];
    int          tenant_count    [SHARDS][1024];
    int          tenant_quota    [SHARDS][1024];
    int          tenant_tokens   [SHARDS][1024];
    int          tenant_burst    [SHARDS][1024];
    int          tenant_rate     [SHARDS][1024];
    int          tenant_last     [SHARDS][1024];
    bit          tenant_dirty    [SHARDS][1024];
    bit          tokens_unsure   [SHARDS][1024];

    // Inserts of each tenant in each shard, in order of acceptance
    int          last_insert     [SHARDS][1024];
    int          inserts_ordered;

    // Ring
    ring_word_t    ring_queue[$];
    ring_expect_t  ring_expect[$];
    ring_command_t ring_cmds[int];
    int            ring_cmd_count;
    int            node_end_sure[9];
    int            node_end_maybe[9];
    int            ring_latency;
    int            effects_until;
    int            ring_ignored;

    // Setup lists for bring-up
    int     setup_config_register[$];
    int     setup_config_value[$];
    int     setup_limits_tenant[$];
    int     setup_limits_quota[$];
    int     setup_limits_burst[$];
    int     setup_limits_rate[$];

    // Errors

    function automatic void report_error(string message);
        error_count++;
        $error("cycle %0d: %s", cycle, message);
    endfunction

    function automatic int min_int(int a, int b);
        return (a < b) ? a : b;
    endfunction

    function automatic int max_int(int a, int b);
        return (a > b) ? a : b;
    endfunction

    // Random values

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'($urandom % limit);
    endfunction

    function automatic logic [127:0] random_block();
        return stimulus::random_block();
    endfunction

    // Bench state at time zero

    function automatic void clear_model();
        for (int s = 0; s < SHARDS; s++) begin
            for (int set = 0; set < 256; set++) begin
                set_dirty[s][set] = 0;
                set_claimed[s][set] = 0;
                for (int w = 0; w < 4; w++) begin
                    entry_valid[s][set][w] = 0;
                    entry_fp[s][set][w] = '0;
                    entry_tenant[s][set][w] = 0;
                    entry_isn[s][set][w] = '0;
                    entry_isn_known[s][set][w] = 0;
                    entry_stamp[s][set][w] = 0;
                    entry_mss[s][set][w] = '0;
                    entry_wscale[s][set][w] = '0;
                    entry_sack[s][set][w] = 0;
                end
            end
            for (int t = 0; t < 1024; t++) begin
                tenant_count[s][t] = 0;
                tenant_quota[s][t] = 0;
                tenant_tokens[s][t] = 0;
                tenant_burst[s][t] = 0;
                tenant_rate[s][t] = 0;
                tenant_last[s][t] = 0;
                tenant_dirty[s][t] = 0;
                tokens_unsure[s][t] = 0;
                last_insert[s][t] = -NEVER;
            end
            tick_period_m[s] = 0;
            tick_start_lo[s] = 0;
            tick_start_hi[s] = 0;
            slot_ticks_m[s] = 1;
            expiry_m[s] = 64;
        end
        stored_by_key.delete();
        done_syns.delete();
    endfunction

    function automatic void clear_secrets(int from_lo, int from_hi);
        secret_state_t state;
        state.current = '0;
        state.previous = '0;
        state.current_valid = 0;
        state.previous_valid = 0;
        state.loads = 0;
        state.from_lo = from_lo;
        state.from_hi = from_hi;
        for (int s = 0; s < SHARDS; s++) begin
            secret_history[s].delete();
            secret_history[s].push_back(state);
        end
    endfunction

    function automatic void init_bench();
        error_count = 0;
        cycle = 0;
        ring_cycle = 0;
        clk = 1'b0;
        ring_clk = 1'b0;
        scan_clk = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;
        req_valid = 1'b0;
        req_data = '0;
        verdict_ready = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        checks_on = 0;
        core_assert_cycle = 0;
        core_release_cycle = NEVER;
        core_release_ring = NEVER;
        core_purged = 1;
        ring_release_ring = NEVER;
        ring_checks_on = 0;
        ring_header_floor = NEVER;
        ready_rule_on = 1;
        ready_seen_high = 0;
        last_vready_low = 0;
        hash_valid_from = NEVER;
        for (int s = 0; s < SHARDS; s++)
            secret_valid_from[s] = NEVER;
        ready_low_count = 0;
        ready_rise_cycle = NEVER;
        first_accept = NEVER;
        vready_mode = 0;
        vready_percent = 100;
        verdict_new = 1;
        verdict_seen = 0;
        verdict_total = 0;
        send_queue.delete();
        pending.delete();
        received.delete();
        received_cycle.delete();
        accepted_cycle.delete();
        for (int i = 0; i < 65536; i++)
            tag_in_use[i] = 0;
        next_tag = 0;
        key_active.delete();
        key_freed.delete();
        inserts_ordered = 0;
        idle_junk = '0;
        latency_run = 0;
        latency_plain_max = 0;
        latency_mac_max = 0;
        for (int r = 0; r < 9; r++) begin
            latency_by_reason[r] = 0;
            reason_count[r] = 0;
        end
        window_start = NEVER;
        window_end = NEVER;
        window_shard = -1;
        window_cookies = 0;
        window_answered = 0;
        for (int s = 0; s < SHARDS; s++)
            for (int t = 0; t < 1024; t++) begin
                syn_cookies[s][t] = 0;
                syn_token_drops[s][t] = 0;
            end
        other_latency_max = 0;
        hot_shard = -1;
        hash_key_m = '0;
        gen_known = 0;
        gen_offset = 0;
        clear_model();
        clear_secrets(0, 0);
        ring_queue.delete();
        ring_expect.delete();
        ring_cmds.delete();
        ring_cmd_count = 0;
        forget_node_holds();
        ring_latency = -1;
        effects_until = 0;
        ring_ignored = 0;
        setup_config_register.delete();
        setup_config_value.delete();
        setup_limits_tenant.delete();
        setup_limits_quota.delete();
        setup_limits_burst.delete();
        setup_limits_rate.delete();
    endfunction

    // Clocks

    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 0.909;
        if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps))
            ring_phase_ps = random_below(10000);
        period_ps = int'(clk_period_ns * 1000.0);
        clk_high_ps = period_ps / 2;
        clk_low_ps = period_ps - clk_high_ps;
        clocks_per_ring = 10.0 / clk_period_ns;
        #(real'(clk_low_ps) / 1000.0);
        forever begin
            clk = 1'b1;
            #(real'(clk_high_ps) / 1000.0);
            clk = 1'b0;
            #(real'(clk_low_ps) / 1000.0);
        end
    end

    initial begin
        #(1.0 + real'(ring_phase_ps) / 1000.0);
        forever begin
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
            #5.0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // Time base of the model

    function automatic void tick_bounds(int shard, int at, output int lo, output int hi);
        int period;
        period = tick_period_m[shard];
        if (period == 0) begin
            lo = 0;
            hi = 0;
            return;
        end
        lo = at - tick_start_hi[shard] - TICK_SLACK;
        lo = (lo < 0) ? 0 : lo / period;
        hi = at - tick_start_lo[shard] + TICK_SLACK;
        hi = (hi < 0) ? 0 : hi / period;
    endfunction

    function automatic void slot_bounds(int shard, int from, int to, output int lo, output int hi);
        int a, b, c, d, per_slot;
        per_slot = max_int(slot_ticks_m[shard], 1);
        tick_bounds(shard, from, a, b);
        tick_bounds(shard, to, c, d);
        lo = a / per_slot;
        hi = d / per_slot;
    endfunction

    function automatic void now_exact(int shard, int from, int to, output int now, output bit ok);
        int a, b, c, d;
        tick_bounds(shard, from, a, b);
        tick_bounds(shard, to, c, d);
        ok = (a == d);
        now = a;
    endfunction

    // Secrets of the model

    function automatic logic generation_of(secret_state_t state, bit offset);
        return logic'(state.loads[0] ^ offset);
    endfunction

    function automatic void push_secret(int shard, logic [127:0] key, int from_lo, int from_hi);
        secret_state_t state;
        state = secret_history[shard][secret_history[shard].size() - 1];
        state.previous = state.current;
        state.previous_valid = state.current_valid;
        state.current = key;
        state.current_valid = 1;
        state.loads = state.loads + 1;
        state.from_lo = from_lo;
        state.from_hi = from_hi;
        secret_history[shard].push_back(state);
        while (secret_history[shard].size() > 12)
            void'(secret_history[shard].pop_front());
    endfunction

    function automatic bit state_overlaps(int shard, int index, int from, int to);
        int last;
        last = secret_history[shard].size() - 1;
        if (secret_history[shard][index].from_lo > to)
            return 0;
        if (index < last && secret_history[shard][index + 1].from_hi < from)
            return 0;
        return 1;
    endfunction

    function automatic bit ack_verifies(request_t r, secret_state_t state, int slot_now, bit offset);
        logic [31:0]  cookie;
        logic [127:0] key;
        logic [15:0]  slot;
        logic [15:0]  current_slot;
        bit           valid;
        cookie = req_ack(r) - 32'd1;
        current_slot = 16'(slot_now);
        if (cookie[29] == generation_of(state, offset)) begin
            key = state.current;
            valid = state.current_valid;
        end else begin
            key = state.previous;
            valid = state.previous_valid;
        end
        if (!valid)
            return 0;
        if (cookie[31:30] == current_slot[1:0])
            slot = current_slot;
        else if (cookie[31:30] == 2'(current_slot - 16'd1))
            slot = current_slot - 16'd1;
        else
            return 0;
        return cookie_mac_ok(r, cookie, key, slot);
    endfunction

    // Cookie outcomes of an ACK
    function automatic int ack_verify_mask(int shard, request_t r, int from, int to);
        int mask, slot_lo, slot_hi;
        mask = 0;
        slot_bounds(shard, from, to, slot_lo, slot_hi);
        for (int i = 0; i < secret_history[shard].size(); i++) begin
            if (!state_overlaps(shard, i, from, to))
                continue;
            for (int slot = slot_lo; slot <= slot_hi; slot++)
                for (int offset = 0; offset < 2; offset++) begin
                    if (gen_known && offset != int'(gen_offset))
                        continue;
                    if (ack_verifies(r, secret_history[shard][i], slot, offset[0]))
                        mask |= 1 << REASON_VERIFIED;
                    else
                        mask |= 1 << REASON_FAILED;
                end
        end
        if (mask == 0)
            mask = 1 << REASON_FAILED;
        return mask;
    endfunction

    // SYN cookie check. The first match fixes the reset value of the generation bit, which the
    // specification leaves open.
    function automatic bit syn_cookie_matches(pending_t p, logic [31:0] isn, int to);
        int slot_lo, slot_hi;
        secret_state_t state;
        logic [15:0] slot16;
        slot_bounds(p.shard, p.accept, to, slot_lo, slot_hi);
        for (int i = 0; i < secret_history[p.shard].size(); i++) begin
            if (!state_overlaps(p.shard, i, p.accept, to))
                continue;
            state = secret_history[p.shard][i];
            if (!state.current_valid)
                continue;
            for (int slot = slot_lo; slot <= slot_hi; slot++) begin
                slot16 = 16'(slot);
                if (isn[31:30] != slot16[1:0])
                    continue;
                for (int offset = 0; offset < 2; offset++) begin
                    if (gen_known && offset != int'(gen_offset))
                        continue;
                    if (isn[29] != generation_of(state, offset[0]))
                        continue;
                    if (make_cookie(p.req, state.current, isn[29], slot16) == isn) begin
                        if (!gen_known) begin
                            gen_known = 1;
                            gen_offset = offset[0];
                        end
                        return 1;
                    end
                end
            end
        end
        return 0;
    endfunction

    // Table of the model

    // Stamps and now are whole tick counts here, not their low eight bits, so an entry that has expired
    // stays expired however late the walk comes to its set.
    function automatic bit entry_live(int shard, int set, int way, int now);
        int age;
        if (!entry_valid[shard][set][way])
            return 0;
        age = now - entry_stamp[shard][set][way];
        return age <= expiry_m[shard];
    endfunction

    function automatic int entry_age(int shard, int set, int way, int now);
        return now - entry_stamp[shard][set][way];
    endfunction

    function automatic int find_hit(int shard, int set, logic [55:0] fp, int tenant, int now);
        for (int w = 0; w < 4; w++)
            if (entry_live(shard, set, w, now) && entry_fp[shard][set][w] == fp &&
                entry_tenant[shard][set][w] == tenant)
                return w;
        return -1;
    endfunction

    function automatic int choose_way(int shard, int set, int now);
        int best, best_age;
        for (int w = 0; w < 4; w++)
            if (!entry_live(shard, set, w, now))
                return w;
        best = 0;
        best_age = -1;
        for (int w = 0; w < 4; w++)
            if (entry_age(shard, set, w, now) > best_age) begin
                best = w;
                best_age = entry_age(shard, set, w, now);
            end
        return best;
    endfunction

    function automatic int own_oldest(int shard, int set, int tenant, int now);
        int best, best_age;
        best = -1;
        best_age = -1;
        for (int w = 0; w < 4; w++)
            if (entry_live(shard, set, w, now) && entry_tenant[shard][set][w] == tenant &&
                entry_age(shard, set, w, now) > best_age) begin
                best = w;
                best_age = entry_age(shard, set, w, now);
            end
        return best;
    endfunction

    function automatic void evict_entry(int shard, int set, int way);
        int owner;
        if (!entry_valid[shard][set][way])
            return;
        owner = entry_tenant[shard][set][way];
        tenant_count[shard][owner]--;
        if (tenant_count[shard][owner] < 0)
            report_error($sformatf("bench: count of tenant %0d in shard %0d below zero", owner, shard));
        entry_valid[shard][set][way] = 0;
    endfunction

    function automatic void write_entry(int shard, int set, int way, pending_t p, int now);
        entry_valid[shard][set][way] = 1;
        entry_fp[shard][set][way] = p.fp;
        entry_tenant[shard][set][way] = p.tenant;
        entry_isn[shard][set][way] = '0;
        entry_isn_known[shard][set][way] = 0;
        entry_stamp[shard][set][way] = now;
        entry_mss[shard][set][way] = req_mss(p.req);
        entry_wscale[shard][set][way] = req_wscale(p.req);
        entry_sack[shard][set][way] = req_sack(p.req);
    endfunction

    // Completed walk
    function automatic void model_walk(int shard, int now);
        for (int set = 0; set < 256; set++)
            for (int w = 0; w < 4; w++)
                if (entry_valid[shard][set][w] && !entry_live(shard, set, w, now))
                    evict_entry(shard, set, w);
    endfunction

    function automatic int refilled_tokens(int shard, int tenant, int now);
        int elapsed;
        elapsed = min_int((now - tenant_last[shard][tenant]) & 255, 15);
        return min_int(tenant_burst[shard][tenant],
                       tenant_tokens[shard][tenant] + tenant_rate[shard][tenant] * elapsed);
    endfunction

    function automatic longint unsigned key_of(int set, logic [55:0] fp);
        return {8'(set), fp};
    endfunction

    // Earlier requests of the key that hold an in-flight entry
    function automatic bit exact_in_flight(pending_t p);
        foreach (pending[tag])
            if (pending[tag].in_flight && pending[tag].accept < p.accept && pending[tag].shard == p.shard &&
                pending[tag].set == p.set && pending[tag].fp == p.fp)
                return 1;
        return 0;
    endfunction

    // A bad-flags request behind a request of its key in flight is judged when its verdict arrives. It is
    // dropped when the key is still held at its compare edge, three edges before its own verdict. An
    // entry is given back two edges before the verdict that frees it, and a holder whose verdict is still
    // to come holds the key past that compare edge. These distances hold while the verdict output is not
    // stalled, which the steps that rely on them make sure of.
    function automatic bit key_held(pending_t p, int seen);
        longint unsigned key;
        if (exact_in_flight(p))
            return 1;
        key = key_of(p.set, p.fp);
        if (key_freed.exists(key))
            if (key_freed[key] - 2 >= seen - 3)
                return 1;
        return 0;
    endfunction

    // Every read of an associative array sits behind its own exists test, because a read of a
    // missing element creates it in Verilator even where the condition is false.
    function automatic bit key_may_be_in_flight(longint unsigned key);
        if (key_active.exists(key))
            if (key_active[key] > 0)
                return 1;
        return 0;
    endfunction

    // Whether an ACK's cookie names a valid secret and the current or previous slot, so that its first
    // pass gives it to an engine. Where the window leaves both open, it counts as given.
    function automatic bit ack_takes_engine(int shard, request_t r, int from, int to);
        logic [31:0] cookie;
        logic [15:0] slot16;
        secret_state_t state;
        int slot_lo, slot_hi;
        bit valid;
        cookie = req_ack(r) - 32'd1;
        slot_bounds(shard, from, to, slot_lo, slot_hi);
        for (int i = 0; i < secret_history[shard].size(); i++) begin
            if (!state_overlaps(shard, i, from, to))
                continue;
            state = secret_history[shard][i];
            for (int offset = 0; offset < 2; offset++) begin
                if (gen_known && offset != int'(gen_offset))
                    continue;
                valid = (cookie[29] == generation_of(state, offset[0])) ? state.current_valid : state.previous_valid;
                if (!valid)
                    continue;
                for (int slot = slot_lo; slot <= slot_hi; slot++) begin
                    slot16 = 16'(slot);
                    if (cookie[31:30] == slot16[1:0] || cookie[31:30] == 2'(slot16 - 16'd1))
                        return 1;
                end
            end
        end
        return 0;
    endfunction

    // Exact prediction
    function automatic void predict_exact(inout pending_t p);
        int now, way, tokens, s, set, t;
        bit ok;
        logic [31:0] ack_isn;
        s = p.shard;
        set = p.set;
        t = p.tenant;
        now_exact(s, p.accept, p.accept + PASS_WINDOW, now, ok);
        if (!ok)
            report_error($sformatf("bench: exact request %0d too close to a tick", req_tag(p.req)));
        if (p.kind != KIND_BAD && (set_dirty[s][set] || tenant_dirty[s][t]))
            report_error($sformatf("bench: exact request %0d on state that the model does not know",
                                   req_tag(p.req)));
        if (exact_in_flight(p)) begin
            if (p.kind == KIND_BAD) begin
                p.judge_later = 1;
                p.allowed = (1 << REASON_IN_FLIGHT) | (1 << REASON_BAD_FLAGS);
            end else
                p.allowed = 1 << REASON_IN_FLIGHT;
            return;
        end
        if (p.kind == KIND_BAD) begin
            p.allowed = 1 << REASON_BAD_FLAGS;
            return;
        end
        if (p.kind == KIND_SYN) begin
            tokens = refilled_tokens(s, t, now);
            if (tokens == 0 && tokens_unsure[s][t])
                report_error($sformatf("bench: exact SYN %0d of a tenant whose tokens are not known", req_tag(p.req)));
            if (tokens == 0) begin
                p.allowed = 1 << REASON_TOKENS;
                return;
            end
            tenant_tokens[s][t] = tokens - 1;
            tenant_last[s][t] = now;
            p.in_flight = 1;
            p.check_isn = 1;
            if (find_hit(s, set, p.fp, t, now) >= 0) begin
                p.allowed = 1 << REASON_STATELESS;
                return;
            end
            if (tenant_count[s][t] < tenant_quota[s][t]) begin
                tenant_count[s][t]++;
                way = choose_way(s, set, now);
                evict_entry(s, set, way);
                write_entry(s, set, way, p, now);
                p.insert_way = way;
                p.allowed = 1 << REASON_INSERTED;
                return;
            end
            way = own_oldest(s, set, t, now);
            if (way >= 0) begin
                write_entry(s, set, way, p, now);
                p.insert_way = way;
                p.allowed = 1 << REASON_INSERTED;
            end else
                p.allowed = 1 << REASON_STATELESS;
            return;
        end
        ack_isn = req_ack(p.req) - 32'd1;
        way = find_hit(s, set, p.fp, t, now);
        if (way >= 0 && !entry_isn_known[s][set][way])
            report_error($sformatf("bench: ACK %0d sent before its entry's ISN was seen", req_tag(p.req)));
        if (way >= 0 && entry_isn[s][set][way] == ack_isn) begin
            p.allowed = 1 << REASON_TABLE;
            p.table_ok = 1;
            p.table_isn = ack_isn;
            p.table_mss = entry_mss[s][set][way];
            p.table_wscale = entry_wscale[s][set][way];
            p.table_sack = entry_sack[s][set][way];
            entry_valid[s][set][way] = 0;
            tenant_count[s][t]--;
            return;
        end
        p.allowed = ack_verify_mask(s, p.req, p.accept, p.accept + PASS_WINDOW);
        p.in_flight = ack_takes_engine(s, p.req, p.accept, p.accept + PASS_WINDOW);
    endfunction

    function automatic void mark_dirty(int shard, int set, int tenant);
        set_dirty[shard][set] = 1;
        tenant_dirty[shard][tenant] = 1;
        for (int w = 0; w < 4; w++)
            if (entry_valid[shard][set][w])
                tenant_dirty[shard][entry_tenant[shard][set][w]] = 1;
    endfunction

    // Loose prediction
    function automatic void predict_loose(inout pending_t p);
        int s, t;
        stored_t stored;
        longint unsigned key;
        logic [31:0] ack_isn;
        s = p.shard;
        t = p.tenant;
        key = key_of(p.set, p.fp);
        p.allowed = 0;
        if (p.kind == KIND_SYN) begin
            if (tenant_quota[s][t] > 0)
                mark_dirty(s, p.set, t);
            if (tenant_burst[s][t] > 0)
                tokens_unsure[s][t] = 1;
            if (tenant_burst[s][t] == 0 && tenant_rate[s][t] == 0)
                p.allowed = 1 << REASON_TOKENS;
            else begin
                if (tenant_quota[s][t] == 0)
                    p.allowed = 1 << REASON_STATELESS;
                else
                    p.allowed = (1 << REASON_INSERTED) | (1 << REASON_STATELESS);
                if (tenant_tokens[s][t] <= 0)
                    p.allowed |= 1 << REASON_TOKENS;
                tenant_tokens[s][t]--;
            end
            p.check_isn = 1;
        end else if (p.kind == KIND_ACK) begin
            ack_isn = req_ack(p.req) - 32'd1;
            if (stored_by_key.exists(key)) begin
                stored = stored_by_key[key];
                if (stored.isn == ack_isn) begin
                    mark_dirty(s, p.set, t);
                    p.allowed = 1 << REASON_TABLE;
                    p.table_ok = 1;
                    p.table_isn = ack_isn;
                    p.table_mss = stored.mss;
                    p.table_wscale = stored.wscale;
                    p.table_sack = stored.sack;
                end
            end
            p.allowed |= ack_verify_mask(s, p.req, p.accept, p.accept + PASS_WINDOW);
        end else
            p.allowed = 1 << REASON_BAD_FLAGS;
        if (key_may_be_in_flight(key))
            p.allowed |= 1 << REASON_IN_FLIGHT;
    endfunction

    // Request intake

    function automatic void accept_request(send_item_t item, int accept_cycle);
        pending_t p;
        logic [66:0] hash;
        longint unsigned key;
        int tag;
        tag = int'(req_tag(item.req));
        hash = keyed_hash(hash_key_m, request_tuple(item.req));
        p.req = item.req;
        p.mode = item.mode;
        p.kind = request_kind(item.req);
        p.shard = int'(hash[66:64]);
        p.set = int'(hash[63:56]);
        p.fp = hash[55:0];
        p.tenant = int'(req_tenant(item.req));
        p.accept = accept_cycle;
        p.allowed = 0;
        p.lossy = (rst_n !== 1'b1);
        p.keep = item.keep;
        p.remember = item.remember;
        p.in_flight = 0;
        p.judge_later = 0;
        p.check_isn = 0;
        p.table_ok = 0;
        p.table_isn = '0;
        p.table_mss = '0;
        p.table_wscale = '0;
        p.table_sack = 1'b0;
        p.insert_way = -1;
        if (item.mode == MODE_EXACT)
            predict_exact(p);
        else begin
            predict_loose(p);
            if (item.mode == MODE_PROBE) begin
                p.check_isn = 0;
                p.allowed = (p.kind == KIND_SYN) ? MASK_SYN : (p.kind == KIND_ACK) ? MASK_ACK : MASK_BAD;
            end
        end
        if (item.allow_shed)
            p.allowed |= 1 << REASON_SHED;
        key = key_of(p.set, p.fp);
        if (p.kind != KIND_BAD) begin
            if (key_active.exists(key))
                key_active[key]++;
            else
                key_active[key] = 1;
        end
        if (pending.exists(tag))
            report_error($sformatf("bench: tag %0d is still pending", tag));
        pending[tag] = p;
        if (first_accept == NEVER)
            first_accept = accept_cycle;
        if (item.keep)
            accepted_cycle[tag] = accept_cycle;
    endfunction

    function automatic void serve_request();
        if (send_queue.size() > 0 && cycle + 1 >= send_queue[0].not_before) begin
            req_valid = 1'b1;
            req_data = send_queue[0].req;
            if (req_ready === 1'b1 && checks_on && !core_reset_acted()) begin
                accept_request(send_queue[0], cycle + 1);
                void'(send_queue.pop_front());
            end
        end else begin
            req_valid = 1'b0;
            idle_junk = {idle_junk[382:0], idle_junk[415:383] ^ 33'($urandom)};
            req_data = idle_junk;
        end
    endfunction

    // Verdict checks

    function automatic void check_verdict(verdict_t v, int seen, int transfer);
        pending_t p;
        int tag, reason, latency;
        longint unsigned key;
        string note;
        bit ok;
        stored_t stored;
        cookie_record_t record;
        tag = int'(ver_tag(v));
        verdict_total++;
        if (^v === 1'bx) begin
            report_error($sformatf("verdict with unknown bits: %h", v));
            return;
        end
        if (!pending.exists(tag)) begin
            report_error($sformatf("verdict for tag %0d that is not outstanding: %h", tag, v));
            return;
        end
        p = pending[tag];
        reason = ver_reason(v);
        latency = seen - p.accept;
        note = "";
        if (p.judge_later) begin
            key = key_of(p.set, p.fp);
            p.allowed = key_held(p, seen) ? (1 << REASON_IN_FLIGHT) : (1 << REASON_BAD_FLAGS);
            if (key_freed.exists(key))
                note = $sformatf(", %0d cycles after the verdict of an earlier request of its key",
                                 seen - key_freed[key]);
        end
        if (verbose)
            $display("%0d: tag %0d kind %0d shard %0d set %0d tenant %0d reason %0d allowed %b isn %h ack %h", cycle,
                     tag, p.kind, p.shard, p.set, p.tenant, reason, p.allowed[8:0], ver_isn(v), req_ack(p.req));
        ok = 1;
        if (reason > REASON_BAD_FLAGS || !p.allowed[reason]) begin
            report_error($sformatf("tag %0d: reason %0d, allowed mask %b (kind %0d shard %0d set %0d)%s",
                                   tag, reason, p.allowed[8:0], p.kind, p.shard, p.set, note));
            ok = 0;
        end
        if (reason <= REASON_BAD_FLAGS && ver_action(v) != action_of(reason)) begin
            report_error($sformatf("tag %0d: action %0d with reason %0d", tag, ver_action(v), reason));
            ok = 0;
        end
        if (ver_tenant(v) != req_tenant(p.req) || ver_shard(v) != p.shard || ver_set(v) != p.set) begin
            report_error($sformatf("tag %0d: tenant %0d shard %0d set %0d, expected %0d %0d %0d", tag,
                                   ver_tenant(v), ver_shard(v), ver_set(v), req_tenant(p.req), p.shard, p.set));
            ok = 0;
        end
        if (ok) begin
            case (reason)
                REASON_TABLE: begin
                    if (ver_isn(v) != p.table_isn || ver_mss(v) != p.table_mss ||
                        ver_wscale(v) != p.table_wscale || ver_sack(v) != p.table_sack)
                        report_error($sformatf("tag %0d: table admit %h, expected ISN %h options %0d %0d %0d",
                                               tag, v, p.table_isn, p.table_mss, p.table_wscale, p.table_sack));
                end
                REASON_VERIFIED: begin
                    logic [31:0] cookie;
                    cookie = req_ack(p.req) - 32'd1;
                    if (ver_isn(v) != cookie || ver_mss(v) != mss_of_index(cookie[28:27]) ||
                        ver_wscale(v) != 4'd0 || ver_sack(v) != cookie[26])
                        report_error($sformatf("tag %0d: cookie admit %h does not carry the cookie's options",
                                               tag, v));
                end
                REASON_INSERTED, REASON_STATELESS: begin
                    if (ver_mss(v) != req_mss(p.req) || ver_wscale(v) != req_wscale(p.req) ||
                        ver_sack(v) != req_sack(p.req))
                        report_error($sformatf("tag %0d: cookie verdict options differ from the SYN's", tag));
                    if (p.check_isn && !syn_cookie_matches(p, ver_isn(v), transfer))
                        report_error($sformatf("tag %0d: cookie %h matches no secret or slot of shard %0d",
                                               tag, ver_isn(v), p.shard));
                end
                default: begin
                    if (ver_isn(v) != 32'd0 || ver_mss(v) != req_mss(p.req) ||
                        ver_wscale(v) != req_wscale(p.req) || ver_sack(v) != req_sack(p.req))
                        report_error($sformatf("tag %0d: drop %h must carry ISN zero and the request's options",
                                               tag, v));
                end
            endcase
        end

        // Model updates that need the observed value
        key = key_of(p.set, p.fp);
        if (p.insert_way >= 0 && reason == REASON_INSERTED) begin
            if (entry_valid[p.shard][p.set][p.insert_way] && entry_fp[p.shard][p.set][p.insert_way] == p.fp) begin
                entry_isn[p.shard][p.set][p.insert_way] = ver_isn(v);
                entry_isn_known[p.shard][p.set][p.insert_way] = 1;
            end
        end
        if (reason == REASON_INSERTED) begin
            stored.req = p.req;
            stored.isn = ver_isn(v);
            stored.mss = req_mss(p.req);
            stored.wscale = req_wscale(p.req);
            stored.sack = req_sack(p.req);
            stored_by_key[key] = stored;
        end
        if ((reason == REASON_TABLE || reason == REASON_VERIFIED) && stored_by_key.exists(key)) begin
            stored = stored_by_key[key];
            if (stored.isn == req_ack(p.req) - 32'd1)
                stored_by_key.delete(key);
        end
        if (ok && p.kind == KIND_SYN && reason == REASON_INSERTED) begin
            if (p.accept < last_insert[p.shard][p.tenant])
                report_error($sformatf("shard %0d tenant %0d: SYN accepted at %0d inserted after the one accepted at %0d",
                                       p.shard, p.tenant, p.accept, last_insert[p.shard][p.tenant]));
            else
                last_insert[p.shard][p.tenant] = p.accept;
            inserts_ordered++;
        end
        if (p.remember && (reason == REASON_INSERTED || reason == REASON_STATELESS)) begin
            record.req = p.req;
            record.cookie = ver_isn(v);
            record.inserted = (reason == REASON_INSERTED);
            done_syns.push_back(record);
        end

        // Counters and figures
        if (reason <= REASON_BAD_FLAGS) begin
            reason_count[reason]++;
            if (p.kind == KIND_SYN && (reason == REASON_INSERTED || reason == REASON_STATELESS))
                syn_cookies[p.shard][p.tenant]++;
            if (p.kind == KIND_SYN && reason == REASON_TOKENS)
                syn_token_drops[p.shard][p.tenant]++;
            if (latency_run) begin
                if (latency > latency_by_reason[reason])
                    latency_by_reason[reason] = latency;
                if (reason == REASON_TABLE || reason == REASON_TOKENS || reason == REASON_BAD_FLAGS)
                    latency_plain_max = max_int(latency_plain_max, latency);
                if (reason == REASON_VERIFIED || reason == REASON_INSERTED || reason == REASON_STATELESS ||
                    reason == REASON_FAILED)
                    latency_mac_max = max_int(latency_mac_max, latency);
            end
        end
        if (transfer >= window_start && transfer < window_end) begin
            if (ver_action(v) == ACTION_COOKIE)
                window_cookies++;
            if (p.shard == window_shard && reason != REASON_SHED)
                window_answered++;
        end
        if (hot_shard >= 0 && p.shard != hot_shard && p.allowed[REASON_SHED] == 0)
            other_latency_max = max_int(other_latency_max, latency);

        if (p.kind != KIND_BAD && key_active.exists(key))
            key_active[key]--;
        if (p.in_flight)
            key_freed[key] = seen;
        if (p.keep) begin
            received[tag] = v;
            received_cycle[tag] = seen;
        end else
            tag_in_use[tag] = 0;
        pending.delete(tag);
    endfunction

    function automatic bit next_verdict_ready();
        case (vready_mode)
            0: return 1'b1;
            1: return 1'b0;
            2: return random_below(100) < vready_percent;
            3: return (cycle % 4) == 0;
            default: return (cycle % 8) != 0;
        endcase
    endfunction

    function automatic void serve_verdict();
        bit ready;
        ready = next_verdict_ready();
        verdict_ready = ready;
        if (!ready)
            last_vready_low = cycle;
        if (bubble_watch && ready) begin
            bubble_ready++;
            if (verdict_valid !== 1'b1)
                bubble_count++;
        end
        if (!checks_on || core_reset_acted()) begin
            verdict_new = 1;
            return;
        end
        if (verdict_valid === 1'b1) begin
            if (verdict_new)
                verdict_seen = cycle;
            if (ready) begin
                check_verdict(verdict_data, verdict_seen, cycle + 1);
                verdict_new = 1;
            end else
                verdict_new = 0;
        end else
            verdict_new = 1;
    endfunction

    // Reset supervision of the core side

    function automatic bit core_reset_acted();
        return rst_n === 1'b0 && cycle >= core_assert_cycle + RESET_ACTS;
    endfunction

    function automatic int ready_floor();
        int floor;
        floor = max_int(core_release_cycle + SWEEP_CYCLES, hash_valid_from);
        for (int s = 0; s < SHARDS; s++)
            floor = max_int(floor, secret_valid_from[s]);
        return floor;
    endfunction

    function automatic void purge_lost_requests();
        int tags[$];
        foreach (pending[tag])
            if (pending[tag].lossy)
                tags.push_back(tag);
        foreach (tags[i]) begin
            tag_in_use[tags[i]] = 0;
            pending.delete(tags[i]);
        end
        key_active.delete();
        key_freed.delete();
        clear_model();
        clear_secrets(core_assert_cycle, core_assert_cycle + RESET_ACTS);
        hash_key_m = '0;
        forget_node_holds();
        core_purged = 1;
    endfunction

    function automatic void monitor_core();
        if (!checks_on)
            return;
        if (rst_n === 1'b0) begin
            if (core_reset_acted()) begin
                if (!core_purged)
                    purge_lost_requests();
                if (req_ready !== 1'b0)
                    report_error("req_ready is not low during core reset");
                if (verdict_valid !== 1'b0)
                    report_error("verdict_valid is not low during core reset");
            end
            return;
        end
        if (req_ready !== 1'b0 && req_ready !== 1'b1)
            report_error("req_ready is unknown");
        if (verdict_valid !== 1'b0 && verdict_valid !== 1'b1)
            report_error("verdict_valid is unknown");
        if (req_ready === 1'b1 && cycle < ready_floor())
            report_error($sformatf("req_ready is high before the sweep, hash key and secrets allow it (cycle %0d)",
                                   ready_floor()));
        if (req_ready === 1'b1 && !ready_seen_high)
            ready_rise_cycle = cycle;
        if (req_ready === 1'b1)
            ready_seen_high = 1;
        if (req_ready === 1'b0 && ready_seen_high) begin
            ready_low_count++;
            if (ready_rule_on && cycle - last_vready_low > READY_WINDOW)
                report_error("req_ready is low although verdict_ready has been high");
        end
    endfunction

    always @(negedge clk) begin
        monitor_core();
        serve_verdict();
        serve_request();
    end

    // Ring commands

    function automatic bit node_takes(int hop, int op);
        if (hop == 0)
            return op == OP_HASH;
        return hop <= SHARDS && op != OP_HASH;
    endfunction

    function automatic int command_window_lo(ring_command_t c, int hop);
        return c.header_clk + int'(real'(hop + payload_bytes(c.op) - 1) * clocks_per_ring) - 4;
    endfunction

    // Last cycle in which the core can first see the command
    function automatic int command_seen_by(ring_command_t c, int hop);
        return c.header_clk + int'(real'(hop + payload_bytes(c.op) + 3) * clocks_per_ring) + 16;
    endfunction

    function automatic int command_window_hi(ring_command_t c, int hop);
        return command_seen_by(c, hop) + ((c.op == OP_LIMITS) ? 160 : 0);
    endfunction

    function automatic void apply_to_shard(ring_command_t c, int shard);
        int lo, hi, register, value, tenant;
        lo = command_window_lo(c, shard + 1);
        hi = command_window_hi(c, shard + 1);
        effects_until = max_int(effects_until, hi);
        case (c.op)
            OP_SECRET: begin
                push_secret(shard, c.payload, lo, hi);
                if (secret_valid_from[shard] == NEVER)
                    secret_valid_from[shard] = lo;
            end
            OP_CONFIG: begin
                register = int'(c.payload[7:0]);
                value = int'(c.payload[39:8]);
                case (register)
                    0: begin
                        if (tick_period_m[shard] != 0 && (value & 24'hffffff) != tick_period_m[shard])
                            report_error("bench: the tick period changes while the tick runs");
                        if (tick_period_m[shard] == 0 && (value & 24'hffffff) != 0) begin
                            tick_period_m[shard] = value & 24'hffffff;
                            tick_start_lo[shard] = lo;
                            tick_start_hi[shard] = hi;
                        end
                    end
                    1: expiry_m[shard] = value & 127;
                    2: slot_ticks_m[shard] = value & 255;
                    default: ;
                endcase
            end
            OP_LIMITS: begin
                tenant = int'(c.payload[9:0]);
                tenant_quota[shard][tenant] = int'(c.payload[25:16]);
                tenant_burst[shard][tenant] = int'(c.payload[44:32]);
                tenant_rate[shard][tenant] = int'(c.payload[57:48]);
                tenant_tokens[shard][tenant] = tenant_burst[shard][tenant];
                tokens_unsure[shard][tenant] = 0;
            end
            default: ;
        endcase
    endfunction

    function automatic void apply_command(int id);
        ring_command_t c;
        c = ring_cmds[id];
        if (c.done_in)
            return;
        if (c.op == OP_HASH) begin
            if (!c.broadcast && c.hop == 0) begin
                hash_key_m = c.payload;
                hash_valid_from = command_window_lo(c, 0);
                effects_until = max_int(effects_until, command_window_hi(c, 0));
            end
            return;
        end
        if (c.broadcast) begin
            for (int s = 0; s < SHARDS; s++)
                apply_to_shard(c, s);
        end else if (c.hop >= 1 && c.hop <= SHARDS)
            apply_to_shard(c, c.hop - 1);
    endfunction

    function automatic void forget_node_holds();
        for (int n = 0; n < 9; n++) begin
            node_end_sure[n] = -NEVER;
            node_end_maybe[n] = -NEVER;
        end
    endfunction

    // Target nodes (0 is the head, n + 1 is shard n)
    function automatic bit command_targets(bit broadcast, bit done_in, int hop, int op, int node);
        if (done_in)
            return 0;
        if (broadcast)
            return node >= 1 && op != OP_HASH;
        return node == hop && node_takes(hop, op);
    endfunction

    // Command queueing. The header goes at least gap ring cycles after the last byte of the
    // previous command of every target node.
    function automatic int ring_command(bit broadcast, int hop, int op, logic [127:0] payload,
                                        int gap = 32, bit uncertain = 0, bit done_in = 0);
        ring_command_t c;
        ring_word_t word;
        int id, length, header_at;
        id = ring_cmd_count;
        ring_cmd_count++;
        length = payload_bytes(op);
        header_at = max_int(ring_cycle + 2, ring_queue_end());
        if (ring_header_floor != NEVER)
            header_at = max_int(header_at, ring_header_floor);
        for (int n = 0; n < 9; n++)
            if (command_targets(broadcast, done_in, hop, op, n) && node_end_maybe[n] != -NEVER)
                header_at = max_int(header_at, node_end_maybe[n] + gap);
        c.op = op;
        c.broadcast = broadcast;
        c.done_in = done_in;
        c.hop = hop;
        c.payload = payload;
        c.header_ring = header_at;
        c.header_clk = cycle + int'(real'(header_at - ring_cycle) * clocks_per_ring);
        c.take = TAKE_NO;
        c.effect = !uncertain;
        c.returned = 0;
        c.taken = 0;
        if (!broadcast && !done_in && node_takes(hop, op)) begin
            if (node_end_maybe[hop] == node_end_sure[hop] && header_at == node_end_sure[hop] + 1 && !uncertain)
                c.take = TAKE_NO;
            else if (uncertain || header_at < node_end_maybe[hop] + 32 || !crossing_free(c.header_clk, hop, op))
                c.take = TAKE_EITHER;
            else
                c.take = TAKE_YES;
            if (c.take == TAKE_YES)
                node_end_sure[hop] = header_at + length;
            if (c.take != TAKE_NO)
                node_end_maybe[hop] = header_at + length;
        end
        if (broadcast && !done_in && op != OP_HASH) begin
            for (int n = 1; n <= SHARDS; n++) begin
                if (header_at < node_end_maybe[n] + 32)
                    c.effect = 0;
                node_end_sure[n] = header_at + length;
                node_end_maybe[n] = header_at + length;
            end
            if (!crossing_free(c.header_clk, SHARDS, op))
                c.effect = 0;
        end
        ring_cmds[id] = c;
        word.data = ring_header(done_in, broadcast, hop, op);
        word.command = id;
        word.header = 1;
        word.not_before = header_at;
        ring_queue.push_back(word);
        for (int b = 0; b < length; b++) begin
            word.data = payload[8*b +: 8];
            word.header = 0;
            word.not_before = header_at + 1 + b;
            ring_queue.push_back(word);
        end
        return id;
    endfunction

    function automatic bit header_sent(int id);
        foreach (ring_queue[i])
            if (ring_queue[i].command == id && ring_queue[i].header)
                return 0;
        return 1;
    endfunction

    function automatic int ring_queue_end();
        if (ring_queue.size() == 0)
            return 0;
        return ring_queue[ring_queue.size() - 1].not_before + 1;
    endfunction

    // Crossing out of reset
    function automatic bit crossing_free(int header_clk, int hop, int op);
        int take_clk;
        take_clk = header_clk + int'(real'(hop + payload_bytes(op)) * clocks_per_ring);
        if (rst_n !== 1'b1 && take_clk >= core_assert_cycle)
            return 0;
        if (core_release_cycle != NEVER && take_clk < core_release_cycle + int'(12.0 * clocks_per_ring))
            return 0;
        return 1;
    endfunction

    function automatic logic [127:0] config_payload(int register, int value);
        return {88'b0, 32'(value), 8'(register)};
    endfunction

    function automatic logic [127:0] limits_payload(int tenant, int quota, int burst, int rate);
        return {64'b0, 16'(rate), 16'(burst), 16'(quota), 16'(tenant)};
    endfunction

    // Command fully sent
    function automatic void command_sent(int id);
        ring_command_t c;
        c = ring_cmds[id];
        if (c.effect && (c.broadcast || c.take == TAKE_YES))
            apply_command(id);
    endfunction

    function automatic void serve_ring();
        ring_expect_t expect_word;
        if (ring_rst_n !== 1'b1) begin
            ring_in_valid = 1'b0;
            ring_in_data = 8'($urandom);
            return;
        end
        if (ring_queue.size() > 0 && ring_cycle + 1 >= ring_queue[0].not_before) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_queue[0].data;
            expect_word.data = ring_queue[0].data;
            expect_word.command = ring_queue[0].command;
            expect_word.header = ring_queue[0].header;
            expect_word.sent_ring = ring_cycle + 1;
            ring_expect.push_back(expect_word);
            if (ring_queue[0].header)
                ring_cmds[ring_queue[0].command].header_clk = cycle + int'(5.0 / clk_period_ns);
            if (ring_queue.size() == 1 || ring_queue[1].header)
                command_sent(ring_queue[0].command);
            void'(ring_queue.pop_front());
        end else begin
            ring_in_valid = 1'b0;
            ring_in_data = 8'($urandom);
        end
    endfunction

    function automatic void check_ring_header(ring_expect_t e, logic [7:0] got);
        ring_command_t c;
        logic [7:0] taken_header;
        logic [7:0] passed_header;
        c = ring_cmds[e.command];
        ring_cmds[e.command].returned = 1;
        if (c.broadcast || c.done_in) begin
            if (got !== e.data)
                report_error($sformatf("ring header %h came back as %h", e.data, got));
            return;
        end
        taken_header = ring_header(1, 0, 0, c.op);
        passed_header = ring_header(0, 0, (c.hop - 9) & 15, c.op);
        case (c.take)
            TAKE_YES: begin
                if (got !== taken_header)
                    report_error($sformatf("ring command %0d (header %h) came back as %h, expected %h",
                                           e.command, e.data, got, taken_header));
                ring_cmds[e.command].taken = 1;
            end
            TAKE_NO: begin
                if (got !== passed_header)
                    report_error($sformatf("ring command %0d (header %h) was taken by no node but came back as %h, expected %h",
                                           e.command, e.data, got, passed_header));
            end
            default: begin
                if (got === taken_header) begin
                    ring_cmds[e.command].taken = 1;
                    if (c.effect)
                        apply_command(e.command);
                end else if (got === passed_header)
                    ring_ignored++;
                else
                    report_error($sformatf("ring command %0d (header %h) came back as %h", e.command, e.data, got));
            end
        endcase
    endfunction

    function automatic void monitor_ring();
        ring_expect_t e;
        int latency;
        if (!ring_checks_on)
            return;
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
            report_error("ring_out_valid is unknown");
            return;
        end
        if (ring_out_valid === 1'b1) begin
            if (ring_expect.size() == 0) begin
                report_error($sformatf("ring word %h that was never sent", ring_out_data));
                return;
            end
            e = ring_expect.pop_front();
            latency = ring_cycle - e.sent_ring;
            if (ring_latency < 0) begin
                ring_latency = latency;
                if (latency < 8 || latency > 10)
                    report_error($sformatf("ring latency of %0d ring cycles for nine nodes", latency + 1));
            end else if (latency != ring_latency)
                report_error($sformatf("ring word %h came back after %0d cycles, the ring had %0d",
                                       e.data, latency, ring_latency));
            if (e.header)
                check_ring_header(e, ring_out_data);
            else if (ring_out_data !== e.data)
                report_error($sformatf("ring payload %h came back as %h", e.data, ring_out_data));
        end else if (ring_expect.size() > 0 && ring_cycle - ring_expect[0].sent_ring > 16) begin
            report_error($sformatf("ring word %h never came back", ring_expect[0].data));
            void'(ring_expect.pop_front());
        end
    endfunction

    always @(negedge ring_clk) begin
        monitor_ring();
        serve_ring();
    end

    // Waiting

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_until(int target);
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // Ring drain
    task automatic ring_settle();
        int start;
        start = cycle;
        while (ring_queue.size() > 0 || ring_expect.size() > 0 || cycle < effects_until) begin
            if (cycle - start > 20000) begin
                report_error("ring commands did not complete");
                return;
            end
            @(posedge clk);
        end
    endtask

    task automatic wait_ready(int timeout = 4000);
        int start;
        start = cycle;
        while (!(req_ready === 1'b1 && checks_on && rst_n === 1'b1)) begin
            if (cycle - start > timeout) begin
                report_error("req_ready did not rise");
                return;
            end
            @(posedge clk);
        end
    endtask

    // Request drain
    task automatic drain(int timeout = 2000);
        int start, last_total;
        start = cycle;
        last_total = verdict_total;
        while (send_queue.size() > 0 || pending.size() > 0) begin
            if (verdict_total != last_total) begin
                start = cycle;
                last_total = verdict_total;
            end
            if (cycle - start > timeout) begin
                report_error($sformatf("%0d requests got no verdict", pending.size() + send_queue.size()));
                foreach (pending[tag])
                    $display("  missing tag %0d kind %0d shard %0d accepted at %0d", tag, pending[tag].kind,
                             pending[tag].shard, pending[tag].accept);
                pending.delete();
                send_queue.delete();
                return;
            end
            @(posedge clk);
        end
    endtask

    // Requests of the test thread

    function automatic int allocate_tag();
        for (int i = 0; i < 65536; i++) begin
            next_tag = (next_tag + 1) & 16'hffff;
            if (!tag_in_use[next_tag])
                break;
        end
        tag_in_use[next_tag] = 1;
        return next_tag;
    endfunction

    function automatic int push_request(request_t r, int mode, bit allow_shed = 0, bit keep = 1,
                                        bit remember = 0, int not_before = 0);
        send_item_t item;
        int tag;
        tag = allocate_tag();
        r[15:0] = 16'(tag);
        item.req = r;
        item.mode = mode;
        item.allow_shed = allow_shed;
        item.keep = keep;
        item.remember = remember;
        item.not_before = not_before;
        send_queue.push_back(item);
        return tag;
    endfunction

    int last_accept;
    int last_seen;

    task automatic wait_verdict(int tag, output verdict_t v, input int timeout = 3000);
        int start;
        start = cycle;
        while (!received.exists(tag)) begin
            if (cycle - start > timeout) begin
                report_error($sformatf("no verdict for tag %0d", tag));
                v = '0;
                return;
            end
            @(posedge clk);
        end
        v = received[tag];
        last_accept = 0;
        if (accepted_cycle.exists(tag))
            last_accept = accepted_cycle[tag];
        last_seen = received_cycle[tag];
        received.delete(tag);
        received_cycle.delete(tag);
        accepted_cycle.delete(tag);
        tag_in_use[tag] = 0;
    endtask

    task automatic exact_request(request_t r, output verdict_t v, input int settle = 8);
        int tag;
        tag = push_request(r, MODE_EXACT);
        wait_verdict(tag, v);
        wait_cycles(settle);
    endtask

    task automatic expect_loose(request_t r, int reason, output verdict_t v, input string what);
        int tag;
        tag = push_request(r, MODE_LOOSE);
        wait_verdict(tag, v);
        if (ver_reason(v) != reason)
            report_error($sformatf("%s: reason %0d, expected %0d", what, ver_reason(v), reason));
    endtask

    task automatic expect_reason(request_t r, int reason, output verdict_t v, input string what);
        exact_request(r, v);
        if (ver_reason(v) != reason)
            report_error($sformatf("%s: reason %0d, expected %0d", what, ver_reason(v), reason));
    endtask

    // Tuples

    function automatic int shard_of(request_t r);
        logic [66:0] hash;
        hash = keyed_hash(hash_key_m, request_tuple(r));
        return int'(hash[66:64]);
    endfunction

    function automatic int set_of(request_t r);
        logic [66:0] hash;
        hash = keyed_hash(hash_key_m, request_tuple(r));
        return int'(hash[63:56]);
    endfunction

    function automatic request_t fresh_request(int tenant, logic [7:0] flags, int shard = -1);
        return stimulus::fresh_request(hash_key_m, tenant, flags, shard);
    endfunction

    // Each empty set is handed out once, because requests made ahead of time reach the model only
    // when they are accepted.
    function automatic request_t fresh_in_clean_set(int tenant, logic [7:0] flags, int shard);
        request_t r;
        int set;
        for (int i = 0; i < 10000; i++) begin
            r = fresh_request(tenant, flags, shard);
            set = set_of(r);
            if (!set_dirty[shard][set] && !set_claimed[shard][set] && set_empty(shard, set)) begin
                set_claimed[shard][set] = 1;
                return r;
            end
        end
        report_error("bench: no clean set found");
        return r;
    endfunction

    function automatic bit set_empty(int shard, int set);
        for (int w = 0; w < 4; w++)
            if (entry_valid[shard][set][w])
                return 0;
        return 1;
    endfunction

    // Clean set whose number with one bit flipped is clean too, both claimed
    function automatic int clean_set_pair(int shard, int address_bit);
        int set, partner;
        for (int i = 0; i < 10000; i++) begin
            set = random_below(256);
            partner = set ^ (1 << address_bit);
            if (!set_dirty[shard][set] && !set_claimed[shard][set] && set_empty(shard, set) &&
                !set_dirty[shard][partner] && !set_claimed[shard][partner] && set_empty(shard, partner)) begin
                set_claimed[shard][set] = 1;
                set_claimed[shard][partner] = 1;
                return set;
            end
        end
        report_error("bench: no clean pair of sets found");
        return 0;
    endfunction

    // A tuple found by varying the ports can come up again for the same base, because the random
    // stream can repeat a port word. It would then meet its twin in flight, so every tuple is handed
    // out once.
    function automatic request_t same_set_request(request_t base, int tenant, int shard, int set);
        request_t r;
        bit [66:0] hash;
        for (int i = 0; i < 100; i++) begin
            r = stimulus::same_set_request(hash_key_m, base, tenant, shard, set);
            if (r == base)
                break;
            hash = keyed_hash(hash_key_m, request_tuple(r));
            if (!same_set_used.exists(hash)) begin
                same_set_used[hash] = 1;
                return r;
            end
        end
        report_error("bench: no tuple found for the set");
        return r;
    endfunction

    function automatic request_t with_flags(request_t r, logic [7:0] flags);
        r[394:387] = flags;
        return r;
    endfunction

    function automatic request_t ack_for(request_t syn, logic [31:0] isn);
        request_t r;
        r = syn;
        r[394:387] = FLAG_ACK;
        r[386:355] = isn + 32'd1;
        return r;
    endfunction

    // Ring commands of the tests

    function automatic int send_limits(bit broadcast, int hop, int tenant, int quota, int burst, int rate,
                                       int gap = 32);
        return ring_command(broadcast, hop, OP_LIMITS, limits_payload(tenant, quota, burst, rate), gap);
    endfunction

    function automatic int send_config(bit broadcast, int hop, int register, int value, int gap = 32);
        return ring_command(broadcast, hop, OP_CONFIG, config_payload(register, value), gap);
    endfunction

    function automatic int send_secret(bit broadcast, int hop, logic [127:0] key, int gap = 32,
                                       bit uncertain = 0);
        return ring_command(broadcast, hop, OP_SECRET, key, gap, uncertain);
    endfunction

    function automatic int send_hash_key(logic [127:0] key, int gap = 32);
        return ring_command(0, 0, OP_HASH, key, gap);
    endfunction

    // Resets

    // Verdicts can still leave until the reset has acted, so the model is cleared when the lost
    // requests are purged.
    function automatic void core_reset_begin();
        rst_n = 1'b0;
        core_assert_cycle = cycle;
        core_release_cycle = NEVER;
        core_purged = 0;
        ready_seen_high = 0;
        hash_valid_from = NEVER;
        for (int s = 0; s < SHARDS; s++)
            secret_valid_from[s] = NEVER;
        foreach (pending[tag])
            pending[tag].lossy = 1;
    endfunction

    function automatic void core_reset_end();
        rst_n = 1'b1;
        core_release_cycle = cycle;
        core_release_ring = ring_cycle;
        ready_rise_cycle = NEVER;
        first_accept = NEVER;
        ring_header_floor = max_int(ring_header_floor == NEVER ? 0 : ring_header_floor, ring_cycle + 9);
    endfunction

    function automatic void ring_reset_begin();
        ring_rst_n = 1'b0;
        ring_checks_on = 0;
        ring_queue.delete();
        ring_expect.delete();
        ring_header_floor = NEVER;
        forget_node_holds();
    endfunction

    function automatic void ring_reset_end();
        ring_rst_n = 1'b1;
        ring_release_ring = ring_cycle;
        ring_header_floor = ring_cycle + 9;
        ring_expect.delete();
        ring_checks_on = 1;
    endfunction

    // Reset pulse
    task automatic pulse_resets(bit core, bit ring, real length_ns);
        if (core)
            core_reset_begin();
        if (ring)
            ring_reset_begin();
        #(length_ns);
        if (core)
            core_reset_end();
        if (ring)
            ring_reset_end();
    endtask

    // Unit configuration
    task automatic configure(logic [127:0] key, logic [127:0] secret, bit with_setup = 1);
        int limits_floor;
        void'(send_hash_key(key));
        void'(send_secret(1, 0, secret));
        if (!with_setup) begin
            ring_settle();
            wait_ready();
            return;
        end
        foreach (setup_config_register[i])
            void'(send_config(1, 0, setup_config_register[i], setup_config_value[i]));
        limits_floor = ring_cycle + int'(real'(core_release_cycle + SWEEP_CYCLES + 64 - cycle) / clocks_per_ring);
        ring_header_floor = max_int(ring_header_floor == NEVER ? 0 : ring_header_floor, limits_floor);
        foreach (setup_limits_tenant[i])
            void'(send_limits(1, 0, setup_limits_tenant[i], setup_limits_quota[i], setup_limits_burst[i],
                              setup_limits_rate[i]));
        ring_settle();
        wait_ready();
    endtask

    task automatic bring_up(real reset_ns = 200.0);
        #(reset_ns);
        checks_on = 1;
        ring_checks_on = 1;
        core_assert_cycle = 0;
        core_reset_end();
        ring_reset_end();
        configure(random_block(), random_block());
    endtask

    function automatic void add_limits(int tenant, int quota, int burst, int rate);
        setup_limits_tenant.push_back(tenant);
        setup_limits_quota.push_back(quota);
        setup_limits_burst.push_back(burst);
        setup_limits_rate.push_back(rate);
    endfunction

    function automatic void add_config(int register, int value);
        setup_config_register.push_back(register);
        setup_config_value.push_back(value);
    endfunction

    // Finish

    task automatic finish_run();
        drain();
        ring_settle();
        wait_cycles(20);
        $display("FIGURE cycles %0d", cycle);
        $display("verdicts %0d, by reason %0d %0d %0d %0d %0d %0d %0d %0d %0d", verdict_total,
                 reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4],
                 reason_count[5], reason_count[6], reason_count[7], reason_count[8]);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    // Background traffic

    int  bg_percent;
    int  bg_shard;
    int  bg_tenants[$];
    int  bg_flight_tenant;
    request_t bg_flight_request;
    int  bg_flight_since;
    bit  bg_stop;
    bit  bg_running;

    function automatic void push_background_item();
        request_t r;
        int kind, index, tenant;
        cookie_record_t record;
        tenant = bg_tenants[random_below(bg_tenants.size())];
        if (bg_shard >= 0) begin
            if (bg_flight_tenant >= 0 && random_below(100) < 15) begin
                if (cycle - bg_flight_since > 60) begin
                    bg_flight_request = fresh_request(bg_flight_tenant, FLAG_SYN, bg_shard);
                    bg_flight_since = cycle;
                end
                void'(push_request(bg_flight_request, MODE_LOOSE, 1, 0));
            end else
                void'(push_request(fresh_request(tenant, FLAG_SYN, bg_shard), MODE_LOOSE, 1, 0));
            return;
        end
        kind = random_below(100);
        if (kind < 25 && done_syns.size() > 0) begin
            index = random_below(done_syns.size());
            record = done_syns[index];
            done_syns.delete(index);
            void'(push_request(ack_for(record.req, record.cookie), MODE_LOOSE, 1, 0));
        end else if (kind < 35) begin
            r = fresh_request(tenant, FLAG_ACK);
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else if (kind < 45) begin
            r = fresh_request(tenant, FLAG_SYN | FLAG_FIN);
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else
            void'(push_request(fresh_request(tenant, FLAG_SYN), MODE_LOOSE, 1, 0, 1));
    endfunction

    task automatic background_traffic();
        bg_running = 1;
        while (!bg_stop) begin
            if (send_queue.size() < 3 && random_below(100) < bg_percent)
                push_background_item();
            @(posedge clk);
        end
        bg_running = 0;
    endtask

    task automatic start_background(int percent, int shard);
        bg_percent = percent;
        bg_shard = shard;
        bg_stop = 0;
        fork
            background_traffic();
        join_none
        wait_cycles(1);
    endtask

    task automatic stop_background();
        bg_stop = 1;
        while (bg_running)
            @(posedge clk);
        bg_stop = 0;
    endtask

    // Tick supervision

    // Quiet tick window
    task automatic wait_quiet(int mask, int duration);
        int a, b, c, d, start;
        bit ok;
        start = cycle;
        forever begin
            ok = 1;
            for (int s = 0; s < SHARDS; s++)
                if (mask[s]) begin
                    tick_bounds(s, cycle, a, b);
                    tick_bounds(s, cycle + duration, c, d);
                    if (a != d)
                        ok = 0;
                end
            if (ok)
                return;
            if (cycle - start > 20000) begin
                report_error("bench: no quiet tick window");
                return;
            end
            @(posedge clk);
        end
    endtask

    function automatic int tick_now(int shard);
        int lo, hi;
        tick_bounds(shard, cycle, lo, hi);
        return lo;
    endfunction

    // Tick target
    task automatic wait_tick(int mask, int target[SHARDS], int duration);
        bit ok;
        int start;
        start = cycle;
        forever begin
            wait_quiet(mask, duration);
            ok = 1;
            for (int s = 0; s < SHARDS; s++)
                if (mask[s] && tick_now(s) < target[s])
                    ok = 0;
            if (ok)
                break;
            if (cycle - start > 40000) begin
                report_error("bench: tick target not reached");
                break;
            end
            @(posedge clk);
        end
        for (int s = 0; s < SHARDS; s++)
            if (mask[s] && tick_now(s) != target[s])
                report_error($sformatf("bench: shard %0d is at tick %0d, wanted %0d", s, tick_now(s), target[s]));
    endtask

    // Verdicts of queued requests against their expected reasons, step by step over the shards
    task automatic check_reasons(int tags[$], int expected[$], string stage);
        verdict_t v;
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != expected[i])
                report_error($sformatf("%s, step %0d shard %0d: reason %0d, expected %0d", stage, i / SHARDS,
                                       i % SHARDS, ver_reason(v), expected[i]));
        end
    endtask

    // SYNs of one tenant in clean sets of every shard, up to one past its quota
    task automatic push_quota_fill(int tenant, int quota, ref int tags[$], ref int expected[$]);
        for (int step = 0; step <= quota; step++)
            for (int s = 0; s < SHARDS; s++) begin
                tags.push_back(push_request(fresh_in_clean_set(tenant, FLAG_SYN, s), MODE_EXACT));
                expected.push_back(step == quota ? REASON_STATELESS : REASON_INSERTED);
            end
    endtask

    // The walk's visits once every tick has passed its target, applied to the model
    task automatic settle_walk(int target[SHARDS], int cycles);
        wait_tick(8'hff, target, 200);
        wait_cycles(cycles);
        wait_quiet(8'hff, 200);
        for (int s = 0; s < SHARDS; s++)
            model_walk(s, tick_now(s));
    endtask

    // Evenly spread SYN flood

    task automatic test_workload();
        int requests, start;
        if (!$value$plusargs("requests=%d", requests))
            requests = 4000;
        for (int t = 1; t <= 2; t++)
            add_limits(t, 1023, 8191, 0);
        bring_up();
        for (int i = 0; i < requests; i++)
            void'(push_request(fresh_request(1 + random_below(2), FLAG_SYN, i % SHARDS), MODE_LOOSE, 1, 0));
        start = cycle;
        window_start = start + 300;
        window_end = start + requests - 50;
        wait_until(window_end + 1);
        $display("FIGURE flood_per_kcycle %0d", window_cookies * 1000 / (window_end - window_start));
        $display("FIGURE flood_start_ns %0d", int'(real'(window_start) * clk_period_ns));
        $display("FIGURE flood_end_ns %0d", int'(real'(window_end) * clk_period_ns));
        drain();
        if (reason_count[REASON_SHED] > 0)
            $display("note: %0d requests of the even flood were shed", reason_count[REASON_SHED]);
        $display("req_ready low in %0d cycles", ready_low_count);
    endtask

    // Random-tuple flood

    task automatic push_random_item();
        request_t r;
        int kind, index, tenant, tenants[7];
        cookie_record_t record;
        tenants = '{1, 1, 2, 3, 4, 1, 9};
        tenant = tenants[random_below(7)];
        kind = random_below(100);
        if (kind < 50 || done_syns.size() == 0)
            void'(push_request(fresh_request(tenant, FLAG_SYN), MODE_LOOSE, 1, 0, 1));
        else if (kind < 65) begin
            index = random_below(done_syns.size());
            record = done_syns[index];
            done_syns.delete(index);
            r = ack_for(record.req, record.cookie);
            if (random_below(4) == 0)
                r = with_flags(r, FLAG_ACK | FLAG_PSH);
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else if (kind < 72) begin
            if (random_below(2) == 0)
                r = fresh_request(tenant, FLAG_ACK);
            else
                r = with_flags(done_syns[random_below(done_syns.size())].req, FLAG_ACK);
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else if (kind < 77) begin
            r = done_syns[random_below(done_syns.size())].req;
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else if (kind < 81) begin
            r = fresh_request(tenant, FLAG_SYN);
            void'(push_request(r, MODE_LOOSE, 1, 0, 1));
            void'(push_request(r, MODE_LOOSE, 1, 0));
        end else if (kind < 88) begin
            logic [7:0] bad[8];
            bad = '{FLAG_SYN | FLAG_ACK, FLAG_RST, FLAG_FIN, 8'h00, FLAG_SYN | FLAG_FIN, FLAG_ACK | FLAG_RST,
                    FLAG_SYN | FLAG_RST, 8'hff};
            void'(push_request(fresh_request(tenant, bad[random_below(8)]), MODE_LOOSE, 1, 0));
        end else begin
            r = fresh_request(tenant, FLAG_SYN | (8'($urandom) & (FLAG_PSH | FLAG_URG | FLAG_ECE | FLAG_CWR)));
            void'(push_request(r, MODE_LOOSE, 1, 0, 1));
        end
    endtask

    task automatic test_random();
        int cycles, requests, cookies, drops;
        if (!$value$plusargs("requests=%d", requests))
            requests = 2000;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2000;
        ready_rule_on = 0;
        add_limits(1, 1023, 8191, 0);
        add_limits(2, 2, 8191, 0);
        add_limits(3, 0, 8191, 0);
        add_limits(4, 1023, 40, 0);
        bring_up();

        // SYNs of random tuples, one a cycle
        for (int i = 0; i < requests; i++)
            void'(push_request(fresh_request(1, FLAG_SYN), MODE_LOOSE, 1, 0));
        window_start = cycle + 300;
        window_end = cycle + requests - 50;
        wait_until(window_end + 1);
        $display("FIGURE random_flood_per_kcycle %0d", window_cookies * 1000 / (window_end - window_start));
        $display("random SYN flood: %0d of %0d requests shed", reason_count[REASON_SHED], requests);
        drain();

        // every kind of request
        for (int i = 0; i < cycles; i++) begin
            while (send_queue.size() >= 2)
                @(posedge clk);
            push_random_item();
            @(posedge clk);
        end
        drain();
        for (int s = 0; s < SHARDS; s++) begin
            cookies = syn_cookies[s][4];
            drops = syn_token_drops[s][4];
            if (cookies != min_int(40, cookies + drops))
                report_error($sformatf("shard %0d: tenant 4 got %0d cookies and %0d token drops with a burst of 40",
                                       s, cookies, drops));
        end
        $display("req_ready low in %0d cycles", ready_low_count);
    endtask

    // One flooded shard

    task automatic test_hot_shard();
        int requests, others;
        if (!$value$plusargs("requests=%d", requests))
            requests = 2500;
        add_limits(1, 1023, 8191, 0);
        bring_up();
        hot_shard = random_below(SHARDS);
        for (int i = 0; i < requests; i++)
            void'(push_request(fresh_request(0, FLAG_SYN, hot_shard), MODE_LOOSE, 1, 0));
        window_shard = hot_shard;
        window_start = cycle + 300;
        window_end = cycle + requests - 50;
        wait_until(window_end + 1);
        $display("FIGURE shard_per_kcycle %0d", window_answered * 1000 / (window_end - window_start));
        drain();
        others = 0;
        for (int i = 0; i < requests; i++) begin
            if (i % 4 != 3)
                void'(push_request(fresh_request(0, FLAG_SYN, hot_shard), MODE_LOOSE, 1, 0));
            else begin
                void'(push_request(fresh_request(1, FLAG_SYN, (hot_shard + 1 + others % 7) % SHARDS),
                                   MODE_LOOSE, 0, 0));
                others++;
            end
        end
        drain();
        $display("FIGURE hot_others_latency_max %0d", other_latency_max);
        $display("req_ready low in %0d cycles", ready_low_count);
    endtask

    // Latency without contention

    task automatic timed_request(request_t r, int parity, int reason, output verdict_t v, input string what);
        int tag, at;
        while (pending.size() > 0 || send_queue.size() > 0)
            @(posedge clk);
        wait_cycles(12);
        at = cycle + 2;
        if ((at & 1) != parity)
            at++;
        tag = push_request(r, MODE_EXACT, 0, 1, 0, at);
        wait_verdict(tag, v);
        if (ver_reason(v) != reason)
            report_error($sformatf("%s: reason %0d, expected %0d", what, ver_reason(v), reason));
    endtask

    task automatic test_latency();
        request_t r, syn;
        verdict_t v;
        add_limits(1, 100, 1000, 0);
        add_limits(2, 0, 1000, 0);
        bring_up();
        latency_run = 1;
        for (int s = 0; s < SHARDS; s++)
            for (int parity = 0; parity < 2; parity++) begin
                timed_request(fresh_request(0, FLAG_SYN, s), parity, REASON_TOKENS, v, "token drop");
                timed_request(fresh_request(1, FLAG_SYN | FLAG_ACK, s), parity, REASON_BAD_FLAGS, v, "bad flags");
                syn = fresh_in_clean_set(1, FLAG_SYN, s);
                timed_request(syn, parity, REASON_INSERTED, v, "insert");
                timed_request(ack_for(syn, ver_isn(v)), parity, REASON_TABLE, v, "table admit");
                syn = fresh_request(2, FLAG_SYN, s);
                timed_request(syn, parity, REASON_STATELESS, v, "stateless");
                timed_request(ack_for(syn, ver_isn(v)), parity, REASON_VERIFIED, v, "cookie admit");
                timed_request(fresh_request(2, FLAG_ACK, s), parity, REASON_FAILED, v, "cookie fail");
                syn = fresh_in_clean_set(1, FLAG_SYN, s);
                timed_request(syn, parity, REASON_INSERTED, v, "insert");
                timed_request(syn, parity, REASON_STATELESS, v, "retransmission");
            end
        latency_run = 0;
        $display("FIGURE latency_max %0d", latency_plain_max);
        $display("FIGURE mac_latency_max %0d", latency_mac_max);
        for (int reason = 0; reason < 9; reason++)
            if (latency_by_reason[reason] > 0)
                $display("longest latency of reason %0d: %0d cycles", reason, latency_by_reason[reason]);
    endtask

    // Handshakes

    task automatic test_handshake();
        request_t a, b, b2, c, d, e, f, g, x, v1, w1, w2, w3, w4, p1, q1, r1, base, other;
        request_t m1, n1, spoof;
        verdict_t va, vb, vb2, vc, vd, v, vm, vn, vv, vw1, vw3, vp, vq, vbase;
        logic [31:0] bogus;
        logic [15:0] mss_values[10];
        logic [15:0] mss_expected[10];
        int tags[$], shard, set;
        secret_state_t state;

        add_limits(1, 50, 500, 0);
        add_limits(2, 0, 500, 0);
        add_limits(3, 1, 500, 0);
        add_limits(4, 50, 2, 0);
        add_limits(5, 50, 500, 0);
        add_limits(6, 1023, 8191, 0);
        add_limits(7, 1, 500, 0);
        add_limits(8, 1023, 0, 0);
        bring_up();

        // SYN then ACK, admitted from the table
        a = fresh_in_clean_set(1, FLAG_SYN, 0);
        expect_reason(a, REASON_INSERTED, va, "first SYN");
        expect_reason(ack_for(a, ver_isn(va)), REASON_TABLE, v, "ACK of a stored SYN");
        expect_reason(ack_for(a, ver_isn(va)), REASON_VERIFIED, v, "second ACK after the entry was freed");

        // Generation without a secret
        state = secret_history[1][secret_history[1].size() - 1];
        d = fresh_request(2, FLAG_SYN, 1);
        bogus = make_cookie(d, 128'b0, !generation_of(state, gen_offset), 16'd0);
        expect_reason(ack_for(d, bogus), REASON_FAILED, v, "cookie under the cleared secret");
        bogus = make_cookie(d, state.current, !generation_of(state, gen_offset), 16'd0);
        expect_reason(ack_for(d, bogus), REASON_FAILED, v, "cookie with the generation of no valid secret");

        // Retransmitted SYN
        b = fresh_in_clean_set(1, FLAG_SYN, 2);
        expect_reason(b, REASON_INSERTED, vb, "SYN before its retransmission");
        expect_reason(b, REASON_STATELESS, v, "retransmitted SYN");
        if (ver_isn(v) != ver_isn(vb))
            report_error("a retransmission with the same options must get the same cookie");
        b2 = b;
        b2[410:395] = (req_mss(b) >= 16'd1460) ? 16'd600 : 16'd1460;
        b2[415] = !req_sack(b);
        expect_reason(b2, REASON_STATELESS, vb2, "retransmitted SYN with other options");
        if (ver_isn(vb2) == ver_isn(vb))
            report_error("a retransmission with other options returned the stored ISN");
        expect_reason(ack_for(b, ver_isn(vb2)), REASON_VERIFIED, v, "ACK with another ISN than the stored one");
        expect_reason(ack_for(b, ver_isn(vb)), REASON_TABLE, v, "ACK of the stored ISN after a retransmission");

        // Wrong ISN
        c = fresh_in_clean_set(1, FLAG_SYN, 3);
        expect_reason(c, REASON_INSERTED, vc, "SYN");
        expect_reason(ack_for(c, ver_isn(vc) + 32'd1), REASON_FAILED, v, "ACK with a wrong ISN");
        expect_reason(ack_for(c, ver_isn(vc)), REASON_TABLE, v, "ACK after a wrong one");

        // Stateless SYN then ACK
        d = fresh_request(2, FLAG_SYN, 4);
        expect_reason(d, REASON_STATELESS, vd, "stateless SYN");
        expect_reason(ack_for(d, ver_isn(vd)), REASON_VERIFIED, v, "ACK of a stateless SYN");

        // Keys in flight
        e = fresh_in_clean_set(1, FLAG_SYN, 5);
        tags.delete();
        tags.push_back(push_request(e, MODE_EXACT));
        tags.push_back(push_request(e, MODE_EXACT));
        // The ACK's cookie names the current secret and slot and has a wrong MAC, so that it waits for an
        // engine. A cookie that names neither would be dropped at decide and free its key there.
        state = secret_history[6][secret_history[6].size() - 1];
        f = fresh_request(2, FLAG_ACK, 6);
        f = ack_for(f, make_cookie(f, state.current, generation_of(state, gen_offset), 16'd0) ^ 32'd1);
        tags.push_back(push_request(f, MODE_EXACT));
        tags.push_back(push_request(f, MODE_EXACT));
        g = fresh_in_clean_set(1, FLAG_SYN, 7);
        tags.push_back(push_request(g, MODE_EXACT));
        tags.push_back(push_request(with_flags(g, FLAG_ACK), MODE_EXACT));
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != ((i % 2 == 1) ? REASON_IN_FLIGHT : (i == 2) ? REASON_FAILED : REASON_INSERTED))
                report_error($sformatf("back-to-back request %0d: reason %0d", i, ver_reason(v)));
        end
        wait_cycles(8);

        // Keys freed one slot ahead
        // Each pair is accepted on consecutive edges, so the bad-flags request reads its set at the decide
        // edge of the request ahead. That request gives its key back there unless it goes on to a MAC.
        begin
            request_t stored, lead[4];
            verdict_t vs;
            int lead_reason[4], follow_reason[4], pair[2], accepts[2], start;
            string names[4];
            stored = fresh_in_clean_set(1, FLAG_SYN, 0);
            expect_reason(stored, REASON_INSERTED, vs, "SYN for a table admit");
            state = secret_history[2][secret_history[2].size() - 1];
            lead[0] = fresh_request(8, FLAG_SYN, 1);
            lead[1] = ack_for(stored, ver_isn(vs));
            lead[2] = fresh_request(2, FLAG_ACK, 2);
            lead[2] = ack_for(lead[2], make_cookie(lead[2], state.current, generation_of(state, gen_offset), 16'd2));
            lead[3] = fresh_in_clean_set(1, FLAG_SYN, 3);
            names = '{"SYN out of tokens", "table admit", "cookie of a stale slot", "SYN with a MAC"};
            lead_reason = '{REASON_TOKENS, REASON_TABLE, REASON_FAILED, REASON_INSERTED};
            follow_reason = '{REASON_BAD_FLAGS, REASON_BAD_FLAGS, REASON_BAD_FLAGS, REASON_IN_FLIGHT};
            foreach (lead[i]) begin
                start = cycle + 4;
                pair[0] = push_request(lead[i], MODE_EXACT, 0, 1, 0, start);
                pair[1] = push_request(with_flags(lead[i], FLAG_FIN), MODE_EXACT, 0, 1, 0, start);
                foreach (pair[n]) begin
                    wait_verdict(pair[n], v);
                    accepts[n] = last_accept;
                    if (ver_reason(v) != ((n == 0) ? lead_reason[i] : follow_reason[i]))
                        report_error($sformatf("%s one edge behind a %s: reason %0d, expected %0d",
                                               (n == 0) ? "request" : "bad-flags request", names[i], ver_reason(v),
                                               (n == 0) ? lead_reason[i] : follow_reason[i]));
                end
                if (accepts[1] != accepts[0] + 1)
                    report_error($sformatf("bench: the pair behind a %s was accepted %0d edges apart", names[i],
                                           accepts[1] - accepts[0]));
                wait_cycles(8);
            end
        end

        // Keys freed by a second pass or a MAC compare
        // A bad-flags request follows an inserted SYN, a retransmitted SYN, an ACK that verifies and one
        // that fails its MAC, at ten offsets that move its compare edge across the edge at which the
        // request ahead frees the key. The model judges each from the two verdicts. For every kind some
        // follower must read its set at that edge, and some must still be dropped.
        begin
            request_t stored, stateless, lead;
            verdict_t vs;
            logic [31:0] cookie;
            int pair[2], seen[2], gap, start, first_offset[4], freed[4], held[4];
            string names[4];
            stored = fresh_in_clean_set(6, FLAG_SYN, 1);
            expect_reason(stored, REASON_INSERTED, vs, "SYN for the retransmissions");
            stateless = fresh_request(2, FLAG_SYN, 1);
            expect_reason(stateless, REASON_STATELESS, vs, "SYN for the cookie ACKs");
            cookie = ver_isn(vs);
            names = '{"second pass", "retransmitted SYN", "cookie admit", "MAC failure"};
            first_offset = '{22, 18, 18, 18};
            foreach (names[kind]) begin
                freed[kind] = 0;
                held[kind] = 0;
                for (int offset = 0; offset < 10; offset++) begin
                    case (kind)
                        0: lead = fresh_in_clean_set(6, FLAG_SYN, 1);
                        1: lead = stored;
                        2: lead = ack_for(stateless, cookie);
                        default: lead = ack_for(stateless, cookie ^ 32'd1);
                    endcase
                    start = cycle + 4;
                    pair[0] = push_request(lead, MODE_EXACT, 0, 1, 0, start);
                    pair[1] = push_request(with_flags(lead, FLAG_FIN), MODE_EXACT, 0, 1, 0,
                                           start + first_offset[kind] + offset);
                    foreach (pair[n]) begin
                        wait_verdict(pair[n], v);
                        seen[n] = last_seen;
                    end
                    gap = seen[1] - seen[0];
                    if (gap == 2)
                        freed[kind]++;
                    if (gap <= 0)
                        held[kind]++;
                    wait_cycles(8);
                end
                if (freed[kind] == 0 || held[kind] == 0)
                    report_error($sformatf("bench: behind a %s, %0d followers read at its free edge and %0d before it",
                                           names[kind], freed[kind], held[kind]));
            end
        end

        // Token bucket without refill
        expect_reason(fresh_in_clean_set(4, FLAG_SYN, 1), REASON_INSERTED, v, "first token");
        expect_reason(fresh_in_clean_set(4, FLAG_SYN, 1), REASON_INSERTED, v, "second token");
        expect_reason(fresh_in_clean_set(4, FLAG_SYN, 1), REASON_TOKENS, v, "no token left");
        expect_reason(fresh_in_clean_set(4, FLAG_SYN, 2), REASON_INSERTED, v, "token of another shard");

        // Flags
        begin
            logic [7:0] bad[9];
            bad = '{FLAG_SYN | FLAG_ACK, FLAG_RST, FLAG_FIN, 8'h00, FLAG_SYN | FLAG_FIN, FLAG_ACK | FLAG_RST,
                    FLAG_SYN | FLAG_RST, FLAG_ACK | FLAG_FIN, FLAG_FIN | FLAG_PSH};
            foreach (bad[i])
                expect_reason(fresh_request(1, bad[i], i % SHARDS), REASON_BAD_FLAGS, v, "bad flags");
        end
        d = fresh_request(2, FLAG_SYN | FLAG_PSH | FLAG_URG | FLAG_ECE | FLAG_CWR, 3);
        expect_reason(d, REASON_STATELESS, vd, "SYN with other flags set");
        expect_reason(with_flags(ack_for(d, ver_isn(vd)), FLAG_ACK | FLAG_PSH | FLAG_URG), REASON_VERIFIED, v,
                      "ACK with other flags set");

        // IPv4 upper address bits
        do
            x = fresh_in_clean_set(1, FLAG_SYN, 4);
        while (req_v6(x));
        other = x;
        x[162:67] = random_block();
        x[290:195] = random_block();
        other[162:67] = '0;
        other[290:195] = '0;
        expect_reason(x, REASON_INSERTED, v, "IPv4 SYN with upper address bits set");
        expect_reason(ack_for(other, ver_isn(v)), REASON_TABLE, v, "IPv4 ACK with the upper bits clear");

        // MSS codes of the cookie
        mss_values = '{16'd0, 16'd535, 16'd536, 16'd1219, 16'd1220, 16'd1439, 16'd1440, 16'd1459, 16'd1460,
                       16'd65535};
        mss_expected = '{16'd536, 16'd536, 16'd536, 16'd536, 16'd1220, 16'd1220, 16'd1440, 16'd1440, 16'd1460,
                         16'd1460};
        foreach (mss_values[i]) begin
            d = fresh_request(2, FLAG_SYN, i % SHARDS);
            d[410:395] = mss_values[i];
            d[415] = i[0];
            expect_reason(d, REASON_STATELESS, vd, "SYN for an MSS code");
            expect_reason(ack_for(d, ver_isn(vd)), REASON_VERIFIED, v, "ACK for an MSS code");
            if (ver_mss(v) != mss_expected[i] || ver_sack(v) != i[0] || ver_wscale(v) != 4'd0)
                report_error($sformatf("MSS %0d came back from its cookie as %0d", mss_values[i], ver_mss(v)));
        end

        // Colliding tuples
        v1 = fresh_in_clean_set(1, FLAG_SYN, 5);
        shard = shard_of(v1);
        set = set_of(v1);
        expect_reason(v1, REASON_INSERTED, vv, "stored SYN");
        w1 = same_set_request(v1, 1, shard, set);
        expect_reason(w1, REASON_INSERTED, vw1, "SYN of the same set");
        w2 = same_set_request(v1, 5, shard, set);
        expect_reason(ack_for(w2, ver_isn(vv)), REASON_FAILED, v, "ACK of another tuple with the stored ISN");
        w3 = same_set_request(v1, 5, shard, set);
        expect_reason(w3, REASON_INSERTED, vw3, "attacker's own SYN");
        w4 = same_set_request(v1, 5, shard, set);
        expect_reason(ack_for(w4, ver_isn(vw3)), REASON_FAILED, v, "spoofed ACK with the attacker's own ISN");
        if (ver_isn(vw1) == ver_isn(vv) || ver_isn(vw3) == ver_isn(vv))
            report_error("a tuple of the same set got the stored ISN");
        expect_reason(ack_for(v1, ver_isn(vv)), REASON_TABLE, v, "ACK of the stored entry");
        expect_reason(ack_for(w1, ver_isn(vw1)), REASON_TABLE, v, "ACK of the second entry");

        // Eviction from a full set
        base = fresh_in_clean_set(5, FLAG_SYN, 6);
        shard = shard_of(base);
        set = set_of(base);
        expect_reason(base, REASON_INSERTED, vbase, "first entry of the set");
        for (int n = 0; n < 3; n++)
            expect_reason(same_set_request(base, 1, shard, set), REASON_INSERTED, v, "entry of the set");
        other = same_set_request(base, 1, shard, set);
        expect_reason(other, REASON_INSERTED, v, "SYN into a full set");
        expect_reason(ack_for(other, ver_isn(v)), REASON_TABLE, v, "ACK of the new entry");
        expect_reason(ack_for(base, ver_isn(vbase)), REASON_VERIFIED, v, "ACK of the evicted entry");

        // Replacement at quota
        p1 = fresh_in_clean_set(3, FLAG_SYN, 7);
        shard = shard_of(p1);
        set = set_of(p1);
        expect_reason(p1, REASON_INSERTED, vp, "SYN up to the quota");
        q1 = same_set_request(p1, 3, shard, set);
        expect_reason(q1, REASON_INSERTED, vq, "SYN at quota with an own entry in the set");
        r1 = fresh_in_clean_set(3, FLAG_SYN, 7);
        expect_reason(r1, REASON_STATELESS, v, "SYN at quota without an own entry");
        expect_reason(ack_for(p1, ver_isn(vp)), REASON_VERIFIED, v, "ACK of the replaced entry");
        expect_reason(ack_for(q1, ver_isn(vq)), REASON_TABLE, v, "ACK of the replacing entry");
        expect_reason(r1, REASON_INSERTED, v, "SYN after the count was returned");

        // Sets that differ in one address bit
        // For every bit of the set number, each shard fills two sets whose numbers differ only in that bit,
        // and all eight entries must then be admitted from the table.
        begin
            request_t pair_syn[$];
            logic [31:0] pair_isn[$];
            int pair_tags[$], low_set, start;
            for (int address_bit = 0; address_bit < 8; address_bit++)
                for (int s = 0; s < SHARDS; s++) begin
                    low_set = clean_set_pair(s, address_bit);
                    other = fresh_request(6, FLAG_SYN, s);
                    for (int n = 0; n < 8; n++)
                        pair_syn.push_back(same_set_request(other, 6, s, (n < 4) ? low_set : low_set ^ (1 << address_bit)));
                end

            // Each shard gets a SYN every MAC_GAP cycles, a little below the rate of its engines.
            start = cycle + 4;
            for (int step = 0; step < 64; step++)
                for (int s = 0; s < SHARDS; s++)
                    pair_tags.push_back(push_request(pair_syn[((step / 8) * SHARDS + s) * 8 + step % 8], MODE_EXACT,
                                                     0, 1, 0, start + MAC_GAP * step));
            foreach (pair_tags[i]) begin
                wait_verdict(pair_tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d, entry %0d of address bit %0d: reason %0d", i % SHARDS,
                                           (i / SHARDS) % 8, i / (8 * SHARDS), ver_reason(v)));
                pair_isn.push_back(ver_isn(v));
            end
            pair_tags.delete();
            for (int step = 0; step < 64; step++)
                for (int s = 0; s < SHARDS; s++) begin
                    int i;
                    i = step * SHARDS + s;
                    pair_tags.push_back(push_request(ack_for(pair_syn[((step / 8) * SHARDS + s) * 8 + step % 8],
                                                             pair_isn[i]), MODE_EXACT));
                end
            foreach (pair_tags[i]) begin
                wait_verdict(pair_tags[i], v);
                if (ver_reason(v) != REASON_TABLE)
                    report_error($sformatf("shard %0d, ACK of entry %0d of address bit %0d: reason %0d", i % SHARDS,
                                           (i / SHARDS) % 8, i / (8 * SHARDS), ver_reason(v)));
            end
        end

        // Replacement at quota in every way
        // Tenant 7 has quota 1 and holds one entry of a full set, in way 0 to 3 in turn. Its next SYN into
        // the set must replace that entry and leave the other three in place.
        for (int way = 0; way < 4; way++) begin
            request_t fill[SHARDS][4], again[SHARDS];
            logic [31:0] fill_isn[SHARDS][4], again_isn[SHARDS];
            int tags[$], start, expected;
            for (int s = 0; s < SHARDS; s++) begin
                fill[s][0] = fresh_in_clean_set((way == 0) ? 7 : 6, FLAG_SYN, s);
                set = set_of(fill[s][0]);
                for (int n = 1; n < 4; n++)
                    fill[s][n] = same_set_request(fill[s][0], (n == way) ? 7 : 6, s, set);
                again[s] = same_set_request(fill[s][0], 7, s, set);
            end
            start = cycle + 4;
            tags.delete();
            for (int n = 0; n < 4; n++)
                for (int s = 0; s < SHARDS; s++)
                    tags.push_back(push_request(fill[s][n], MODE_EXACT, 0, 1, 0, start + MAC_GAP * n));
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d, way %0d before the replacement: reason %0d", i % SHARDS,
                                           i / SHARDS, ver_reason(v)));
                fill_isn[i % SHARDS][i / SHARDS] = ver_isn(v);
            end
            tags.delete();
            for (int s = 0; s < SHARDS; s++)
                tags.push_back(push_request(again[s], MODE_EXACT));
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d: SYN at quota with its own entry in way %0d got reason %0d", i,
                                           way, ver_reason(v)));
                again_isn[i] = ver_isn(v);
            end
            tags.delete();
            for (int n = 0; n < 5; n++)
                for (int s = 0; s < SHARDS; s++)
                    tags.push_back(push_request((n < 4) ? ack_for(fill[s][n], fill_isn[s][n])
                                                        : ack_for(again[s], again_isn[s]), MODE_EXACT));
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                expected = (i / SHARDS == way) ? REASON_VERIFIED : REASON_TABLE;
                if (ver_reason(v) != expected)
                    report_error($sformatf("shard %0d, replacement in way %0d: ACK of %s %0d got reason %0d", i % SHARDS,
                                           way, (i / SHARDS < 4) ? "way" : "the new entry, step", i / SHARDS,
                                           ver_reason(v)));
            end
        end

        // Secret rotation
        m1 = fresh_request(2, FLAG_SYN, 0);
        expect_reason(m1, REASON_STATELESS, vm, "SYN before a rotation");
        void'(send_secret(1, 0, random_block()));
        ring_settle();
        n1 = fresh_request(2, FLAG_SYN, 0);
        expect_reason(n1, REASON_STATELESS, vn, "SYN after a rotation");
        if (ver_isn(vn)[29] == ver_isn(vm)[29])
            report_error("the generation bit did not change with the secret");
        expect_reason(ack_for(m1, ver_isn(vm)), REASON_VERIFIED, v, "ACK under the previous secret");
        void'(send_secret(1, 0, random_block()));
        ring_settle();
        expect_reason(ack_for(m1, ver_isn(vm)), REASON_FAILED, v, "ACK two rotations later");
        expect_reason(ack_for(n1, ver_isn(vn)), REASON_VERIFIED, v, "ACK one rotation later");

        // Cookies at high slot numbers
        // A tick in every cycle and a slot in every tick take the slot counters past 16,384 in 15 us, so
        // that the previous slot has bit 14 set. With slots of 250 cycles, an ACK in the slot after its SYN
        // must then verify in every shard. The model does not follow the slot counter through this, so the
        // requests are probes with their outcomes checked here.
        void'(send_config(1, 0, 0, 1));
        ring_settle();
        wait_cycles(16600);
        void'(send_config(1, 0, 2, 250));
        ring_settle();
        begin
            request_t early[SHARDS], late[SHARDS];
            logic [31:0] early_isn[SHARDS];
            bit moved[SHARDS];
            int tags[$], ack_tags[$], ack_shards[$];
            for (int s = 0; s < SHARDS; s++) begin
                early[s] = fresh_request(2, FLAG_SYN, s);
                tags.push_back(push_request(early[s], MODE_PROBE));
                moved[s] = 0;
            end
            foreach (tags[s]) begin
                wait_verdict(tags[s], v);
                if (ver_reason(v) != REASON_STATELESS)
                    report_error($sformatf("shard %0d: SYN at a high slot number got reason %0d", s, ver_reason(v)));
                early_isn[s] = ver_isn(v);
            end

            // SYNs until each shard's cookies carry the next slot
            for (int round = 0; round < 12; round++) begin
                tags.delete();
                for (int s = 0; s < SHARDS; s++)
                    if (!moved[s]) begin
                        late[s] = fresh_request(2, FLAG_SYN, s);
                        tags.push_back(push_request(late[s], MODE_PROBE));
                    end else
                        tags.push_back(-1);
                foreach (tags[s]) begin
                    if (tags[s] < 0)
                        continue;
                    wait_verdict(tags[s], v);
                    if (ver_reason(v) != REASON_STATELESS)
                        report_error($sformatf("shard %0d: SYN at a high slot number got reason %0d", s,
                                               ver_reason(v)));
                    if (ver_isn(v)[31:30] != early_isn[s][31:30]) begin
                        moved[s] = 1;
                        ack_tags.push_back(push_request(ack_for(early[s], early_isn[s]), MODE_PROBE));
                        ack_tags.push_back(push_request(ack_for(late[s], ver_isn(v)), MODE_PROBE));
                        ack_shards.push_back(s);
                    end
                end
            end
            foreach (moved[s])
                if (!moved[s])
                    report_error($sformatf("shard %0d: the cookie slot did not move in 12 rounds", s));
            foreach (ack_tags[i]) begin
                wait_verdict(ack_tags[i], v);
                if (ver_reason(v) != REASON_VERIFIED)
                    report_error($sformatf("shard %0d: ACK at a high slot number, in the %s slot, got reason %0d",
                                           ack_shards[i / 2], (i % 2 == 0) ? "previous" : "current", ver_reason(v)));
            end
        end
    endtask

    // Quota and eviction

    task automatic test_quota();
        request_t base, r;
        verdict_t v;
        int shard, set, tenants[3], quotas[3];
        longint unsigned keys[$];
        longint unsigned key;
        stored_t stored;
        int flood_tags[$], flood_answered;
        tenants = '{11, 12, 13};
        quotas = '{3, 4, 4};
        foreach (tenants[i])
            add_limits(tenants[i], quotas[i], 8191, 0);
        add_limits(14, 0, 8191, 0);
        add_limits(188, 0, 1, 0);
        add_limits(700, 2, 3, 0);
        add_limits(701, 1, 8191, 0);
        add_limits(15, 4, 8191, 0);
        add_limits(16, 1023, 8191, 0);
        add_limits(36, 1, 8191, 0);
        add_limits(38, 1023, 8191, 0);
        add_limits(40, 1023, 8191, 0);
        add_limits(200, 1023, 8191, 0);
        add_limits(201, 1023, 8191, 0);
        add_limits(300, 1023, 8191, 0);

        // No walk visit falls due before the last step, so a skipped slot in the streams below belongs to
        // the operation under test.
        add_config(3, 65535);
        bring_up();
        shard = random_below(SHARDS);

        // Tenant 11 at quota
        base = fresh_in_clean_set(11, FLAG_SYN, shard);
        set = set_of(base);
        expect_reason(base, REASON_INSERTED, v, "first entry");
        expect_reason(fresh_in_clean_set(11, FLAG_SYN, shard), REASON_INSERTED, v, "second entry");
        expect_reason(fresh_in_clean_set(11, FLAG_SYN, shard), REASON_INSERTED, v, "third entry");
        expect_reason(fresh_in_clean_set(11, FLAG_SYN, shard), REASON_STATELESS, v, "SYN over quota");

        // Flood of one set
        for (int i = 0; i < 60; i++) begin
            r = same_set_request(base, tenants[i % 3], shard, set);
            void'(push_request(r, MODE_LOOSE, 1, 0, 1));
        end
        drain();
        wait_cycles(200);

        // The ACKs go one MAC time (MAC_GAP cycles) apart, so that none of them is shed.
        keys.delete();
        if (stored_by_key.first(key))
            do
                keys.push_back(key);
            while (stored_by_key.next(key));
        foreach (keys[i]) begin
            stored = stored_by_key[keys[i]];
            void'(push_request(ack_for(stored.req, stored.isn), MODE_LOOSE, 0, 0));
            wait_cycles(MAC_GAP);
        end
        drain();
        if (stored_by_key.size() > 0)
            report_error($sformatf("%0d entries were not freed by their ACKs", stored_by_key.size()));
        wait_cycles(200);

        // Quota again after the flood
        foreach (tenants[i]) begin
            tenant_count[shard][tenants[i]] = 0;
            tenant_dirty[shard][tenants[i]] = 0;
        end
        foreach (tenants[i]) begin
            for (int n = 0; n < quotas[i]; n++)
                expect_reason(fresh_in_clean_set(tenants[i], FLAG_SYN, shard), REASON_INSERTED, v,
                              $sformatf("tenant %0d insert %0d after the flood", tenants[i], n));
            expect_reason(fresh_in_clean_set(tenants[i], FLAG_SYN, shard), REASON_STATELESS, v,
                          $sformatf("tenant %0d over quota after the flood", tenants[i]));
        end
        $display("flood of one set: %0d inserted, %0d stateless, %0d in flight, %0d shed",
                 reason_count[REASON_INSERTED], reason_count[REASON_STATELESS], reason_count[REASON_IN_FLIGHT],
                 reason_count[REASON_SHED]);

        // Tenant 14 has quota 0
        // Each shard gets a SYN every third cycle, faster than its engines answer, so its message buffers
        // fill and the top sheds the rest. None of them may insert, and at least 8 * (ENGINES + 1) must be
        // answered.
        for (int s = 0; s < SHARDS; s++) begin
            flood_tags.delete();
            for (int i = 0; i < 48; i++)
                flood_tags.push_back(push_request(fresh_request(14, FLAG_SYN, s), MODE_LOOSE, 1, 1, 0,
                                                  cycle + 3 * i));
            flood_answered = 0;
            foreach (flood_tags[i]) begin
                wait_verdict(flood_tags[i], v);
                if (ver_reason(v) == REASON_STATELESS)
                    flood_answered++;
                else if (ver_reason(v) != REASON_SHED)
                    report_error($sformatf("shard %0d: SYN of a tenant with quota 0 got reason %0d", s,
                                           ver_reason(v)));
            end
            if (flood_answered < 8 * (ENGINES + 1))
                report_error($sformatf("shard %0d: only %0d of the quota 0 flood answered", s, flood_answered));
        end

        // Tenants of the second tenant SRAM
        // Tenants 188, 700 and 701 share one word address, 700 and 701 share a word, and each must keep
        // its own count and bucket.
        for (int s = 0; s < SHARDS; s++) begin
            request_t first, single;
            verdict_t v_first, v_single;
            first = fresh_in_clean_set(700, FLAG_SYN, s);
            expect_reason(first, REASON_INSERTED, v_first, "tenant 700, first entry");
            expect_reason(fresh_request(188, FLAG_SYN, s), REASON_STATELESS, v, "tenant 188, its one token");
            expect_reason(fresh_request(188, FLAG_SYN, s), REASON_TOKENS, v, "tenant 188 out of tokens");
            expect_reason(fresh_in_clean_set(700, FLAG_SYN, s), REASON_INSERTED, v, "tenant 700, second entry");
            expect_reason(fresh_in_clean_set(700, FLAG_SYN, s), REASON_STATELESS, v, "tenant 700 at quota");
            expect_reason(fresh_request(700, FLAG_SYN, s), REASON_TOKENS, v, "tenant 700 out of tokens");
            single = fresh_in_clean_set(701, FLAG_SYN, s);
            expect_reason(single, REASON_INSERTED, v_single, "tenant 701, its one entry");
            expect_reason(fresh_in_clean_set(701, FLAG_SYN, s), REASON_STATELESS, v, "tenant 701 at quota");
            expect_reason(ack_for(single, ver_isn(v_single)), REASON_TABLE, v, "ACK of tenant 701");
            expect_reason(fresh_in_clean_set(701, FLAG_SYN, s), REASON_INSERTED, v, "tenant 701 after its ACK");
            expect_reason(ack_for(first, ver_isn(v_first)), REASON_TABLE, v, "ACK of tenant 700");
        end

        // Limits of the second tenant SRAM in traffic
        bg_tenants = '{14};
        start_background(60, -1);
        wait_cycles(100);
        void'(send_limits(1, 0, 900, 0, 4, 0));
        void'(send_limits(1, 0, 1023, 1, 8191, 0));
        ring_settle();
        stop_background();
        drain();
        for (int s = 0; s < SHARDS; s++) begin
            expect_reason(fresh_request(900, FLAG_SYN, s), REASON_STATELESS, v, "tenant 900 after its limits write");
            expect_reason(fresh_in_clean_set(1023, FLAG_SYN, s), REASON_INSERTED, v,
                          "tenant 1023 after its limits write");
            expect_reason(fresh_in_clean_set(1023, FLAG_SYN, s), REASON_STATELESS, v, "tenant 1023 at quota");
        end

        // Decrement behind a stream of table admits
        // Every pass of the stream writes a tenant word, so the decrement that the eviction of a tenant 15
        // entry queues finds no free write cycle. It must take a skipped slot within 64 slots, before the
        // SYNs of tenant 15 near the end of the stream read the count. A skipped slot makes the top shed
        // the request behind it, which the admits allow.
        begin
            request_t full, syn;
            request_t stored[$];
            logic [31:0] isn[$];
            int other, set, at, probe;
            other = (shard + 1) % SHARDS;
            full = fresh_in_clean_set(15, FLAG_SYN, other);
            set = set_of(full);
            flood_tags.delete();
            for (int n = 0; n < 4; n++)
                flood_tags.push_back(push_request((n == 0) ? full : same_set_request(full, 15, other, set),
                                                  MODE_EXACT, 0, 1, 0, cycle + MAC_GAP * n));
            for (int n = 0; n < 120; n++) begin
                syn = fresh_in_clean_set(16, FLAG_SYN, other);
                stored.push_back(syn);
                flood_tags.push_back(push_request(syn, MODE_EXACT, 0, 1, 0, cycle + MAC_GAP * (n + 4)));
            end
            foreach (flood_tags[i]) begin
                wait_verdict(flood_tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("entry %0d before the stream of admits: reason %0d", i, ver_reason(v)));
                if (i >= 4)
                    isn.push_back(ver_isn(v));
            end
            wait_cycles(20);
            flood_tags.delete();
            at = cycle + 4;
            foreach (stored[n]) begin
                if (n == 8)
                    syn = same_set_request(full, 16, other, set);
                else if (n == 100 || n == 102 || n == 104)
                    syn = fresh_in_clean_set(15, FLAG_SYN, other);
                else
                    syn = ack_for(stored[n], isn[n]);
                flood_tags.push_back(push_request(syn, (n < 100) ? MODE_EXACT : MODE_LOOSE, n != 8, 1, 0,
                                                  at + 2 * n));
            end
            probe = -1;
            foreach (flood_tags[i]) begin
                wait_verdict(flood_tags[i], v);
                if (i == 8 && ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("SYN that evicts an entry of tenant 15: reason %0d", ver_reason(v)));
                if ((i == 100 || i == 102 || i == 104) && ver_reason(v) != REASON_SHED && probe < 0) begin
                    probe = i;
                    if (ver_reason(v) != REASON_INSERTED)
                        report_error($sformatf("SYN of tenant 15 late in the stream: reason %0d", ver_reason(v)));
                end
            end
            if (probe < 0)
                report_error("every SYN of tenant 15 late in the stream was shed");
        end

        // Evictions while the decrement queue is full
        // Tenant 200 fills 48 sets of a third shard. A request every two cycles then goes to that shard,
        // in groups of four: a SYN of tenant 201 with a new tuple into one of the full sets, which must
        // evict an entry of tenant 200, and then table admits of tenant 300, which holds three entries in
        // each of 48 more sets. The admits write both SRAM groups, so the decrements run only in forced
        // slots and the queue fills. Every SYN of tenant 201 must still be inserted. The shard falls behind
        // the stream and the top may shed, so what follows is judged from the verdicts.
        // A single engine takes 16 cycles a MAC. With a SYN in every eighth or sixteenth cycle the stream
        // waits behind the SYNs and the slots left idle drain the queue, so at ENGINES 1 a group is ten
        // requests and tenant 300 holds three entries in each of 144 sets.
        begin
            request_t fill[$], held[$], stream[$];
            logic [31:0] fill_isn[$], held_isn[$], stream_isn[$];
            int stream_reason[$], target, fill_set, start, tags[$], inserted, shed, admitted, group;
            int owners[3];
            target = (shard + 2) % SHARDS;
            group = (ENGINES == 1) ? 10 : 4;
            for (int n = 0; n < 48; n++) begin
                fill.push_back(fresh_in_clean_set(200, FLAG_SYN, target));
                fill_set = set_of(fill[4 * n]);
                for (int i = 0; i < 3; i++)
                    fill.push_back(same_set_request(fill[4 * n], 200, target, fill_set));
            end
            for (int n = 0; n < 16 * (group - 1); n++) begin
                held.push_back(fresh_in_clean_set(300, FLAG_SYN, target));
                fill_set = set_of(held[3 * n]);
                for (int i = 0; i < 2; i++)
                    held.push_back(same_set_request(held[3 * n], 300, target, fill_set));
            end
            start = cycle + 4;
            foreach (fill[n])
                tags.push_back(push_request(fill[n], MODE_EXACT, 0, 1, 0, start + MAC_GAP * n));
            foreach (held[n])
                tags.push_back(push_request(held[n], MODE_EXACT, 0, 1, 0, start + MAC_GAP * (fill.size() + n)));
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d, entry %0d before the evictions: reason %0d", target, i,
                                           ver_reason(v)));
                if (i < fill.size())
                    fill_isn.push_back(ver_isn(v));
                else
                    held_isn.push_back(ver_isn(v));
            end

            // Stream
            for (int i = 0; i < 48 * group; i++)
                if (i % group == 0)
                    stream.push_back(same_set_request(fill[4 * (i / group)], 201, target,
                                                      set_of(fill[4 * (i / group)])));
                else
                    stream.push_back(ack_for(held[i - i / group - 1], held_isn[i - i / group - 1]));
            wait_cycles(20);
            tags.delete();
            start = cycle + 4;
            foreach (stream[i])
                tags.push_back(push_request(stream[i], MODE_EXACT, 1, 1, 0, start + 2 * i));
            inserted = 0;
            shed = 0;
            admitted = 0;
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                stream_reason.push_back(ver_reason(v));
                stream_isn.push_back(ver_isn(v));
                if (ver_reason(v) == REASON_SHED)
                    shed++;
                else if (i % group == 0 && ver_reason(v) == REASON_INSERTED)
                    inserted++;
                else if (i % group != 0 && ver_reason(v) == REASON_TABLE)
                    admitted++;
                else
                    report_error($sformatf("shard %0d: %s at step %0d of the stream got reason %0d", target,
                                           (i % group == 0) ? "evicting SYN of tenant 201" : "table admit", i,
                                           ver_reason(v)));
            end
            $display("evictions into a full decrement queue: %0d of 48 SYNs inserted, %0d requests shed, %0d admits",
                     inserted, shed, admitted);
            drain();
            wait_cycles(200);

            // Every entry left is admitted once more, so that the three counts must come back to zero. In
            // a set that tenant 201 entered, one ACK of tenant 200 finds its entry evicted and verifies by
            // its cookie instead.
            begin
                int ack_tags[$], ack_set[$], ack_kind[$], verified[48];
                for (int j = 0; j < 48; j++) begin
                    for (int i = 0; i < 4; i++) begin
                        ack_tags.push_back(push_request(ack_for(fill[4 * j + i], fill_isn[4 * j + i]), MODE_PROBE,
                                                        0, 1, 0, cycle + 6 * ack_tags.size()));
                        ack_set.push_back(j);
                        ack_kind.push_back(0);
                    end
                    if (stream_reason[group * j] == REASON_INSERTED) begin
                        ack_tags.push_back(push_request(ack_for(stream[group * j], stream_isn[group * j]),
                                                        MODE_PROBE, 0, 1, 0, cycle + 6 * ack_tags.size()));
                        ack_set.push_back(j);
                        ack_kind.push_back(1);
                    end
                    verified[j] = 0;
                end
                foreach (stream[i])
                    if (i % group != 0 && stream_reason[i] == REASON_SHED) begin
                        ack_tags.push_back(push_request(stream[i], MODE_PROBE, 0, 1, 0, cycle + 6 * ack_tags.size()));
                        ack_set.push_back(-1);
                        ack_kind.push_back(2);
                    end
                foreach (ack_tags[i]) begin
                    wait_verdict(ack_tags[i], v);
                    if (ack_kind[i] == 0 && ver_reason(v) == REASON_VERIFIED)
                        verified[ack_set[i]]++;
                    else if (ver_reason(v) != REASON_TABLE)
                        report_error($sformatf("shard %0d: ACK of a %s entry after the stream got reason %0d", target,
                                               (ack_kind[i] == 0) ? "tenant 200" : (ack_kind[i] == 1) ? "tenant 201" :
                                               "tenant 300", ver_reason(v)));
                end
                foreach (verified[j])
                    if (verified[j] != ((stream_reason[group * j] == REASON_INSERTED) ? 1 : 0))
                        report_error($sformatf("shard %0d: %0d entries of tenant 200 gone from a set that %s",
                                               target, verified[j], (stream_reason[group * j] == REASON_INSERTED) ?
                                               "tenant 201 entered" : "tenant 201 did not enter"));
            end

            // Counts
            // With quota 1, each tenant must insert exactly once more.
            for (int n = 0; n < 48; n++)
                for (int w = 0; w < 4; w++)
                    entry_valid[target][set_of(fill[4 * n])][w] = 0;
            for (int n = 0; n < held.size(); n += 3)
                for (int w = 0; w < 4; w++)
                    entry_valid[target][set_of(held[n])][w] = 0;
            owners = '{200, 201, 300};
            foreach (owners[i]) begin
                tenant_count[target][owners[i]] = 0;
                tenant_dirty[target][owners[i]] = 0;
                void'(send_limits(0, target + 1, owners[i], 1, 8191, 0));
            end
            ring_settle();
            foreach (owners[i]) begin
                expect_reason(fresh_in_clean_set(owners[i], FLAG_SYN, target), REASON_INSERTED, v,
                              $sformatf("tenant %0d with quota 1 after its entries were admitted", owners[i]));
                expect_reason(fresh_in_clean_set(owners[i], FLAG_SYN, target), REASON_STATELESS, v,
                              $sformatf("tenant %0d at quota 1", owners[i]));
            end
        end

        // Tenant operations in free write cycles
        // Token drops of tenant 30, one in each slot, write nothing, so a decrement or a limits write must
        // finish within a few slots of falling due. One that waits for the slot forced after 64 would
        // leave the probes below with the old count or bucket. Tenant 36 (quota 1) loses its entry to an
        // eviction by tenant 38 and must insert again 60 cycles later, and tenant 35 must get a cookie
        // from its new bucket in the first slot after the core can have seen the limits write. After each
        // SYN with a MAC the stream leaves out one token drop, once the second pass has taken its slot, so
        // that the input FIFO does not back up.
        for (int s = 0; s < SHARDS; s++) begin
            request_t full, evict, refill, bucket;
            int fill_tags[$], evict_tag, refill_tag, bucket_tag, id, start, at, seen_by;
            int evict_at, refill_at, bucket_at;
            full = fresh_in_clean_set(36, FLAG_SYN, s);
            set = set_of(full);
            fill_tags.push_back(push_request(full, MODE_EXACT));
            for (int n = 0; n < 3; n++)
                fill_tags.push_back(push_request(same_set_request(full, 38, s, set), MODE_EXACT, 0, 1, 0,
                                                 cycle + MAC_GAP * (n + 1)));
            foreach (fill_tags[i]) begin
                wait_verdict(fill_tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d, entry %0d of the full set: reason %0d", s, i, ver_reason(v)));
            end
            evict = same_set_request(full, 38, s, set);
            refill = fresh_in_clean_set(36, FLAG_SYN, s);
            bucket = fresh_in_clean_set(35, FLAG_SYN, s);
            wait_cycles(20);

            id = send_limits(0, s + 1, 35, 0, 4, 0);
            start = cycle + 4;
            evict_at = start + 10;
            refill_at = evict_at + 60;
            bucket_at = NEVER;
            seen_by = NEVER;
            for (int slot = 0; slot < 400; slot++) begin
                at = start + 2 * slot;
                wait_until(at - 2);
                if (seen_by == NEVER && header_sent(id))
                    seen_by = command_seen_by(ring_cmds[id], s + 1);
                if (at == evict_at)
                    evict_tag = push_request(evict, MODE_EXACT, 0, 1, 0, at);
                else if (at == refill_at)
                    refill_tag = push_request(refill, MODE_EXACT, 0, 1, 0, at);
                else if (bucket_at == NEVER && seen_by != NEVER && at >= seen_by + 4) begin
                    bucket_at = at;
                    bucket_tag = push_request(bucket, MODE_EXACT, 0, 1, 0, at);
                end else if (at == evict_at + 44 || at == refill_at + 44 || at == bucket_at + 44)
                    ;
                else
                    void'(push_request(fresh_request(30, FLAG_SYN, s), MODE_LOOSE, 1, 0, 0, at));
                if (at >= bucket_at + 50)
                    break;
            end
            if (bucket_at == NEVER)
                report_error($sformatf("shard %0d: the limits write was not sent during the stream", s));
            wait_verdict(evict_tag, v);
            if (ver_reason(v) != REASON_INSERTED)
                report_error($sformatf("shard %0d: SYN that evicts tenant 36 got reason %0d", s, ver_reason(v)));
            wait_verdict(refill_tag, v);
            if (ver_reason(v) != REASON_INSERTED)
                report_error($sformatf("shard %0d: tenant 36 still at quota 60 cycles after its entry was evicted", s));
            if (bucket_at != NEVER) begin
                wait_verdict(bucket_tag, v);
                if (ver_reason(v) != REASON_STATELESS)
                    report_error($sformatf("shard %0d: tenant 35 without its new bucket %0d cycles after the core %s",
                                           s, bucket_at - seen_by, "can have seen the limits write"));
            end
            drain();
        end

        // Walk visits under a stream of table writes
        // A walk visit is due every four cycles, and table admits in every slot leave it no free write
        // cycle, so it must take a skipped slot after 64. A skipped slot delays the rest of the stream by
        // two cycles, or the top sheds a request for it.
        void'(send_config(1, 0, 3, 4));
        ring_settle();
        begin
            request_t stored[SHARDS][$];
            logic [31:0] stored_isn[SHARDS][$];
            int tags[$], start, first_latency, last_latency, sheds, admits;
            start = cycle + 4;
            for (int n = 0; n < 150; n++)
                for (int s = 0; s < SHARDS; s++) begin
                    r = fresh_request(40, FLAG_SYN, s);
                    stored[s].push_back(r);
                    tags.push_back(push_request(r, MODE_LOOSE, 0, 1, 0, start + MAC_GAP * n));
                end
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                stored_isn[i % SHARDS].push_back((ver_reason(v) == REASON_INSERTED) ? ver_isn(v) : 32'd0);
            end
            for (int s = 0; s < SHARDS; s++) begin
                tags.delete();
                wait_cycles(20);
                start = cycle + 4;
                foreach (stored[s][n])
                    if (stored_isn[s][n] != 32'd0)
                        tags.push_back(push_request(ack_for(stored[s][n], stored_isn[s][n]), MODE_LOOSE, 1, 1, 0,
                                                    start + 2 * tags.size()));
                sheds = 0;
                admits = 0;
                first_latency = -1;
                last_latency = -1;
                foreach (tags[i]) begin
                    wait_verdict(tags[i], v);
                    if (ver_reason(v) == REASON_SHED)
                        sheds++;
                    else if (ver_reason(v) == REASON_TABLE) begin
                        admits++;
                        last_latency = last_seen - last_accept;
                        if (first_latency < 0)
                            first_latency = last_latency;
                    end
                end
                $display("walk under table admits, shard %0d: %0d admits, %0d shed, latency %0d to %0d", s, admits,
                         sheds, first_latency, last_latency);
                if (tags.size() - admits - sheds > 10)
                    report_error($sformatf("shard %0d: %0d ACKs of the stream missed their entries", s,
                                           tags.size() - admits - sheds));
                if (sheds + (last_latency - first_latency) / 2 < 1)
                    report_error($sformatf("shard %0d: the walk took no slot in a stream of %0d table admits", s,
                                           tags.size()));
            end
        end
    endtask

    // Aging with a short tick

    task automatic test_aging();
        int base[SHARDS], target[SHARDS], tags[$];
        request_t a[SHARDS], b[SHARDS], c[SHARDS], f[SHARDS];
        verdict_t v;
        logic [31:0] isn_a[SHARDS], isn_b[SHARDS], isn_c[SHARDS];
        int expected[$];
        add_config(2, 2);
        add_config(1, 2);
        add_config(3, 2);
        add_config(0, 400);
        add_limits(1, 2, 8191, 0);
        add_limits(2, 0, 8191, 0);
        add_limits(4, 0, 3, 1);
        add_limits(5, 2, 8191, 0);
        add_limits(6, 8, 8191, 0);
        add_limits(7, 4, 8191, 0);
        add_limits(8, 8, 8191, 0);
        bring_up();

        // We start in an even tick because two ticks later the cookie must be in the next slot.
        forever begin
            wait_quiet(8'hff, 200);
            if ((tick_now(0) & 1) == 0)
                break;
            wait_cycles(250);
        end
        for (int s = 0; s < SHARDS; s++) begin
            base[s] = tick_now(s);
            a[s] = fresh_in_clean_set(1, FLAG_SYN, s);
            b[s] = fresh_in_clean_set(1, FLAG_SYN, s);
            c[s] = fresh_request(2, FLAG_SYN, s);
            f[s] = fresh_in_clean_set(5, FLAG_SYN, s);
        end

        // Base tick
        tags.delete();
        expected.delete();
        for (int step = 0; step < 16; step++)
            for (int s = 0; s < SHARDS; s++) begin
                case (step)
                    0: begin tags.push_back(push_request(a[s], MODE_EXACT)); expected.push_back(REASON_INSERTED); end
                    1: begin tags.push_back(push_request(b[s], MODE_EXACT)); expected.push_back(REASON_INSERTED); end
                    2: begin tags.push_back(push_request(c[s], MODE_EXACT)); expected.push_back(REASON_STATELESS); end
                    3: begin tags.push_back(push_request(f[s], MODE_EXACT)); expected.push_back(REASON_INSERTED); end
                    4, 5, 6: begin
                        tags.push_back(push_request(fresh_request(4, FLAG_SYN, s), MODE_EXACT));
                        expected.push_back(REASON_STATELESS);
                    end
                    7: begin
                        tags.push_back(push_request(fresh_request(4, FLAG_SYN, s), MODE_EXACT));
                        expected.push_back(REASON_TOKENS);
                    end
                    default: begin
                        tags.push_back(push_request(fresh_in_clean_set(6, FLAG_SYN, s), MODE_EXACT));
                        expected.push_back(REASON_INSERTED);
                    end
                endcase
            end
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != expected[i])
                report_error($sformatf("base tick, step %0d shard %0d: reason %0d, expected %0d", i / SHARDS,
                                       i % SHARDS, ver_reason(v), expected[i]));
            if (i / SHARDS == 0)
                isn_a[i % SHARDS] = ver_isn(v);
            if (i / SHARDS == 1)
                isn_b[i % SHARDS] = ver_isn(v);
            if (i / SHARDS == 2)
                isn_c[i % SHARDS] = ver_isn(v);
        end

        // At the expiry age
        foreach (target[s])
            target[s] = base[s] + 2;
        wait_tick(8'hff, target, 200);
        tags.delete();
        expected.delete();
        for (int step = 0; step < 5; step++)
            for (int s = 0; s < SHARDS; s++) begin
                case (step)
                    0: begin tags.push_back(push_request(ack_for(a[s], isn_a[s]), MODE_EXACT)); expected.push_back(REASON_TABLE); end
                    1: begin tags.push_back(push_request(ack_for(c[s], isn_c[s]), MODE_EXACT)); expected.push_back(REASON_VERIFIED); end
                    4: begin
                        tags.push_back(push_request(fresh_request(4, FLAG_SYN, s), MODE_EXACT));
                        expected.push_back(REASON_TOKENS);
                    end
                    default: begin
                        tags.push_back(push_request(fresh_request(4, FLAG_SYN, s), MODE_EXACT));
                        expected.push_back(REASON_STATELESS);
                    end
                endcase
            end
        check_reasons(tags, expected, "two ticks later");

        // Just past the expiry age
        foreach (target[s])
            target[s] = base[s] + 3;
        wait_tick(8'hff, target, 200);
        tags.delete();
        for (int s = 0; s < SHARDS; s++)
            tags.push_back(push_request(ack_for(b[s], isn_b[s]), MODE_EXACT));
        for (int s = 0; s < SHARDS; s++)
            tags.push_back(push_request(f[s], MODE_EXACT));
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (i < SHARDS && ver_reason(v) != REASON_VERIFIED)
                report_error($sformatf("shard %0d: ACK of an expired entry got reason %0d", i, ver_reason(v)));
            if (i >= SHARDS && ver_reason(v) != REASON_INSERTED)
                report_error($sformatf("shard %0d: SYN over its own expired entry got reason %0d", i - SHARDS,
                                       ver_reason(v)));
        end

        // Two slots late
        foreach (target[s])
            target[s] = base[s] + 4;
        wait_tick(8'hff, target, 200);
        tags.delete();
        for (int s = 0; s < SHARDS; s++)
            tags.push_back(push_request(ack_for(c[s], isn_c[s]), MODE_EXACT));
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != REASON_FAILED)
                report_error($sformatf("shard %0d: ACK two slots late got reason %0d", i, ver_reason(v)));
        end

        // Counts returned by the walk
        foreach (target[s])
            target[s] = base[s] + 6;
        settle_walk(target, 900);
        tags.delete();
        expected.delete();
        push_quota_fill(5, 2, tags, expected);
        push_quota_fill(1, 2, tags, expected);
        push_quota_fill(6, 8, tags, expected);
        check_reasons(tags, expected, "after the walk");

        // Full sets returned by the walk
        // Tenant 7 fills one set of each shard, and a single visit then frees four entries and queues four
        // decrements. Every one of them must come back before the tenant can fill its quota again.
        wait_quiet(8'hff, 200);
        for (int s = 0; s < SHARDS; s++)
            base[s] = tick_now(s);
        tags.delete();
        for (int s = 0; s < SHARDS; s++) begin
            a[s] = fresh_in_clean_set(7, FLAG_SYN, s);
            tags.push_back(push_request(a[s], MODE_EXACT));
            for (int n = 0; n < 3; n++)
                tags.push_back(push_request(same_set_request(a[s], 7, s, set_of(a[s])), MODE_EXACT));
        end
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != REASON_INSERTED)
                report_error($sformatf("full set, entry %0d of shard %0d: reason %0d", i % 4, i / 4, ver_reason(v)));
        end
        foreach (target[s])
            target[s] = base[s] + 3;
        settle_walk(target, 1600);
        tags.delete();
        expected.delete();
        push_quota_fill(7, 4, tags, expected);
        check_reasons(tags, expected, "after the walk of full sets");

        // Entries that outlive a walk round
        // With the expiry raised to 20 ticks, entries five ticks old must still be in the table, although
        // the walk has visited every set since they were written.
        begin
            request_t aged[$];
            logic [31:0] aged_isn[$];
            void'(send_config(1, 0, 1, 20));
            ring_settle();
            wait_quiet(8'hff, 200);
            for (int s = 0; s < SHARDS; s++)
                target[s] = tick_now(s) + 5;
            tags.delete();
            for (int n = 0; n < 4; n++)
                for (int s = 0; s < SHARDS; s++) begin
                    aged.push_back(fresh_in_clean_set(8, FLAG_SYN, s));
                    tags.push_back(push_request(aged[aged.size() - 1], MODE_EXACT));
                end
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("SYN %0d of tenant 8: reason %0d", i, ver_reason(v)));
                aged_isn.push_back(ver_isn(v));
            end
            wait_tick(8'hff, target, 200);
            tags.delete();
            foreach (aged[i])
                tags.push_back(push_request(ack_for(aged[i], aged_isn[i]), MODE_EXACT));
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_TABLE)
                    report_error($sformatf("shard %0d: ACK of an entry five ticks old got reason %0d", i % SHARDS,
                                           ver_reason(v)));
            end
        end

        // Entries expired long ago
        // The unit starts again from a core reset, with a tick of 200 cycles, cookie slots of 64 ticks and
        // the expiry and walk period at their reset values. Tenant 9 writes one entry into every fourth set
        // of one shard within 16 ticks. After 266 idle ticks the tick counter has wrapped past their stamps,
        // and the walk need not have reached every set since they expired. None may admit its ACK from the
        // table, and the cookies, four slots old, fail.
        begin
            request_t aged[$], base;
            logic [31:0] aged_isn[$];
            int shard, admitted;
            pulse_resets(1, 0, 160.0);
            setup_config_register.delete();
            setup_config_value.delete();
            setup_limits_tenant.delete();
            setup_limits_quota.delete();
            setup_limits_burst.delete();
            setup_limits_rate.delete();
            add_config(2, 64);
            add_config(0, 200);
            add_limits(9, 1023, 8191, 0);
            configure(random_block(), random_block());
            shard = random_below(SHARDS);
            base = fresh_request(9, FLAG_SYN, shard);
            for (int set = random_below(4); set < 256; set += 4)
                aged.push_back(same_set_request(base, 9, shard, set));

            // Four SYNs in each quiet window, one engine time apart
            tags.delete();
            for (int n = 0; n < aged.size(); n += 4) begin
                wait_quiet(1 << shard, 32 + PASS_WINDOW);
                for (int i = 0; i < 4; i++)
                    tags.push_back(push_request(aged[n + i], MODE_EXACT, 0, 1, 0, cycle + 2 + 8 * i));
                wait_cycles(40);
            end
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != REASON_INSERTED)
                    report_error($sformatf("shard %0d, entry %0d before the idle ticks: reason %0d", shard, i,
                                           ver_reason(v)));
                aged_isn.push_back(ver_isn(v));
            end

            wait_cycles(266 * 200);
            tags.delete();
            for (int n = 0; n < aged.size(); n += 4) begin
                wait_quiet(1 << shard, 32 + PASS_WINDOW);
                for (int i = 0; i < 4; i++)
                    tags.push_back(push_request(ack_for(aged[n + i], aged_isn[n + i]), MODE_EXACT, 0, 1, 0,
                                                cycle + 2 + 8 * i));
                wait_cycles(40);
            end
            admitted = 0;
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) == REASON_TABLE)
                    admitted++;
                else if (ver_reason(v) != REASON_FAILED)
                    report_error($sformatf("shard %0d: ACK %0d after the idle ticks got reason %0d", shard, i,
                                           ver_reason(v)));
            end
            if (admitted > 0)
                report_error($sformatf("shard %0d: %0d of %0d expired entries admitted their ACKs from the table",
                                       shard, admitted, aged.size()));
        end
    endtask

    // Ring commands

    task automatic test_ring();
        request_t earlier, r;
        verdict_t v, vb;
        int id, k, k2, k3, k4, k5, ids[$];
        add_limits(2, 0, 8191, 0);
        bring_up();
        k = random_below(SHARDS);

        // Addressed secret load
        earlier = fresh_request(2, FLAG_SYN, k);
        expect_reason(earlier, REASON_STATELESS, vb, "SYN before an addressed secret load");
        id = send_secret(0, k + 1, random_block());
        ring_settle();
        if (!ring_cmds[id].taken)
            report_error("the addressed secret load did not come back as done");
        expect_reason(fresh_request(2, FLAG_SYN, k), REASON_STATELESS, v, "SYN of the loaded shard");
        expect_reason(fresh_request(2, FLAG_SYN, (k + 1) % SHARDS), REASON_STATELESS, v, "SYN of another shard");
        expect_reason(ack_for(earlier, ver_isn(vb)), REASON_VERIFIED, v, "ACK under the previous secret");

        // Tick in one shard
        k2 = (k + 2) % SHARDS;
        k3 = (k + 3) % SHARDS;
        void'(send_config(0, k2 + 1, 0, 300));
        ring_settle();
        for (int i = 0; i < 4; i++) begin
            wait_quiet(1 << k2, 100);
            expect_reason(fresh_request(2, FLAG_SYN, k2), REASON_STATELESS, v, "SYN of the shard with a tick");
            expect_reason(fresh_request(2, FLAG_SYN, k3), REASON_STATELESS, v, "SYN of a shard without a tick");
            wait_cycles(300);
        end
        if (ver_isn(v)[31:30] != 2'd0)
            report_error("the slot of a shard without a tick moved");

        // Writes that change nothing
        void'(send_config(1, 0, 4, 1));
        void'(send_config(1, 0, 255, 1));
        void'(send_config(0, 0, 0, 1));
        ring_settle();
        wait_cycles(400);
        expect_reason(fresh_request(2, FLAG_SYN, k3), REASON_STATELESS, v, "SYN after unlisted registers");

        // Addressed limits write
        k4 = (k + 4) % SHARDS;
        void'(send_limits(0, k4 + 1, 7, 0, 5, 0));
        ring_settle();
        expect_reason(fresh_request(7, FLAG_SYN, k4), REASON_STATELESS, v, "SYN of the limited shard");
        expect_reason(fresh_request(7, FLAG_SYN, (k4 + 1) % SHARDS), REASON_TOKENS, v, "SYN of another shard");

        // Headers for no node
        void'(ring_command(0, k + 1, OP_SECRET, random_block(), 32, 0, 1));
        void'(ring_command(1, 0, OP_HASH, random_block()));
        void'(ring_command(0, 3, OP_HASH, random_block()));
        void'(ring_command(0, 12, OP_CONFIG, config_payload(0, 1)));
        void'(ring_command(0, 0, OP_SECRET, random_block()));
        void'(ring_command(0, 0, OP_LIMITS, limits_payload(2, 0, 0, 0)));
        ring_settle();
        for (int s = 0; s < SHARDS; s++)
            expect_loose(fresh_request(2, FLAG_SYN, s), REASON_STATELESS, v, "SYN after headers for no node");

        // Busy node
        k5 = (k + 5) % SHARDS;
        ids.delete();
        ids.push_back(send_limits(0, k5 + 1, 8, 0, 9, 0));
        ids.push_back(send_secret(0, k5 + 1, random_block(), 0));
        ids.push_back(send_secret(0, k5 + 1, random_block(), 0));
        ids.push_back(send_secret(0, k5 + 1, random_block(), 32));
        ring_settle();
        if (!ring_cmds[ids[3]].taken)
            report_error("a command 32 ring cycles after the previous one was not taken");
        $display("back-to-back commands to one node: taken %0d %0d %0d %0d", ring_cmds[ids[0]].taken,
                 ring_cmds[ids[1]].taken, ring_cmds[ids[2]].taken, ring_cmds[ids[3]].taken);
        expect_reason(fresh_request(2, FLAG_SYN, k5), REASON_STATELESS, v, "SYN after back-to-back loads");
        expect_reason(fresh_request(8, FLAG_SYN, k5), REASON_STATELESS, v, "SYN after back-to-back limits");

        // Two nodes back to back
        void'(send_limits(0, 1, 9, 0, 4, 0));
        void'(send_limits(0, 2, 9, 0, 4, 0, 0));
        ring_settle();
        expect_loose(fresh_request(9, FLAG_SYN, 0), REASON_STATELESS, v, "limits of shard 0");
        expect_loose(fresh_request(9, FLAG_SYN, 1), REASON_STATELESS, v, "limits of shard 1");
        expect_loose(fresh_request(9, FLAG_SYN, 2), REASON_TOKENS, v, "no limits in shard 2");

        // New hash key
        void'(send_hash_key(random_block()));
        ring_settle();
        for (int s = 0; s < SHARDS; s++)
            expect_loose(fresh_request(2, FLAG_SYN, s), REASON_STATELESS, v, "SYN under the new hash key");
        $display("ring latency %0d cycles, %0d commands of uncertain outcome ignored", ring_latency + 1, ring_ignored);
    endtask

    // Verdict backpressure

    task automatic test_backpressure();
        int low_before;
        add_limits(1, 1023, 8191, 0);
        add_limits(2, 0, 8191, 0);
        add_limits(3, 16, 16, 0);
        for (int t = 700; t < 704; t++)
            add_limits(t, 1023, 8191, 0);
        bg_tenants = '{0, 1, 1, 1};
        bring_up();
        start_background(60, -1);
        wait_cycles(500);
        low_before = ready_low_count;
        vready_mode = 1;
        wait_cycles(300);
        $display("verdict_ready held low: req_ready fell for %0d cycles", ready_low_count - low_before);
        vready_mode = 2;
        vready_percent = 50;
        wait_cycles(1500);
        vready_mode = 3;
        wait_cycles(1000);
        vready_mode = 2;
        vready_percent = 90;
        wait_cycles(500);
        vready_mode = 0;
        wait_cycles(400);

        // Output rate after a stall
        // After 400 cycles with verdict_ready low the backlog is far larger than the 48 cycles watched,
        // so a verdict must leave in every cycle with verdict_ready high.
        vready_mode = 1;
        wait_cycles(400);
        vready_mode = 4;
        bubble_watch = 1;
        wait_cycles(48);
        bubble_watch = 0;
        if (bubble_count > 0)
            report_error($sformatf("verdict output idle in %0d of %0d ready cycles with a backlog",
                                   bubble_count, bubble_ready));
        vready_mode = 0;
        stop_background();
        drain();

        // One shard behind a stalled output
        // Bad-flags requests at the rate of one shard keep its passes back to back while verdict_ready
        // is low, and its verdict queue then fills from empty with passes in flight. A SYN with a second
        // pass leads each burst. Every request must get exactly one verdict.
        for (int s = 0; s < SHARDS; s++)
            for (int round = 0; round < 6; round++) begin
                vready_mode = 1;
                void'(push_request(fresh_request(2, FLAG_SYN, s), MODE_LOOSE, 1, 0));
                for (int i = 0; i < 32; i++)
                    void'(push_request(fresh_request(2, FLAG_RST, s), MODE_LOOSE, 1, 0, 0, cycle + 2 * i));
                while (send_queue.size() > 0)
                    @(posedge clk);
                wait_cycles(20);
                vready_mode = 0;
                drain();
            end
        if (ENGINES == 2)
            for (int s = 0; s < SHARDS; s++)
                full_table(s);
        else
            $display("full in-flight table: skipped at ENGINES %0d, because %s %0d", ENGINES,
                     "its schedule is a trace of the in-flight model with 9 entries, and these shards have", ENTRIES);

        // SYN mix under random verdict_ready
        // Tenants 700 to 703 each have four tuples in each of two sets of one shard, which also gets ten
        // more tuples, the shard across the spine thirty and the other shards thirty. SYNs of these tuples
        // go in at up to one a cycle while verdict_ready is high in 60 to 100% of cycles, a share drawn
        // anew every 250 SYNs, so that several SYNs wait for their second pass at once. The order check
        // of check_verdict judges every insert.
        begin
            request_t tuples[$], base;
            int shard, sets[2], earlier;
            shard = random_below(SHARDS);
            foreach (sets[n]) begin
                do
                    base = fresh_request(700, FLAG_SYN, shard);
                while (n == 1 && set_of(base) == sets[0]);
                sets[n] = set_of(base);
                for (int t = 700; t < 704; t++)
                    for (int i = 0; i < 4; i++)
                        tuples.push_back(same_set_request(base, t, shard, sets[n]));
            end
            for (int i = 0; i < 70; i++)
                tuples.push_back(fresh_request(700 + random_below(4), FLAG_SYN,
                                               (i < 10) ? shard : (i < 40) ? (shard + 4) % SHARDS : -1));
            earlier = inserts_ordered;
            vready_mode = 2;
            for (int i = 0; i < 2500; i++) begin
                if (i % 250 == 0)
                    vready_percent = 60 + random_below(41);
                while (send_queue.size() >= 2)
                    @(posedge clk);
                void'(push_request(tuples[random_below(tuples.size())], MODE_LOOSE, 1, 0));
                @(posedge clk);
            end
            vready_mode = 0;
            drain();
            $display("SYN mix: %0d inserts in order", inserts_ordered - earlier);
        end

        for (int s = 0; s < SHARDS; s++)
            queued_second_passes(s);
        $display("req_ready low in %0d cycles", ready_low_count);
    endtask

    // One shard with a full in-flight table
    // The schedule is the shortest trace of the in-flight model, with the engines' 16 rounds counted, to a
    // state in which the full table alone holds a first pass. Nine bad-flags verdicts first take the
    // shard's credits and the path behind them while verdict_ready is low, so that each later one-cycle
    // pulse of verdict_ready returns one credit to the shard seven cycles later. Nine SYNs are then in
    // flight, and in the slot after the first second pass every other rule would let the tenth SYN issue.
    // It waits at the head of the input FIFO with three more behind it, so a request sent after them is
    // shed. A table with room for the tenth takes it at once, and that request then gets through.
    // The ninth SYN takes the last free entry, 8. Its tenant has quota 0, so its first pass reserves
    // nothing and its second pass, which reads that entry, must leave it stateless (reason 3).
    task automatic full_table(int shard);
        int heads[$], syns[$], credits[$], tags[$];
        int tenant, over_quota, syn_count, parity, start, probe;
        request_t r;
        verdict_t v;
        heads = '{1, 5, 15, 17, 19, 21, 23, 25, 29, 31, 33, 35, 37, 39, 41, 45};
        syns = '{1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 0, 1, 1};
        credits = '{28, 30, 36, 41};
        tenant = 3;
        over_quota = 2;

        // Slot parity
        // The schedule takes requests that issue seven cycles after their acceptance. Their read waits
        // one cycle for its slot, so a plain verdict of theirs leaves after 13 cycles, not 12.
        timed_request(fresh_request(tenant, FLAG_RST, shard), 0, REASON_BAD_FLAGS, v, "full table, parity");
        parity = (last_seen - last_accept == 13) ? 0 : 1;
        wait_cycles(20);
        start = cycle + 4;
        if ((start & 1) != parity)
            start++;

        // Credits and verdict path taken
        vready_mode = 1;
        for (int i = 0; i < 9; i++)
            tags.push_back(push_request(fresh_request(tenant, FLAG_RST, shard), MODE_EXACT, 0, 1, 0,
                                        start + 2 * i));

        // Schedule
        // The request that issues at edge e of the trace is accepted at start + e - 1, and the pulse for
        // a credit at edge e is sent then too.
        start = start + 48;
        syn_count = 0;
        foreach (heads[i]) begin
            syn_count += syns[i];
            if (!syns[i])
                r = fresh_request(tenant, FLAG_RST, shard);
            else
                r = fresh_in_clean_set(syn_count == 9 ? over_quota : tenant, FLAG_SYN, shard);
            tags.push_back(push_request(r, MODE_EXACT, 0, 1, 0, start + heads[i] - 1));
        end
        for (int i = 1; i <= 3; i++)
            tags.push_back(push_request(fresh_in_clean_set(tenant, FLAG_SYN, shard), MODE_EXACT, 1, 1, 0,
                                        start + 44 + i));
        probe = push_request(fresh_request(tenant, FLAG_RST, shard), MODE_EXACT, 1, 1, 0, start + 60);
        foreach (credits[i]) begin
            wait_until(start + credits[i] - 1);
            vready_mode = 0;
            @(posedge clk);
            vready_mode = 1;
        end
        wait_until(start + 100);
        vready_mode = 0;
        drain();

        // Verdicts
        foreach (tags[i])
            wait_verdict(tags[i], v);
        wait_verdict(probe, v);
        if (ver_reason(v) != REASON_SHED)
            report_error($sformatf("shard %0d took a request while nine SYNs were in flight (reason %0d)", shard,
                                   ver_reason(v)));
    endtask

    // Second passes waiting in the queue
    // A result is taken in the issue cycle of a slot only while no second pass waits, so SYNs whose MACs
    // come back one a slot get their second passes at once and never wait behind each other. In each
    // round, eleven bad-flags verdicts fill the path behind the shard and two of its four verdict queue
    // entries while verdict_ready is low. A SYN, an ACK of a stateless cookie and four more SYNs then take
    // their first passes, and two more bad-flags verdicts take the last entries, so that all six MACs are
    // held. Four cycles of verdict_ready free four entries. The ACK's verdict lets the next result in at
    // an issue cycle, so the SYN behind it waits a slot while the next MAC arrives, and the SYN after that
    // waits with no entry left until the sixth MAC has arrived. A round moves the queue tail by five
    // places and leaves two neighbouring places waiting, so nine rounds leave every place waiting twice
    // from any start.
    task automatic queued_second_passes(int shard);
        request_t syn, ack;
        verdict_t v;
        int tags[$], expected[$], tag, start;

        // Stateless cookie for the ACKs
        syn = fresh_request(2, FLAG_SYN, shard);
        tag = push_request(syn, MODE_LOOSE);
        wait_verdict(tag, v);
        if (ver_reason(v) != REASON_STATELESS)
            report_error($sformatf("queued second passes, shard %0d: stateless SYN got reason %0d", shard,
                                   ver_reason(v)));
        ack = ack_for(syn, ver_isn(v));

        for (int round = 0; round < 9; round++) begin
            tags.delete();
            expected.delete();

            // Schedule
            vready_mode = 1;
            start = cycle + 2;
            for (int i = 0; i < 11; i++)
                void'(push_request(fresh_request(2, FLAG_RST, shard), MODE_LOOSE, 0, 0, 0, start + 2 * i));
            for (int i = 0; i < 6; i++) begin
                tags.push_back(push_request(i == 1 ? ack : fresh_request(1, FLAG_SYN, shard), MODE_LOOSE, 0, 1,
                                            0, start + 24 + 2 * i));
                expected.push_back(i == 1 ? REASON_VERIFIED : REASON_INSERTED);
            end
            for (int i = 0; i < 2; i++)
                void'(push_request(fresh_request(2, FLAG_RST, shard), MODE_LOOSE, 0, 0, 0, start + 36 + 2 * i));

            // Four credits, then the rest
            wait_until(start + 88);
            vready_mode = 0;
            wait_cycles(4);
            vready_mode = 1;
            wait_cycles(30);
            vready_mode = 0;
            drain();

            // Verdicts
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                if (ver_reason(v) != expected[i])
                    report_error($sformatf("queued second passes, shard %0d round %0d request %0d: reason %0d",
                                           shard, round, i, ver_reason(v)));
            end
        end
    endtask

    // Resets

    // Old or new secret
    task automatic probe_secret(int shard, logic [127:0] key, output int result);
        request_t r;
        verdict_t v;
        int tag, lo, hi;
        secret_state_t state;
        bit old_ok, new_ok;
        r = fresh_request(2, FLAG_SYN, shard);
        tag = push_request(r, MODE_PROBE);
        wait_verdict(tag, v);
        result = -1;
        if (ver_reason(v) != REASON_STATELESS) begin
            report_error($sformatf("probe of shard %0d got reason %0d", shard, ver_reason(v)));
            return;
        end
        state = secret_history[shard][secret_history[shard].size() - 1];
        slot_bounds(shard, last_accept, last_seen + 2, lo, hi);
        old_ok = 0;
        new_ok = 0;
        for (int slot = lo; slot <= hi; slot++) begin
            if (state.current_valid &&
                make_cookie(r, state.current, generation_of(state, gen_offset), 16'(slot)) == ver_isn(v))
                old_ok = 1;
            if (make_cookie(r, key, !generation_of(state, gen_offset), 16'(slot)) == ver_isn(v))
                new_ok = 1;
        end
        result = new_ok ? 1 : old_ok ? 0 : -1;
        if (result < 0)
            report_error($sformatf("shard %0d holds neither its old secret nor the new one", shard));
    endtask

    task automatic check_first_access(string what);
        wait_cycles(4);
        if (first_accept != ready_rise_cycle + 1)
            report_error($sformatf("%s: first request accepted at %0d, req_ready rose at %0d", what, first_accept,
                                   ready_rise_cycle));
    endtask

    task automatic wait_sent();
        while (ring_queue.size() > 0)
            @(posedge clk);
    endtask

    // Exact secret state of every shard
    task automatic probe_cookies(string what);
        request_t r;
        verdict_t v;
        secret_state_t state;
        int tags[$], lo, hi;
        for (int s = 0; s < SHARDS; s++) begin
            r = fresh_request(2, FLAG_ACK, s);
            state = secret_history[s][secret_history[s].size() - 1];
            slot_bounds(s, cycle, cycle, lo, hi);
            r = ack_for(r, make_cookie(r, state.current, generation_of(state, gen_offset), 16'(lo)));
            tags.push_back(push_request(r, MODE_LOOSE));
        end
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != REASON_VERIFIED)
                report_error($sformatf("%s: shard %0d does not hold the expected secret", what, i));
        end
    endtask

    // Shift session
    task automatic shift_session(int cycles);
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (cycles) begin
            scan_in = 8'($urandom);
            #5.0;
            scan_clk = 1'b1;
            #5.0;
            scan_clk = 1'b0;
        end
        scan_en = 1'b0;
        test_mode = 1'b0;
        core_assert_cycle = cycle;
    endtask

    task automatic test_reset();
        real min_ns;
        logic [127:0] key;
        int id, k, take, offset, result, applied;
        cookie_record_t saved[$];
        min_ns = 160.0;
        bg_tenants = '{0, 0, 2};
        add_limits(0, 1023, 8191, 0);
        add_limits(2, 0, 8191, 0);
        add_config(0, 150);

        // Start from shift mode
        shift_session(40);
        void'(push_request(fresh_request(0, FLAG_RST), MODE_LOOSE, 0, 0));
        bring_up(min_ns);
        check_first_access("start");
        start_background(30, -1);
        wait_cycles(300);

        // The setup sent four commands to each shard, and one more load makes the count odd.
        void'(send_secret(1, 0, random_block()));
        ring_settle();
        wait_cycles(random_below(20));
        #(real'(random_below(900)) / 1000.0);
        $display("cycle %0d: ring reset alone in traffic", cycle);
        pulse_resets(0, 1, min_ns);
        for (int s = 0; s < SHARDS; s++)
            void'(push_request(fresh_request(2, FLAG_SYN, s), MODE_LOOSE, 0, 0));
        void'(send_secret(1, 0, random_block()));
        if (ring_cmds[ring_cmd_count - 1].header_ring != ring_release_ring + 9)
            report_error("the first header after the ring reset is not in the first allowed cycle");
        ring_settle();
        wait_cycles(200);

        // Partial command
        void'(send_secret(1, 0, random_block(), 32, 1));
        while (ring_queue.size() > 9)
            @(posedge clk);
        $display("cycle %0d: ring reset in the middle of a command", cycle);
        pulse_resets(0, 1, min_ns);
        for (int s = 0; s < SHARDS; s++)
            void'(push_request(fresh_request(2, FLAG_SYN, s), MODE_LOOSE, 0, 0));
        wait_cycles(300);

        // The resets start from seven ring cycles before the node takes the load to two after it, each
        // at another phase of clk.
        stop_background();
        drain();
        $display("cycle %0d: ring resets in the crossing of a load", cycle);
        applied = 0;
        for (int i = 0; i < 10; i++) begin
            k = i % SHARDS;
            key = random_block();
            id = send_secret(0, k + 1, key, 32, 1);
            wait_sent();
            take = ring_cmds[id].header_clk + int'(real'(k + 1 + 16) * clocks_per_ring);
            offset = int'(real'(i - 7) * clocks_per_ring) + i;
            wait_until(take + offset);
            #(real'(random_below(900)) / 1000.0);
            pulse_resets(0, 1, min_ns);
            wait_ring_cycles(10);
            probe_secret(k, key, result);
            if (result == 1) begin
                push_secret(k, key, command_window_lo(ring_cmds[id], k + 1), cycle);
                applied++;
            end
        end
        $display("ring reset in a crossing: %0d of 10 loads applied", applied);

        // Core reset alone
        void'(send_secret(1, 0, random_block()));
        void'(send_hash_key(hash_key_m));
        ring_settle();
        start_background(30, -1);
        wait_cycles(300);
        saved = done_syns;
        wait_cycles(random_below(20));
        #(real'(random_below(900)) / 1000.0);
        $display("cycle %0d: core reset alone in traffic", cycle);
        pulse_resets(1, 0, min_ns);
        stop_background();
        send_queue.delete();

        // Secret without a hash key
        void'(push_request(fresh_request(0, FLAG_FIN), MODE_LOOSE, 0, 0));
        void'(send_secret(1, 0, random_block()));
        if (ring_cmds[ring_cmd_count - 1].header_ring != core_release_ring + 9)
            report_error("the first header after the core reset is not in the first allowed cycle");
        ring_settle();
        wait_until(core_release_cycle + SWEEP_CYCLES + 300);
        void'(send_hash_key(random_block()));
        ring_settle();
        wait_ready();
        check_first_access("core reset");
        foreach (saved[i])
            if (i < 16)
                void'(push_request(ack_for(saved[i].req, saved[i].cookie), MODE_LOOSE, 0, 0));
        drain();
        probe_cookies("after a core reset");

        // Hash key without a secret
        void'(send_secret(1, 0, random_block()));
        ring_settle();
        $display("cycle %0d: second core reset", cycle);
        pulse_resets(1, 0, min_ns);
        void'(send_hash_key(random_block()));
        ring_settle();
        wait_until(core_release_cycle + SWEEP_CYCLES + 300);
        void'(push_request(fresh_request(0, FLAG_FIN), MODE_LOOSE, 0, 0));
        void'(send_secret(1, 0, random_block()));
        ring_settle();
        wait_ready();
        check_first_access("second core reset");
        probe_cookies("after a second core reset");

        // Core reset in a crossing
        for (int j = 0; j < 2; j++) begin
            id = send_secret(1, 0, random_block(), 32, 1);
            wait_sent();
            take = ring_cmds[id].header_clk + int'(real'(4 + 16) * clocks_per_ring);
            wait_until(take + (2 * j - 1) * int'(clocks_per_ring));
            #(real'(random_below(900)) / 1000.0);
            $display("cycle %0d: core reset in the crossing of a broadcast load", cycle);
            pulse_resets(1, 0, min_ns);
            void'(push_request(fresh_request(0, FLAG_FIN), MODE_LOOSE, 0, 0));
            configure(random_block(), random_block(), 0);
            check_first_access("core reset in a crossing");
            probe_cookies("after a core reset in a crossing");
        end

        // Both resets
        start_background(30, -1);
        wait_cycles(300);
        #(real'(random_below(900)) / 1000.0);
        $display("cycle %0d: both resets in traffic", cycle);
        pulse_resets(1, 1, min_ns);
        stop_background();
        send_queue.delete();
        void'(push_request(fresh_request(0, FLAG_FIN), MODE_LOOSE, 0, 0));
        configure(random_block(), random_block(), 0);
        check_first_access("both resets");
        probe_cookies("after both resets");
        start_background(30, -1);
        wait_cycles(300);
        stop_background();
    endtask

    // Maintenance under saturation

    task automatic retry_shed(int tenant, int shard, bit clean, output verdict_t v);
        int tag;
        for (int tries = 0; tries < 100; tries++) begin
            if (clean)
                tag = push_request(fresh_in_clean_set(tenant, FLAG_SYN, shard), MODE_LOOSE, 1);
            else
                tag = push_request(fresh_request(tenant, FLAG_SYN, shard), MODE_LOOSE, 1);
            wait_verdict(tag, v);
            if (ver_reason(v) != REASON_SHED)
                return;
        end
        report_error("every try was shed");
    endtask

    // Timers of the saturation tests, before their limits
    task automatic add_saturation_config();
        add_config(2, 4);
        add_config(1, 2);
        add_config(3, 4);
        add_config(0, 400);
    endtask

    // A shard drawn at random once the unit is up, quiet, with its tick at that moment
    task automatic quiet_random_shard(output int shard, output int base);
        shard = random_below(SHARDS);
        wait_quiet(1 << shard, 300);
        base = tick_now(shard);
    endtask

    // Tenant 22's three entries, written at tick base, expire and its quota comes back once the walk has
    // passed: three inserts and then a stateless SYN, each tried again while shed
    task automatic counts_returned(int shard, int base, string stage);
        verdict_t v;
        while (tick_now(shard) < base + 3)
            @(posedge clk);
        wait_cycles(1600);
        wait_quiet(1 << shard, 100);
        model_walk(shard, tick_now(shard));
        for (int n = 0; n < 4; n++) begin
            retry_shed(22, shard, 1, v);
            if (ver_reason(v) != ((n < 3) ? REASON_INSERTED : REASON_STATELESS))
                report_error($sformatf("tenant 22 insert %0d %s got reason %0d", n, stage, ver_reason(v)));
        end
    endtask

    task automatic test_maintenance();
        int shard, base, id;
        verdict_t v;
        add_saturation_config();
        add_limits(22, 3, 8191, 0);
        add_limits(24, 0, 8191, 0);
        bring_up();

        // Full rate while maintenance takes free write cycles
        // A walk visit falls due every four cycles, and token drops, one in each slot, leave it every
        // write cycle. The shard must answer each of them in its own slot and skip none.
        for (int s = 0; s < SHARDS; s++) begin
            int tags[$], start, latency, first_latency, latest;
            wait_cycles(20);
            start = cycle + 4;
            for (int n = 0; n < 100; n++)
                tags.push_back(push_request(fresh_request(21, FLAG_SYN, s), MODE_LOOSE, 0, 1, 0, start + 2 * n));
            first_latency = -1;
            latest = 0;
            foreach (tags[i]) begin
                wait_verdict(tags[i], v);
                latency = last_seen - last_accept;
                if (first_latency < 0)
                    first_latency = latency;
                latest = max_int(latest, latency);
            end
            if (latest > first_latency + 1)
                report_error($sformatf("shard %0d skipped %0d slots under a stream of token drops", s,
                                       (latest - first_latency) / 2));
        end

        // tenant 22 fills its quota
        quiet_random_shard(shard, base);
        for (int n = 0; n < 3; n++)
            expect_reason(fresh_in_clean_set(22, FLAG_SYN, shard), REASON_INSERTED, v, "entry of tenant 22");
        expect_reason(fresh_in_clean_set(22, FLAG_SYN, shard), REASON_STATELESS, v, "tenant 22 at quota");

        // Saturating drops
        bg_tenants = '{21};
        bg_flight_tenant = 24;
        start_background(100, shard);
        wait_cycles(600);

        // Limits write under saturation
        id = send_limits(0, shard + 1, 23, 0, 5, 0);
        ring_settle();
        retry_shed(23, shard, 0, v);
        if (ver_reason(v) != REASON_STATELESS)
            report_error($sformatf("tenant 23 after its limits write got reason %0d", ver_reason(v)));

        // Counts returned under saturation
        counts_returned(shard, base, "under saturation");
        stop_background();
        drain();
        $display("saturated shard %0d: %0d token drops, %0d in-flight drops, %0d shed", shard,
                 reason_count[REASON_TOKENS], reason_count[REASON_IN_FLIGHT], reason_count[REASON_SHED]);

        // Walk visit between passes on its set
        // Tenant 26 holds an entry in each of two sets half the table apart, and token drops of tenant 21
        // alternate between those two sets, one in every slot. Once the entries have expired, every try of
        // the walk's visit to either set has a pass on that set in decide or just issued, so the visit must
        // wait out its 64 slots and take a skipped slot. The walk must then give back both counts.
        begin
            request_t entry[2], drops[4];
            int other, sets[2], stamp, expired_at, start, sent, first_latency, latency, skipped_at;
            int tags[$];
            other = (shard + 1 + random_below(SHARDS - 1)) % SHARDS;
            void'(send_limits(0, other + 1, 26, 2, 8191, 0));
            ring_settle();
            wait_quiet(1 << other, 300);
            stamp = tick_now(other);
            entry[0] = fresh_in_clean_set(26, FLAG_SYN, other);
            sets[0] = set_of(entry[0]);
            sets[1] = sets[0] ^ 128;
            if (set_dirty[other][sets[1]] || set_claimed[other][sets[1]] || !set_empty(other, sets[1]))
                report_error($sformatf("bench: set %0d of shard %0d is not clean", sets[1], other));
            set_claimed[other][sets[1]] = 1;
            entry[1] = same_set_request(entry[0], 26, other, sets[1]);
            foreach (entry[i])
                expect_reason(entry[i], REASON_INSERTED, v, $sformatf("entry of tenant 26 in set %0d", sets[i]));
            foreach (drops[i])
                drops[i] = same_set_request(entry[i % 2], 21, other, sets[i % 2]);

            // The stream starts in the entries' last live tick, and ends at the first skipped slot or
            // 1,400 cycles after they expire. A skipped slot shows as a later verdict or a shed.
            while (tick_now(other) < stamp + expiry_m[other])
                @(posedge clk);
            expired_at = -1;
            skipped_at = -1;
            first_latency = -1;
            sent = 0;
            start = cycle + 4;
            do begin
                if (expired_at < 0 && tick_now(other) > stamp + expiry_m[other])
                    expired_at = cycle;
                while (skipped_at < 0 && (expired_at < 0 || cycle < expired_at + 1400) &&
                       start + 2 * sent < cycle + 80) begin
                    tags.push_back(push_request(drops[sent % 4], MODE_LOOSE, 1, 1, 0, start + 2 * sent));
                    sent++;
                end
                wait_verdict(tags.pop_front(), v);
                latency = last_seen - last_accept;
                if (first_latency < 0)
                    first_latency = latency;
                if (skipped_at < 0 && (ver_reason(v) == REASON_SHED || latency > first_latency + 1))
                    skipped_at = last_seen;
            end while (tags.size() > 0);
            if (skipped_at < 0)
                report_error($sformatf("shard %0d: the walk took no slot from %0d token drops on its sets", other,
                                       sent));
            else if (expired_at < 0 || skipped_at < expired_at)
                report_error($sformatf("shard %0d: a slot was skipped before the entries expired", other));
            else
                $display("walk between passes, shard %0d: %0d token drops, skipped slot %0d cycles after expiry",
                         other, sent, skipped_at - expired_at);

            // Counts back
            // The walk reaches the other set 128 visits after the skipped slot, some 520 cycles later.
            wait_cycles(1200);
            wait_quiet(1 << other, 300);
            model_walk(other, tick_now(other));
            for (int n = 0; n < 3; n++)
                expect_reason(fresh_in_clean_set(26, FLAG_SYN, other), (n < 2) ? REASON_INSERTED : REASON_STATELESS,
                              v, $sformatf("tenant 26 insert %0d after the walk", n));
        end
    endtask

    // Flood of one tenant word
    // Token drops of tenant 21 read its tenant word in every slot and write nothing. Such a shard must
    // still return counts, and apply a limits write within 64 slots.

    task automatic test_word_flood();
        int shard, base, tags[$];
        verdict_t v;
        add_saturation_config();
        add_limits(21, 4, 4, 0);
        add_limits(22, 3, 8191, 0);
        bring_up();

        // Entries of tenants 21 and 22
        // Tenant 21 is then left with quota 0 and no tokens, and its count of four is kept.
        quiet_random_shard(shard, base);
        tags.delete();
        for (int n = 0; n < 7; n++)
            tags.push_back(push_request(fresh_in_clean_set((n < 4) ? 21 : 22, FLAG_SYN, shard), MODE_EXACT,
                                        0, 1, 0, cycle + MAC_GAP * n));
        foreach (tags[i]) begin
            wait_verdict(tags[i], v);
            if (ver_reason(v) != REASON_INSERTED)
                report_error($sformatf("entry %0d before the flood: reason %0d", i, ver_reason(v)));
        end
        void'(send_limits(0, shard + 1, 21, 0, 0, 0));
        ring_settle();

        // Counts returned under the flood
        bg_tenants = '{21};
        bg_flight_tenant = -1;
        start_background(100, shard);
        counts_returned(shard, base, "under the flood");

        // Limits write to the flooded word
        // Tenant 20 shares the word of tenant 21 and joins the flood once its limits write is due. Its
        // bucket then holds five tokens, and five of its SYNs must get cookies while the flood lasts.
        void'(send_limits(0, shard + 1, 20, 0, 5, 0));
        ring_settle();
        bg_tenants = '{20, 21};
        wait_cycles(400);
        if (syn_cookies[shard][20] != 5)
            report_error($sformatf("tenant 20 got %0d cookies in the flood after its limits write, expected 5",
                                   syn_cookies[shard][20]));
        stop_background();
        drain();
        $display("flooded shard %0d: %0d token drops, %0d shed", shard, reason_count[REASON_TOKENS],
                 reason_count[REASON_SHED]);
    endtask

    // Run selection

    initial begin
        init_bench();
        bg_percent = 0;
        bg_shard = -1;
        bg_flight_tenant = -1;
        bg_flight_request = '0;
        bg_flight_since = -NEVER;
        bg_stop = 0;
        bg_running = 0;
        last_accept = 0;
        last_seen = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("watchdog_us=%d", watchdog_us))
            watchdog_us = (test_name == "aging") ? 100 : 60;
        verbose = $test$plusargs("verbose");
        fork
            begin
                #(real'(watchdog_us) * 1000.0);
                report_error("watchdog expired");
                $display("BENCH FAIL (watchdog)");
                $finish;
            end
        join_none
        case (test_name)
            "workload":     test_workload();
            "random_flood": test_random();
            "one_shard":    test_hot_shard();
            "latency":      test_latency();
            "handshake":    test_handshake();
            "quota":        test_quota();
            "aging":        test_aging();
            "ring":         test_ring();
            "backpressure": test_backpressure();
            "resets":       test_reset();
            "maintenance":  test_maintenance();
            "word_flood":   test_word_flood();
            default:        report_error($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule

// Reference functions of the admission unit for the testbench
package syn_admit_ref_pkg;

    // Verdict actions and reasons
    localparam int ACTION_ADMIT  = 0;
    localparam int ACTION_COOKIE = 1;
    localparam int ACTION_DROP   = 2;

    localparam int REASON_TABLE     = 0;
    localparam int REASON_VERIFIED  = 1;
    localparam int REASON_INSERTED  = 2;
    localparam int REASON_STATELESS = 3;
    localparam int REASON_TOKENS    = 4;
    localparam int REASON_IN_FLIGHT = 5;
    localparam int REASON_SHED      = 6;
    localparam int REASON_FAILED    = 7;
    localparam int REASON_BAD_FLAGS = 8;

    // Request kinds
    localparam int KIND_SYN = 0;
    localparam int KIND_ACK = 1;
    localparam int KIND_BAD = 2;

    // TCP flag bits
    localparam logic [7:0] FLAG_FIN = 8'h01;
    localparam logic [7:0] FLAG_SYN = 8'h02;
    localparam logic [7:0] FLAG_RST = 8'h04;
    localparam logic [7:0] FLAG_PSH = 8'h08;
    localparam logic [7:0] FLAG_ACK = 8'h10;
    localparam logic [7:0] FLAG_URG = 8'h20;
    localparam logic [7:0] FLAG_ECE = 8'h40;
    localparam logic [7:0] FLAG_CWR = 8'h80;

    // Ring operations
    localparam int OP_CONFIG = 0;
    localparam int OP_SECRET = 1;
    localparam int OP_LIMITS = 2;
    localparam int OP_HASH   = 3;

    typedef logic [415:0] request_t;
    typedef logic [95:0]  verdict_t;

    // Request fields
    function automatic logic [15:0] req_tag(request_t r);
        return r[15:0];
    endfunction

    function automatic logic [9:0] req_tenant(request_t r);
        return r[25:16];
    endfunction

    function automatic logic req_v6(request_t r);
        return r[26];
    endfunction

    function automatic logic [7:0] req_proto(request_t r);
        return r[34:27];
    endfunction

    function automatic logic [127:0] req_src(request_t r);
        return r[162:35];
    endfunction

    function automatic logic [127:0] req_dst(request_t r);
        return r[290:163];
    endfunction

    function automatic logic [15:0] req_sport(request_t r);
        return r[306:291];
    endfunction

    function automatic logic [15:0] req_dport(request_t r);
        return r[322:307];
    endfunction

    function automatic logic [31:0] req_ack(request_t r);
        return r[386:355];
    endfunction

    function automatic logic [7:0] req_flags(request_t r);
        return r[394:387];
    endfunction

    function automatic logic [15:0] req_mss(request_t r);
        return r[410:395];
    endfunction

    function automatic logic [3:0] req_wscale(request_t r);
        return r[414:411];
    endfunction

    function automatic logic req_sack(request_t r);
        return r[415];
    endfunction

    function automatic request_t make_request(
        logic [15:0] tag, logic [9:0] tenant, logic v6, logic [7:0] proto,
        logic [127:0] src, logic [127:0] dst, logic [15:0] sport, logic [15:0] dport,
        logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
        logic [15:0] mss, logic [3:0] wscale, logic sack);
        request_t r;
        r[15:0]    = tag;
        r[25:16]   = tenant;
        r[26]      = v6;
        r[34:27]   = proto;
        r[162:35]  = src;
        r[290:163] = dst;
        r[306:291] = sport;
        r[322:307] = dport;
        r[354:323] = seq;
        r[386:355] = ack;
        r[394:387] = flags;
        r[410:395] = mss;
        r[414:411] = wscale;
        r[415]     = sack;
        return r;
    endfunction

    function automatic int request_kind(request_t r);
        logic [7:0] flags;
        flags = req_flags(r);
        if ((flags & (FLAG_SYN | FLAG_ACK | FLAG_RST | FLAG_FIN)) == FLAG_SYN)
            return KIND_SYN;
        if ((flags & (FLAG_SYN | FLAG_ACK | FLAG_RST | FLAG_FIN)) == FLAG_ACK)
            return KIND_ACK;
        return KIND_BAD;
    endfunction

    // Address as the unit sees it
    function automatic logic [127:0] clean_address(logic [127:0] address, logic v6);
        return v6 ? address : {96'b0, address[31:0]};
    endfunction

    // Verdict fields
    function automatic logic [15:0] ver_tag(verdict_t v);
        return v[15:0];
    endfunction

    function automatic int ver_action(verdict_t v);
        return int'(v[17:16]);
    endfunction

    function automatic int ver_reason(verdict_t v);
        return int'(v[21:18]);
    endfunction

    function automatic logic [31:0] ver_isn(verdict_t v);
        return v[53:22];
    endfunction

    function automatic logic [15:0] ver_mss(verdict_t v);
        return v[69:54];
    endfunction

    function automatic logic [3:0] ver_wscale(verdict_t v);
        return v[73:70];
    endfunction

    function automatic logic ver_sack(verdict_t v);
        return v[74];
    endfunction

    function automatic logic [9:0] ver_tenant(verdict_t v);
        return v[84:75];
    endfunction

    function automatic int ver_shard(verdict_t v);
        return int'(v[87:85]);
    endfunction

    function automatic int ver_set(verdict_t v);
        return int'(v[95:88]);
    endfunction

    function automatic int action_of(int reason);
        if (reason <= REASON_VERIFIED)
            return ACTION_ADMIT;
        if (reason <= REASON_STATELESS)
            return ACTION_COOKIE;
        return ACTION_DROP;
    endfunction

    // We keep the arithmetic in a class because a simulator then holds one copy of it instead of
    // expanding it at every call.
    class reference;

        static function automatic logic [31:0] rotl32(logic [31:0] x, int n);
            return (x << n) | (x >> (32 - n));
        endfunction

        static function automatic logic [63:0] rotl64(logic [63:0] x, int n);
            return (x << n) | (x >> (64 - n));
        endfunction

        // HalfSipHash round, state packed as {v3, v2, v1, v0}
        static function automatic logic [127:0] halfsip_round(logic [127:0] state);
            logic [31:0] v0, v1, v2, v3;
            {v3, v2, v1, v0} = state;
            v0 = v0 + v1;
            v1 = rotl32(v1, 5);
            v1 = v1 ^ v0;
            v0 = rotl32(v0, 16);
            v2 = v2 + v3;
            v3 = rotl32(v3, 8);
            v3 = v3 ^ v2;
            v0 = v0 + v3;
            v3 = rotl32(v3, 7);
            v3 = v3 ^ v0;
            v2 = v2 + v1;
            v1 = rotl32(v1, 13);
            v1 = v1 ^ v2;
            v2 = rotl32(v2, 16);
            return {v3, v2, v1, v0};
        endfunction

        // Tuple words t0 to t9, t0 in bits 31:0
        static function automatic logic [319:0] request_tuple(request_t r);
            logic [319:0] tuple;
            tuple[127:0]   = clean_address(req_src(r), req_v6(r));
            tuple[255:128] = clean_address(req_dst(r), req_v6(r));
            tuple[287:256] = {req_dport(r), req_sport(r)};
            tuple[319:288] = {13'b0, req_v6(r), req_proto(r), req_tenant(r)};
            return tuple;
        endfunction

        // One lane of the keyed mixer
        static function automatic logic [127:0] hash_lane(logic [127:0] key, int lane, logic [31:0] first_word,
                                                          logic [31:0] second_word);
            logic [127:0] state;
            state = {key[127:96] ^ 32'h74656462, key[95:64] ^ 32'h6c796765, key[63:32],
                     key[31:0] ^ 32'(lane)};
            state[127:96] = state[127:96] ^ first_word;
            state = halfsip_round(state);
            state[31:0] = state[31:0] ^ first_word;
            state[127:96] = state[127:96] ^ second_word;
            state = halfsip_round(state);
            state[31:0] = state[31:0] ^ second_word;
            return state;
        endfunction

        // Final rounds, giving {shard, set, fingerprint}
        static function automatic logic [66:0] hash_finish(logic [127:0] mixed);
            logic [127:0] state;
            logic [31:0]  h0, h1;
            state = mixed;
            state[95:64] = state[95:64] ^ 32'hff;
            state = halfsip_round(state);
            state = halfsip_round(state);
            h0 = state[63:32] ^ state[127:96];
            h1 = state[31:0] ^ state[95:64];
            return {(state[2:0] ^ state[98:96]), h1[31:24], h1[23:0], h0};
        endfunction

        static function automatic logic [66:0] keyed_hash(logic [127:0] key, logic [319:0] tuple);
            logic [127:0] mixed;
            mixed = '0;
            for (int j = 0; j < 5; j++)
                mixed = mixed ^ hash_lane(key, j, tuple[64*j +: 32], tuple[64*j + 32 +: 32]);
            return hash_finish(mixed);
        endfunction

        // SipRound, state packed as {v3, v2, v1, v0}
        static function automatic logic [255:0] sip_round(logic [255:0] state);
            logic [63:0] v0, v1, v2, v3;
            {v3, v2, v1, v0} = state;
            v0 = v0 + v1;
            v1 = rotl64(v1, 13);
            v1 = v1 ^ v0;
            v0 = rotl64(v0, 32);
            v2 = v2 + v3;
            v3 = rotl64(v3, 16);
            v3 = v3 ^ v2;
            v0 = v0 + v3;
            v3 = rotl64(v3, 21);
            v3 = v3 ^ v0;
            v2 = v2 + v1;
            v1 = rotl64(v1, 17);
            v1 = v1 ^ v2;
            v2 = rotl64(v2, 32);
            return {v3, v2, v1, v0};
        endfunction

        // SipHash-2-4 of the 42-byte message
        static function automatic logic [63:0] siphash24(logic [127:0] key, logic [335:0] message);
            logic [255:0] state;
            logic [63:0]  block;
            state = {key[127:64] ^ 64'h7465646279746573, key[63:0] ^ 64'h6c7967656e657261,
                     key[127:64] ^ 64'h646f72616e646f6d, key[63:0] ^ 64'h736f6d6570736575};
            for (int b = 0; b < 6; b++) begin
                if (b < 5)
                    block = message[64*b +: 64];
                else
                    block = {8'd42, 40'b0, message[335:320]};
                state[255:192] = state[255:192] ^ block;
                state = sip_round(state);
                state = sip_round(state);
                state[63:0] = state[63:0] ^ block;
            end
            state[191:128] = state[191:128] ^ 64'hff;
            for (int r = 0; r < 4; r++)
                state = sip_round(state);
            return state[63:0] ^ state[127:64] ^ state[191:128] ^ state[255:192];
        endfunction

        // MSS index
        static function automatic logic [1:0] mss_index(logic [15:0] mss);
            if (mss >= 16'd1460)
                return 2'd3;
            if (mss >= 16'd1440)
                return 2'd2;
            if (mss >= 16'd1220)
                return 2'd1;
            return 2'd0;
        endfunction

        static function automatic logic [15:0] mss_of_index(logic [1:0] index);
            case (index)
                2'd0: return 16'd536;
                2'd1: return 16'd1220;
                2'd2: return 16'd1440;
                default: return 16'd1460;
            endcase
        endfunction

        static function automatic logic [335:0] mac_message(request_t r, logic [15:0] slot, logic sack,
                                                            logic [1:0] index);
            logic [335:0] message;
            message[127:0]   = clean_address(req_src(r), req_v6(r));
            message[255:128] = clean_address(req_dst(r), req_v6(r));
            message[271:256] = req_sport(r);
            message[287:272] = req_dport(r);
            message[303:288] = {6'b0, req_tenant(r)};
            message[319:304] = slot;
            message[327:320] = req_proto(r);
            message[335:328] = {4'b0, req_v6(r), sack, index};
            return message;
        endfunction

        // Cookie of a SYN
        static function automatic logic [31:0] make_cookie(request_t r, logic [127:0] secret, logic generation,
                                                           logic [15:0] slot);
            logic [1:0]  index;
            logic [63:0] mac;
            index = mss_index(req_mss(r));
            mac = siphash24(secret, mac_message(r, slot, req_sack(r), index));
            return {slot[1:0], generation, index, req_sack(r), mac[25:0]};
        endfunction

        // MAC check with the slot already reconstructed
        static function automatic bit cookie_mac_ok(request_t r, logic [31:0] cookie, logic [127:0] secret,
                                                    logic [15:0] slot);
            logic [63:0] mac;
            mac = siphash24(secret, mac_message(r, slot, cookie[26], cookie[28:27]));
            return mac[25:0] == cookie[25:0];
        endfunction

    endclass

    // Random tuples, in a class for the same reason
    class stimulus;

        static function automatic logic [127:0] random_block();
            return {$urandom, $urandom, $urandom, $urandom};
        endfunction

        static function automatic logic [15:0] random_mss();
            case ($urandom % 12)
                0: return 16'd0;
                1: return 16'd535;
                2: return 16'd536;
                3: return 16'd1219;
                4: return 16'd1220;
                5: return 16'd1440;
                6: return 16'd1459;
                7: return 16'd1460;
                8: return 16'd8960;
                9: return 16'd1439;
                10: return 16'd1420;
                default: return 16'($urandom);
            endcase
        endfunction

        // Mostly TCP, a quarter of it IPv6, and half of IPv4 with junk in the unused address bits
        static function automatic request_t random_request(int tenant, logic [7:0] flags);
            logic v6;
            logic [127:0] src, dst;
            logic [7:0] proto;
            v6 = ($urandom % 4) == 0;
            src = random_block();
            dst = random_block();
            if (!v6 && ($urandom % 2) == 0) begin
                src[127:32] = '0;
                dst[127:32] = '0;
            end
            proto = (($urandom % 8) == 0) ? 8'($urandom) : 8'd6;
            return make_request(16'd0, 10'(tenant), v6, proto, src, dst, 16'($urandom), 16'($urandom),
                                $urandom, $urandom, flags, random_mss(), 4'($urandom), 1'($urandom));
        endfunction

        // New tuple of a shard, or of any shard when negative
        static function automatic request_t fresh_request(logic [127:0] key, int tenant, logic [7:0] flags,
                                                          int shard);
            request_t r;
            logic [66:0] hash;
            for (int i = 0; i < 100000; i++) begin
                r = random_request(tenant, flags);
                hash = reference::keyed_hash(key, reference::request_tuple(r));
                if (shard < 0 || int'(hash[66:64]) == shard)
                    break;
            end
            return r;
        endfunction

        // Another tuple of the same shard and set, found by varying the ports. The base comes back
        // when none is found.
        static function automatic request_t same_set_request(logic [127:0] key, request_t base, int tenant,
                                                             int shard, int set);
            request_t r;
            logic [319:0] tuple;
            logic [127:0] prefix;
            logic [66:0] hash;
            logic [31:0] ports;
            r = base;
            r[25:16] = 10'(tenant);
            tuple = reference::request_tuple(r);
            prefix = '0;
            for (int j = 0; j < 4; j++)
                prefix = prefix ^ reference::hash_lane(key, j, tuple[64*j +: 32], tuple[64*j + 32 +: 32]);
            for (int i = 0; i < 400000; i++) begin
                ports = $urandom;
                hash = reference::hash_finish(prefix ^ reference::hash_lane(key, 4, ports, tuple[319:288]));
                if (int'(hash[66:64]) == shard && int'(hash[63:56]) == set && ports != tuple[287:256]) begin
                    r[306:291] = ports[15:0];
                    r[322:307] = ports[31:16];
                    return r;
                end
            end
            return base;
        endfunction

    endclass

    function automatic logic [319:0] request_tuple(request_t r);
        return reference::request_tuple(r);
    endfunction

    function automatic logic [127:0] hash_lane(logic [127:0] key, int lane, logic [31:0] first_word,
                                               logic [31:0] second_word);
        return reference::hash_lane(key, lane, first_word, second_word);
    endfunction

    function automatic logic [66:0] hash_finish(logic [127:0] mixed);
        return reference::hash_finish(mixed);
    endfunction

    function automatic logic [66:0] keyed_hash(logic [127:0] key, logic [319:0] tuple);
        return reference::keyed_hash(key, tuple);
    endfunction

    function automatic logic [63:0] siphash24(logic [127:0] key, logic [335:0] message);
        return reference::siphash24(key, message);
    endfunction

    function automatic logic [1:0] mss_index(logic [15:0] mss);
        return reference::mss_index(mss);
    endfunction

    function automatic logic [15:0] mss_of_index(logic [1:0] index);
        return reference::mss_of_index(index);
    endfunction

    function automatic logic [31:0] make_cookie(request_t r, logic [127:0] secret, logic generation,
                                                logic [15:0] slot);
        return reference::make_cookie(r, secret, generation, slot);
    endfunction

    function automatic bit cookie_mac_ok(request_t r, logic [31:0] cookie, logic [127:0] secret,
                                         logic [15:0] slot);
        return reference::cookie_mac_ok(r, cookie, secret, slot);
    endfunction

    // Ring words
    function automatic logic [7:0] ring_header(bit done, bit broadcast, int hop, int op);
        return {done, broadcast, 4'(hop), 2'(op)};
    endfunction

    function automatic int payload_bytes(int op);
        case (op)
            OP_CONFIG: return 5;
            OP_LIMITS: return 8;
            default: return 16;
        endcase
    endfunction

endpackage

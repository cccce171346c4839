// SYN-flood admission unit, top level
module syn_admit (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [415:0] req_data,
    output wire         verdict_valid,
    input  wire         verdict_ready,
    output wire [95:0]  verdict_data,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    wire         core_clock;
    wire         ring_clock;

    wire         shard_rst_n;
    wire         shard_ring_rst_n;
    wire         shard_xring_rst_n;
    wire         shard_xcore_rst_n;
    wire         top_rst_n;
    wire         top_ring_rst_n;
    wire         head_core_cross_rst_n;
    wire         head_ring_cross_rst_n;

    wire [127:0] key;
    wire         key_valid;
    wire [7:0]   ring_link_valid;
    wire [63:0]  ring_link_data;

    wire         issue_valid;
    wire [379:0] issue_word;
    wire         request_valid;
    wire [377:0] request_word;
    wire [2:0]   hash_shard;
    wire [7:0]   hash_set;
    wire [55:0]  hash_fingerprint;

    wire [7:0]   dispatch_valid;
    wire [441:0] dispatch_data;
    wire         dispatched;
    wire         shed_valid;
    wire [57:0]  shed_word;
    wire         drop_release;

    wire [7:0]   req_credit;
    wire [7:0]   res_valid;
    wire [743:0] res_data;
    wire [7:0]   res_credit;
    wire [7:0]   cfg_ready;
    wire [31:0]  shard_scan_out;

    wire [3:0]   pair_valid;
    wire [383:0] pair_data;
    wire [3:0]   pair_ready;

    // Clock muxes
    clock_mux u_core_clock_mux (
        .func_clk    (clk),
        .test_clk    (scan_clk),
        .select_test (test_mode),
        .clk_out     (core_clock)
    );

    clock_mux u_ring_clock_mux (
        .func_clk    (ring_clk),
        .test_clk    (scan_clk),
        .select_test (test_mode),
        .clk_out     (ring_clock)
    );

    // Resets
    top_reset u_reset (
        .core_clock            (core_clock),
        .ring_clock            (ring_clock),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .shard_rst_n           (shard_rst_n),
        .shard_ring_rst_n      (shard_ring_rst_n),
        .shard_xring_rst_n     (shard_xring_rst_n),
        .shard_xcore_rst_n     (shard_xcore_rst_n),
        .top_rst_n             (top_rst_n),
        .top_ring_rst_n        (top_ring_rst_n),
        .head_core_cross_rst_n (head_core_cross_rst_n),
        .head_ring_cross_rst_n (head_ring_cross_rst_n)
    );

    // Ring head
    top_ring_head u_ring_head (
        .clk              (core_clock),
        .ring_clk         (ring_clock),
        .rst_n            (top_rst_n),
        .ring_rst_n       (top_ring_rst_n),
        .core_cross_rst_n (head_core_cross_rst_n),
        .ring_cross_rst_n (head_ring_cross_rst_n),
        .scan_en          (scan_en),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_link_valid[0]),
        .ring_out_data    (ring_link_data[7:0]),
        .key              (key),
        .key_valid        (key_valid)
    );

    // Ingress
    top_ingress u_ingress (
        .clk          (core_clock),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .key_valid    (key_valid),
        .shard_ready  (cfg_ready),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_data     (req_data),
        .dispatched   (dispatched),
        .drop_release (drop_release),
        .issue_valid  (issue_valid),
        .issue_word   (issue_word)
    );

    // Keyed mixer
    top_mixer u_mixer (
        .clk           (core_clock),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .key           (key),
        .issue_valid   (issue_valid),
        .issue_word    (issue_word),
        .request_valid (request_valid),
        .request_word  (request_word),
        .shard         (hash_shard),
        .set           (hash_set),
        .fingerprint   (hash_fingerprint)
    );

    // Dispatch
    top_dispatch u_dispatch (
        .clk            (core_clock),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .request_valid  (request_valid),
        .request_word   (request_word),
        .shard          (hash_shard),
        .set            (hash_set),
        .fingerprint    (hash_fingerprint),
        .req_credit     (req_credit),
        .dispatch_valid (dispatch_valid),
        .dispatch_data  (dispatch_data),
        .dispatched     (dispatched),
        .shed_valid     (shed_valid),
        .shed_word      (shed_word)
    );

    // Shards, north row 0 to 3 and south row 4 to 7. Shard k's four chains are
    // joined in series between scan_in[k] and scan_out[k].
    syn_shard u_shard0 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[2:0], scan_in[0]}),
        .scan_out       (shard_scan_out[3:0]),
        .req_valid      (dispatch_valid[0]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[0]),
        .res_valid      (res_valid[0]),
        .res_data       (res_data[92:0]),
        .res_credit     (res_credit[0]),
        .cfg_ready      (cfg_ready[0]),
        .ring_in_valid  (ring_link_valid[0]),
        .ring_in_data   (ring_link_data[7:0]),
        .ring_out_valid (ring_link_valid[1]),
        .ring_out_data  (ring_link_data[15:8])
    );

    syn_shard u_shard1 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[6:4], scan_in[1]}),
        .scan_out       (shard_scan_out[7:4]),
        .req_valid      (dispatch_valid[1]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[1]),
        .res_valid      (res_valid[1]),
        .res_data       (res_data[185:93]),
        .res_credit     (res_credit[1]),
        .cfg_ready      (cfg_ready[1]),
        .ring_in_valid  (ring_link_valid[1]),
        .ring_in_data   (ring_link_data[15:8]),
        .ring_out_valid (ring_link_valid[2]),
        .ring_out_data  (ring_link_data[23:16])
    );

    syn_shard u_shard2 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[10:8], scan_in[2]}),
        .scan_out       (shard_scan_out[11:8]),
        .req_valid      (dispatch_valid[2]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[2]),
        .res_valid      (res_valid[2]),
        .res_data       (res_data[278:186]),
        .res_credit     (res_credit[2]),
        .cfg_ready      (cfg_ready[2]),
        .ring_in_valid  (ring_link_valid[2]),
        .ring_in_data   (ring_link_data[23:16]),
        .ring_out_valid (ring_link_valid[3]),
        .ring_out_data  (ring_link_data[31:24])
    );

    syn_shard u_shard3 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[14:12], scan_in[3]}),
        .scan_out       (shard_scan_out[15:12]),
        .req_valid      (dispatch_valid[3]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[3]),
        .res_valid      (res_valid[3]),
        .res_data       (res_data[371:279]),
        .res_credit     (res_credit[3]),
        .cfg_ready      (cfg_ready[3]),
        .ring_in_valid  (ring_link_valid[3]),
        .ring_in_data   (ring_link_data[31:24]),
        .ring_out_valid (ring_link_valid[4]),
        .ring_out_data  (ring_link_data[39:32])
    );

    syn_shard u_shard4 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[18:16], scan_in[4]}),
        .scan_out       (shard_scan_out[19:16]),
        .req_valid      (dispatch_valid[4]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[4]),
        .res_valid      (res_valid[4]),
        .res_data       (res_data[464:372]),
        .res_credit     (res_credit[4]),
        .cfg_ready      (cfg_ready[4]),
        .ring_in_valid  (ring_link_valid[4]),
        .ring_in_data   (ring_link_data[39:32]),
        .ring_out_valid (ring_link_valid[5]),
        .ring_out_data  (ring_link_data[47:40])
    );

    syn_shard u_shard5 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[22:20], scan_in[5]}),
        .scan_out       (shard_scan_out[23:20]),
        .req_valid      (dispatch_valid[5]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[5]),
        .res_valid      (res_valid[5]),
        .res_data       (res_data[557:465]),
        .res_credit     (res_credit[5]),
        .cfg_ready      (cfg_ready[5]),
        .ring_in_valid  (ring_link_valid[5]),
        .ring_in_data   (ring_link_data[47:40]),
        .ring_out_valid (ring_link_valid[6]),
        .ring_out_data  (ring_link_data[55:48])
    );

    syn_shard u_shard6 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[26:24], scan_in[6]}),
        .scan_out       (shard_scan_out[27:24]),
        .req_valid      (dispatch_valid[6]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[6]),
        .res_valid      (res_valid[6]),
        .res_data       (res_data[650:558]),
        .res_credit     (res_credit[6]),
        .cfg_ready      (cfg_ready[6]),
        .ring_in_valid  (ring_link_valid[6]),
        .ring_in_data   (ring_link_data[55:48]),
        .ring_out_valid (ring_link_valid[7]),
        .ring_out_data  (ring_link_data[63:56])
    );

    syn_shard u_shard7 (
        .clk            (core_clock),
        .ring_clk       (ring_clock),
        .rst_n          (shard_rst_n),
        .ring_rst_n     (shard_ring_rst_n),
        .xring_rst_n    (shard_xring_rst_n),
        .xcore_rst_n    (shard_xcore_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        ({shard_scan_out[30:28], scan_in[7]}),
        .scan_out       (shard_scan_out[31:28]),
        .req_valid      (dispatch_valid[7]),
        .req_data       (dispatch_data),
        .req_credit     (req_credit[7]),
        .res_valid      (res_valid[7]),
        .res_data       (res_data[743:651]),
        .res_credit     (res_credit[7]),
        .cfg_ready      (cfg_ready[7]),
        .ring_in_valid  (ring_link_valid[7]),
        .ring_in_data   (ring_link_data[63:56]),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    assign scan_out = {shard_scan_out[31], shard_scan_out[27], shard_scan_out[23], shard_scan_out[19], shard_scan_out[15], shard_scan_out[11], shard_scan_out[7], shard_scan_out[3]};

    // Pair merges
    top_pair_merge #(
        .PAIR (0)
    ) u_pair0 (
        .clk          (core_clock),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .north_valid  (res_valid[0]),
        .north_data   (res_data[92:0]),
        .north_credit (res_credit[0]),
        .south_valid  (res_valid[4]),
        .south_data   (res_data[464:372]),
        .south_credit (res_credit[4]),
        .pair_valid   (pair_valid[0]),
        .pair_data    (pair_data[95:0]),
        .pair_ready   (pair_ready[0])
    );

    top_pair_merge #(
        .PAIR (1)
    ) u_pair1 (
        .clk          (core_clock),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .north_valid  (res_valid[1]),
        .north_data   (res_data[185:93]),
        .north_credit (res_credit[1]),
        .south_valid  (res_valid[5]),
        .south_data   (res_data[557:465]),
        .south_credit (res_credit[5]),
        .pair_valid   (pair_valid[1]),
        .pair_data    (pair_data[191:96]),
        .pair_ready   (pair_ready[1])
    );

    top_pair_merge #(
        .PAIR (2)
    ) u_pair2 (
        .clk          (core_clock),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .north_valid  (res_valid[2]),
        .north_data   (res_data[278:186]),
        .north_credit (res_credit[2]),
        .south_valid  (res_valid[6]),
        .south_data   (res_data[650:558]),
        .south_credit (res_credit[6]),
        .pair_valid   (pair_valid[2]),
        .pair_data    (pair_data[287:192]),
        .pair_ready   (pair_ready[2])
    );

    top_pair_merge #(
        .PAIR (3)
    ) u_pair3 (
        .clk          (core_clock),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .north_valid  (res_valid[3]),
        .north_data   (res_data[371:279]),
        .north_credit (res_credit[3]),
        .south_valid  (res_valid[7]),
        .south_data   (res_data[743:651]),
        .south_credit (res_credit[7]),
        .pair_valid   (pair_valid[3]),
        .pair_data    (pair_data[383:288]),
        .pair_ready   (pair_ready[3])
    );

    // East merge and verdict output
    top_east_merge u_east (
        .clk           (core_clock),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .pair_valid    (pair_valid),
        .pair_data     (pair_data),
        .pair_ready    (pair_ready),
        .shed_valid    (shed_valid),
        .shed_word     (shed_word),
        .drop_release  (drop_release),
        .verdict_valid (verdict_valid),
        .verdict_data  (verdict_data),
        .verdict_ready (verdict_ready)
    );

endmodule

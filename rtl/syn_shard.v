// One shard of the admission unit: ingress, in-flight match, table pipeline,
// maintenance, cookie engines, verdict output and the shard's ring node.
// Each reset input is registered once here and only the registered copies are used.
module syn_shard #(
    parameter ENGINES = 2
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         xring_rst_n,
    input  wire         xcore_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,

    input  wire         req_valid,
    input  wire [441:0] req_data,
    output wire         req_credit,

    output wire         res_valid,
    output wire [92:0]  res_data,
    input  wire         res_credit,

    output wire         cfg_ready,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    // In-flight table size
    // A first pass that every other rule lets issue finds at most
    // 2 * ENGINES + 5 entries taken, so a table of that size is the largest in
    // which a full table can still hold the ingress by itself.
    localparam ENTRIES = 2 * ENGINES + 5;
    localparam ID_BITS = $clog2(ENTRIES);

    // Scan chains are stitched after synthesis, and the reset synchronizers
    // that test_mode controls sit at the top level
    assign scan_out = 4'b0000;

    // Reset registers
    // Every unit gets its own copy of the registered core reset, which keeps
    // the fanout of each copy to one unit.
    reg ingress_rst_n;
    reg inflight_rst_n;
    reg table_rst_n;
    reg maintenance_rst_n;
    reg verdict_rst_n;
    reg job_rst_n;
    reg config_rst_n;
    reg cookie_rst_n;
    reg cross_core_rst_n;
    reg node_rst_n;
    reg cross_ring_rst_n;

    always @(posedge clk) begin
        ingress_rst_n <= rst_n;
        inflight_rst_n <= rst_n;
        table_rst_n <= rst_n;
        maintenance_rst_n <= rst_n;
        verdict_rst_n <= rst_n;
        job_rst_n <= rst_n;
        config_rst_n <= rst_n;
        cookie_rst_n <= rst_n;
        cross_core_rst_n <= rst_n & xring_rst_n;
    end

    always @(posedge ring_clk) begin
        node_rst_n <= ring_rst_n;
        cross_ring_rst_n <= ring_rst_n & xcore_rst_n;
    end

    // Ring node and crossing
    wire         cmd_toggle;
    wire [1:0]   cmd_op;
    wire [127:0] cmd_data;
    wire         cmd_ack;
    wire         cross_pending;
    wire [1:0]   cross_op;
    wire [127:0] cross_data;
    wire         cross_done;

    ring_node #(
        .HEAD (0)
    ) u_ring_node (
        .ring_clk    (ring_clk),
        .ring_rst_n  (node_rst_n),
        .cross_rst_n (cross_ring_rst_n),
        .in_valid    (ring_in_valid),
        .in_data     (ring_in_data),
        .out_valid   (ring_out_valid),
        .out_data    (ring_out_data),
        .cmd_toggle  (cmd_toggle),
        .cmd_op      (cmd_op),
        .cmd_data    (cmd_data),
        .cmd_ack     (cmd_ack)
    );

    ring_cross_core u_ring_cross (
        .clk         (clk),
        .cross_rst_n (cross_core_rst_n),
        .scan_en     (scan_en),
        .cmd_toggle  (cmd_toggle),
        .cmd_op      (cmd_op),
        .cmd_data    (cmd_data),
        .pending     (cross_pending),
        .op          (cross_op),
        .data        (cross_data),
        .done        (cross_done),
        .cmd_ack     (cmd_ack)
    );

    // Configuration, secrets and time
    wire         limits_pending;
    wire         limits_done;
    wire         sweep_done;
    wire         tick;
    wire [7:0]   now;
    wire [7:0]   live_low;
    wire         live_wraps;
    wire [15:0]  time_slot;
    wire [15:0]  walk_period;
    wire [127:0] secret0;
    wire [127:0] secret1;
    wire [1:0]   secret_valid;
    wire         generation;

    shard_config u_config (
        .clk            (clk),
        .rst_n          (config_rst_n),
        .scan_en        (scan_en),
        .cross_pending  (cross_pending),
        .cross_op       (cross_op),
        .cross_data     (cross_data),
        .cross_done     (cross_done),
        .limits_pending (limits_pending),
        .limits_done    (limits_done),
        .sweep_done     (sweep_done),
        .cfg_ready      (cfg_ready),
        .tick           (tick),
        .now            (now),
        .live_low       (live_low),
        .live_wraps     (live_wraps),
        .time_slot      (time_slot),
        .walk_period    (walk_period),
        .secret0        (secret0),
        .secret1        (secret1),
        .secret_valid   (secret_valid),
        .generation     (generation)
    );

    // Input FIFO
    wire         take;
    wire         head_valid;
    wire [15:0]  head_tag;
    wire [9:0]   head_tenant;
    wire         head_v6;
    wire [7:0]   head_proto;
    wire [127:0] head_src_addr;
    wire [127:0] head_dst_addr;
    wire [15:0]  head_src_port;
    wire [15:0]  head_dst_port;
    wire [31:0]  head_ack;
    wire [1:0]   head_kind;
    wire [15:0]  head_mss;
    wire [3:0]   head_wscale;
    wire         head_sack_ok;
    wire [7:0]   head_set;
    wire [55:0]  head_fingerprint;

    shard_ingress u_ingress (
        .clk              (clk),
        .rst_n            (ingress_rst_n),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_data         (req_data),
        .req_credit       (req_credit),
        .take             (take),
        .head_valid       (head_valid),
        .head_tag         (head_tag),
        .head_tenant      (head_tenant),
        .head_v6          (head_v6),
        .head_proto       (head_proto),
        .head_src_addr    (head_src_addr),
        .head_dst_addr    (head_dst_addr),
        .head_src_port    (head_src_port),
        .head_dst_port    (head_dst_port),
        .head_ack         (head_ack),
        .head_kind        (head_kind),
        .head_mss         (head_mss),
        .head_wscale      (head_wscale),
        .head_sack_ok     (head_sack_ok),
        .head_set         (head_set),
        .head_fingerprint (head_fingerprint)
    );

    // In-flight table
    wire         write_phase;
    wire [ENTRIES-1:0] lookup_match;
    wire [ENTRIES-1:0] inflight_live;
    wire         free_valid;
    wire [ID_BITS-1:0] free_index;
    wire         prepare;
    wire         allocate;
    wire         allocate_ack;
    wire [31:0]  head_isn;
    wire         decide_valid;
    wire [ID_BITS-1:0] decide_id;
    wire         decide_release;
    wire         decide_second;
    wire         decide_reserved;
    wire [5:0]   decide_cookie_high;
    wire         second_valid;
    wire [ID_BITS-1:0] second_id;
    wire         second_take;
    wire [7:0]   read_set;
    wire [55:0]  read_fingerprint;
    wire [15:0]  read_tag;
    wire [9:0]   read_tenant;
    wire [15:0]  read_mss;
    wire [3:0]   read_wscale;
    wire         read_sack_ok;
    wire [31:0]  read_isn;
    wire         read_reserved;
    wire         result_valid;
    wire [ID_BITS-1:0] result_id;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  result_mac;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         result_ready;
    wire         verdict_room;
    wire         verdict_room_for_two;
    wire         result_verdict_valid;
    wire [92:0]  result_verdict_data;

    shard_inflight #(
        .ENTRIES (ENTRIES)
    ) u_inflight (
        .clk                (clk),
        .rst_n              (inflight_rst_n),
        .scan_en            (scan_en),
        .write_phase        (write_phase),
        .lookup_set         (head_set),
        .lookup_fingerprint (head_fingerprint),
        .lookup_match       (lookup_match),
        .live               (inflight_live),
        .free_valid         (free_valid),
        .free_index         (free_index),
        .prepare            (prepare),
        .allocate           (allocate),
        .allocate_ack       (allocate_ack),
        .allocate_tag       (head_tag),
        .allocate_tenant    (head_tenant),
        .allocate_mss       (head_mss),
        .allocate_wscale    (head_wscale),
        .allocate_sack_ok   (head_sack_ok),
        .allocate_isn       (head_isn),
        .decide_valid       (decide_valid),
        .decide_id          (decide_id),
        .decide_release     (decide_release),
        .decide_second      (decide_second),
        .decide_reserved    (decide_reserved),
        .decide_cookie_high (decide_cookie_high),
        .second_valid       (second_valid),
        .second_id          (second_id),
        .second_take        (second_take),
        .read_set           (read_set),
        .read_fingerprint   (read_fingerprint),
        .read_tag           (read_tag),
        .read_tenant        (read_tenant),
        .read_mss           (read_mss),
        .read_wscale        (read_wscale),
        .read_sack_ok       (read_sack_ok),
        .read_isn           (read_isn),
        .read_reserved      (read_reserved),
        .result_valid       (result_valid),
        .result_id          (result_id),
        .result_mac         (result_mac[25:0]),
        .result_ready       (result_ready),
        .result_room        (verdict_room),
        .result_room_for_two (verdict_room_for_two),
        .verdict_valid      (result_verdict_valid),
        .verdict_data       (result_verdict_data)
    );

    // Message buffers and cookie engines
    wire         buffer_free;
    wire         free_buffer;
    wire         job_load;
    wire         job_decide_valid;
    wire         job_decide_buffer;
    wire         job_decide_job;
    wire [9:0]   job_decide_tenant;
    wire [15:0]  job_decide_slot;
    wire [2:0]   job_decide_options;
    wire         job_decide_key_select;
    wire         job_valid;
    wire         job_ready;
    wire [ID_BITS-1:0] job_id;
    wire [127:0] job_key;
    wire [335:0] job_message;

    shard_job #(
        .ENTRIES (ENTRIES)
    ) u_job (
        .clk               (clk),
        .rst_n             (job_rst_n),
        .scan_en           (scan_en),
        .buffer_free       (buffer_free),
        .free_buffer       (free_buffer),
        .prepare           (prepare),
        .load              (job_load),
        .load_src_addr     (head_src_addr),
        .load_dst_addr     (head_dst_addr),
        .load_src_port     (head_src_port),
        .load_dst_port     (head_dst_port),
        .load_proto        (head_proto),
        .load_v6           (head_v6),
        .decide_valid      (job_decide_valid),
        .decide_buffer     (job_decide_buffer),
        .decide_job        (job_decide_job),
        .decide_id         (decide_id),
        .decide_tenant     (job_decide_tenant),
        .decide_slot       (job_decide_slot),
        .decide_options    (job_decide_options),
        .decide_key_select (job_decide_key_select),
        .secret0           (secret0),
        .secret1           (secret1),
        .job_valid         (job_valid),
        .job_ready         (job_ready),
        .job_id            (job_id),
        .job_key           (job_key),
        .job_message       (job_message)
    );

    cookie_unit #(
        .ENGINES (ENGINES),
        .ENTRIES (ENTRIES)
    ) u_cookie (
        .clk          (clk),
        .rst_n        (cookie_rst_n),
        .scan_en      (scan_en),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_id       (job_id),
        .job_key      (job_key),
        .job_message  (job_message),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_id    (result_id),
        .result_mac   (result_mac)
    );

    // Verdict output
    wire         claim;
    wire         decide_done;
    wire         decide_verdict_valid;
    wire [92:0]  decide_verdict_data;

    shard_verdict u_verdict (
        .clk          (clk),
        .rst_n        (verdict_rst_n),
        .scan_en      (scan_en),
        .claim        (claim),
        .decide_done  (decide_done),
        .decide_valid (decide_verdict_valid),
        .decide_data  (decide_verdict_data),
        .result_valid (result_verdict_valid),
        .result_data  (result_verdict_data),
        .room         (verdict_room),
        .room_for_two  (verdict_room_for_two),
        .res_credit   (res_credit),
        .res_valid    (res_valid),
        .res_data     (res_data)
    );

    // Table and tenant SRAMs
    wire [3:0]   table_enable;
    wire [3:0]   table_write;
    wire [7:0]   table_address;
    wire [127:0] table_write_data;
    wire [511:0] table_read_data;
    wire [1:0]   tenant_enable;
    wire [1:0]   tenant_write;
    wire [7:0]   tenant_address;
    wire [127:0] tenant_write_data;
    wire [255:0] tenant_read_data;

    sram_256x128 u_way0 (
        .clk        (clk),
        .enable     (table_enable[0]),
        .write      (table_write[0]),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data[127:0])
    );

    sram_256x128 u_way1 (
        .clk        (clk),
        .enable     (table_enable[1]),
        .write      (table_write[1]),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data[255:128])
    );

    sram_256x128 u_way2 (
        .clk        (clk),
        .enable     (table_enable[2]),
        .write      (table_write[2]),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data[383:256])
    );

    sram_256x128 u_way3 (
        .clk        (clk),
        .enable     (table_enable[3]),
        .write      (table_write[3]),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data[511:384])
    );

    sram_256x128 u_tenant0 (
        .clk        (clk),
        .enable     (tenant_enable[0]),
        .write      (tenant_write[0]),
        .address    (tenant_address),
        .write_data (tenant_write_data),
        .read_data  (tenant_read_data[127:0])
    );

    sram_256x128 u_tenant1 (
        .clk        (clk),
        .enable     (tenant_enable[1]),
        .write      (tenant_write[1]),
        .address    (tenant_address),
        .write_data (tenant_write_data),
        .read_data  (tenant_read_data[255:128])
    );

    // Maintenance
    wire         sweep_active;
    wire [7:0]   sweep_address;
    wire         walk_request;
    wire [7:0]   walk_set;
    wire         tenant_request;
    wire         tenant_op_limits;
    wire [9:0]   tenant_op_tenant;
    wire [9:0]   op_quota;
    wire [12:0]  op_burst;
    wire [9:0]   op_rate;
    wire         force_slot;
    wire         queue_room;
    wire         table_steal_pending;
    wire         table_steal_read;
    wire         table_steal_write;
    wire [7:0]   table_steal_address;
    wire [3:0]   table_steal_clear;
    wire         tenant_steal_pending;
    wire         tenant_steal_read;
    wire         tenant_steal_write;
    wire [7:0]   tenant_steal_address;
    wire         tenant_steal_sram;
    wire [127:0] tenant_steal_data;
    wire         decide_reads_table;
    wire         decide_reads_tenant;
    wire [7:0]   decide_set;
    wire [8:0]   decide_tenant_word;
    wire         decide_may_write_table;
    wire         decide_may_write_tenant;
    wire         issue_reads_table;
    wire         issue_reads_tenant;
    wire [7:0]   issue_set;
    wire [8:0]   issue_tenant_word;
    wire         walk_pass_issue;
    wire         tenant_pass_issue;
    wire         walk_pass_done;
    wire [3:0]   walk_pass_clear;
    wire [39:0]  walk_pass_tenants;
    wire         tenant_pass_done;
    wire         push_valid;
    wire [9:0]   push_tenant;

    shard_maintenance u_maintenance (
        .clk                     (clk),
        .rst_n                   (maintenance_rst_n),
        .scan_en                 (scan_en),
        .write_phase             (write_phase),
        .tick                    (tick),
        .now                     (now),
        .live_low                (live_low),
        .live_wraps              (live_wraps),
        .walk_period             (walk_period),
        .limits_pending          (limits_pending),
        .limits_data             (cross_data[63:0]),
        .limits_done             (limits_done),
        .sweep_active            (sweep_active),
        .sweep_address           (sweep_address),
        .sweep_done              (sweep_done),
        .table_read_data         (table_read_data),
        .tenant_read_data        (tenant_read_data),
        .walk_request            (walk_request),
        .walk_set                (walk_set),
        .tenant_request          (tenant_request),
        .tenant_op_limits        (tenant_op_limits),
        .tenant_op_tenant        (tenant_op_tenant),
        .op_quota                (op_quota),
        .op_burst                (op_burst),
        .op_rate                 (op_rate),
        .force_slot              (force_slot),
        .queue_room              (queue_room),
        .table_steal_pending     (table_steal_pending),
        .table_steal_read        (table_steal_read),
        .table_steal_write       (table_steal_write),
        .table_steal_address     (table_steal_address),
        .table_steal_clear       (table_steal_clear),
        .tenant_steal_pending    (tenant_steal_pending),
        .tenant_steal_read       (tenant_steal_read),
        .tenant_steal_write      (tenant_steal_write),
        .tenant_steal_address    (tenant_steal_address),
        .tenant_steal_sram       (tenant_steal_sram),
        .tenant_steal_data       (tenant_steal_data),
        .decide_reads_table      (decide_reads_table),
        .decide_reads_tenant     (decide_reads_tenant),
        .decide_set              (decide_set),
        .decide_tenant_word      (decide_tenant_word),
        .decide_may_write_table  (decide_may_write_table),
        .decide_may_write_tenant (decide_may_write_tenant),
        .issue_reads_table       (issue_reads_table),
        .issue_reads_tenant      (issue_reads_tenant),
        .issue_set               (issue_set),
        .issue_tenant_word       (issue_tenant_word),
        .walk_pass_issue         (walk_pass_issue),
        .tenant_pass_issue       (tenant_pass_issue),
        .walk_pass_done          (walk_pass_done),
        .walk_pass_clear         (walk_pass_clear),
        .walk_pass_tenants       (walk_pass_tenants),
        .tenant_pass_done        (tenant_pass_done),
        .push_valid              (push_valid),
        .push_tenant             (push_tenant)
    );

    // Table pipeline
    shard_table #(
        .ENTRIES (ENTRIES)
    ) u_table (
        .clk                     (clk),
        .rst_n                   (table_rst_n),
        .scan_en                 (scan_en),
        .write_phase             (write_phase),
        .now                     (now),
        .live_low                (live_low),
        .live_wraps              (live_wraps),
        .time_slot               (time_slot),
        .generation              (generation),
        .secret_valid            (secret_valid),
        .head_valid              (head_valid),
        .head_tag                (head_tag),
        .head_tenant             (head_tenant),
        .head_ack                (head_ack),
        .head_kind               (head_kind),
        .head_mss                (head_mss),
        .head_wscale             (head_wscale),
        .head_sack_ok            (head_sack_ok),
        .head_set                (head_set),
        .head_fingerprint        (head_fingerprint),
        .head_isn                (head_isn),
        .take                    (take),
        .lookup_match            (lookup_match),
        .inflight_live           (inflight_live),
        .free_valid              (free_valid),
        .free_index              (free_index),
        .prepare                 (prepare),
        .allocate                (allocate),
        .allocate_ack            (allocate_ack),
        .decide_valid            (decide_valid),
        .decide_id               (decide_id),
        .decide_release          (decide_release),
        .decide_second           (decide_second),
        .decide_reserved         (decide_reserved),
        .decide_cookie_high      (decide_cookie_high),
        .second_valid            (second_valid),
        .second_id               (second_id),
        .second_take             (second_take),
        .read_set                (read_set),
        .read_fingerprint        (read_fingerprint),
        .read_tag                (read_tag),
        .read_tenant             (read_tenant),
        .read_mss                (read_mss),
        .read_wscale             (read_wscale),
        .read_sack_ok            (read_sack_ok),
        .read_isn                (read_isn),
        .read_reserved           (read_reserved),
        .buffer_free             (buffer_free),
        .free_buffer             (free_buffer),
        .job_load                (job_load),
        .job_decide_valid        (job_decide_valid),
        .job_decide_buffer       (job_decide_buffer),
        .job_decide_job          (job_decide_job),
        .job_decide_tenant       (job_decide_tenant),
        .job_decide_slot         (job_decide_slot),
        .job_decide_options      (job_decide_options),
        .job_decide_key_select   (job_decide_key_select),
        .claim                   (claim),
        .decide_done             (decide_done),
        .verdict_valid           (decide_verdict_valid),
        .verdict_data            (decide_verdict_data),
        .verdict_room            (verdict_room),
        .sweep_active            (sweep_active),
        .sweep_address           (sweep_address),
        .walk_request            (walk_request),
        .walk_set                (walk_set),
        .tenant_request          (tenant_request),
        .tenant_op_limits        (tenant_op_limits),
        .tenant_op_tenant        (tenant_op_tenant),
        .op_quota                (op_quota),
        .op_burst                (op_burst),
        .op_rate                 (op_rate),
        .force_slot              (force_slot),
        .queue_room              (queue_room),
        .table_steal_pending     (table_steal_pending),
        .table_steal_read        (table_steal_read),
        .table_steal_write       (table_steal_write),
        .table_steal_address     (table_steal_address),
        .table_steal_clear       (table_steal_clear),
        .tenant_steal_pending    (tenant_steal_pending),
        .tenant_steal_read       (tenant_steal_read),
        .tenant_steal_write      (tenant_steal_write),
        .tenant_steal_address    (tenant_steal_address),
        .tenant_steal_sram       (tenant_steal_sram),
        .tenant_steal_data       (tenant_steal_data),
        .decide_reads_table      (decide_reads_table),
        .decide_reads_tenant     (decide_reads_tenant),
        .decide_set              (decide_set),
        .decide_tenant_word      (decide_tenant_word),
        .decide_may_write_table  (decide_may_write_table),
        .decide_may_write_tenant (decide_may_write_tenant),
        .issue_reads_table       (issue_reads_table),
        .issue_reads_tenant      (issue_reads_tenant),
        .issue_set               (issue_set),
        .issue_tenant_word       (issue_tenant_word),
        .walk_pass_issue         (walk_pass_issue),
        .tenant_pass_issue       (tenant_pass_issue),
        .walk_pass_done          (walk_pass_done),
        .walk_pass_clear         (walk_pass_clear),
        .walk_pass_tenants       (walk_pass_tenants),
        .tenant_pass_done        (tenant_pass_done),
        .push_valid              (push_valid),
        .push_tenant             (push_tenant),
        .table_read_data         (table_read_data),
        .tenant_read_data        (tenant_read_data),
        .table_enable            (table_enable),
        .table_write             (table_write),
        .table_address           (table_address),
        .table_write_data        (table_write_data),
        .tenant_enable           (tenant_enable),
        .tenant_write            (tenant_write),
        .tenant_address          (tenant_address),
        .tenant_write_data       (tenant_write_data)
    );

endmodule

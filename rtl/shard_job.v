// Two message buffers between the table pipeline and the cookie engines.
// A SYN or ACK first pass loads a free buffer with its addresses, ports and
// protocol at issue. At decide the pass either releases the buffer or turns it
// into a job, and jobs go to the engines oldest first.
module shard_job #(
    parameter ENTRIES = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    output wire         buffer_free,
    output wire         free_buffer,
    input  wire         prepare,
    input  wire         load,
    input  wire [127:0] load_src_addr,
    input  wire [127:0] load_dst_addr,
    input  wire [15:0]  load_src_port,
    input  wire [15:0]  load_dst_port,
    input  wire [7:0]   load_proto,
    input  wire         load_v6,

    input  wire         decide_valid,
    input  wire         decide_buffer,
    input  wire         decide_job,
    input  wire [$clog2(ENTRIES)-1:0] decide_id,
    input  wire [9:0]   decide_tenant,
    input  wire [15:0]  decide_slot,
    input  wire [2:0]   decide_options,
    input  wire         decide_key_select,

    input  wire [127:0] secret0,
    input  wire [127:0] secret1,

    output wire         job_valid,
    input  wire         job_ready,
    output wire [$clog2(ENTRIES)-1:0] job_id,
    output wire [127:0] job_key,
    output wire [335:0] job_message
);

    localparam ID_BITS = $clog2(ENTRIES);
    localparam DESCRIPTOR_BITS = ID_BITS + 30;

    reg  [1:0] busy;
    reg  [1:0] waiting;
    reg        older;

    wire       present;
    wire       job_taken;
    wire       other_waits;

    assign buffer_free = !(&busy);
    assign free_buffer = busy[0];
    assign present = (waiting == 2'b10) || (waiting == 2'b11 && older);
    assign job_valid = |waiting;
    assign job_taken = job_valid & job_ready;
    assign other_waits = waiting[!decide_buffer] & !(job_taken & (present != decide_buffer));

    // Buffer state
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'b00;
            waiting <= 2'b00;
            older <= 1'b0;
        end else begin
            if (load)
                busy[free_buffer] <= 1'b1;
            if (decide_valid && !decide_job)
                busy[decide_buffer] <= 1'b0;
            if (decide_valid && decide_job)
                waiting[decide_buffer] <= 1'b1;
            if (job_taken) begin
                busy[present] <= 1'b0;
                waiting[present] <= 1'b0;
            end
            if (decide_valid && decide_job)
                older <= other_waits ? !decide_buffer : decide_buffer;
        end
    end

    // Buffer storage
    wire [2*297-1:0] messages;
    wire [2*DESCRIPTOR_BITS-1:0] descriptors;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : buffer
            wire message_clk;
            wire descriptor_clk;
            reg  [296:0] message;
            reg  [ID_BITS-1:0] id;
            reg  [9:0]   tenant;
            reg  [15:0]  slot;
            reg  [2:0]   options;
            reg          key_select;

            clock_gate u_message_gate (
                .clk         (clk),
                .enable      (prepare && buffer_free && free_buffer == i),
                .test_enable (scan_en),
                .gated_clk   (message_clk)
            );

            clock_gate u_descriptor_gate (
                .clk         (clk),
                .enable      (decide_valid && decide_job && decide_buffer == i),
                .test_enable (scan_en),
                .gated_clk   (descriptor_clk)
            );

            always @(posedge message_clk)
                message <= {load_v6, load_proto, load_dst_port, load_src_port, load_dst_addr, load_src_addr};

            always @(posedge descriptor_clk) begin
                id <= decide_id;
                tenant <= decide_tenant;
                slot <= decide_slot;
                options <= decide_options;
                key_select <= decide_key_select;
            end

            assign messages[i*297 +: 297] = message;
            assign descriptors[i*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] = {key_select, options, slot, tenant, id};
        end
    endgenerate

    // Job presented to the engines
    wire [296:0] message;
    wire [DESCRIPTOR_BITS-1:0] descriptor;
    wire [2:0]   options;
    wire [15:0]  slot;
    wire [9:0]   tenant;
    wire         key_select;

    assign message = messages[present*297 +: 297];
    assign descriptor = descriptors[present*DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
    assign {key_select, options, slot, tenant, job_id} = descriptor;
    assign job_key = key_select ? secret1 : secret0;

    // Message bytes: addresses 0 to 31, ports 32 to 35, tenant 36 and 37,
    // time slot 38 and 39, protocol 40, then v6, sack_ok and the MSS index
    assign job_message = {4'b0000, message[296], options, message[295:288], slot, 6'b000000, tenant, message[287:0]};

endmodule

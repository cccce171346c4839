// SipHash-2-4 engine that computes one SipRound a cycle over a message of
// MESSAGE_BYTES bytes. The round reads the state register directly, and the job's
// initial state, the message words and the finalization constant enter at the
// register input, where the selects arrive early. The last round writes the MAC
// register and loads the next job at the same edge, so jobs run back to back.
module cookie_engine #(
    parameter MESSAGE_BYTES = 42,
    parameter ENTRIES = 9
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       load,
    input  wire [127:0]               job_key,
    input  wire [8*MESSAGE_BYTES-1:0] job_message,
    input  wire [$clog2(ENTRIES)-1:0] job_id,
    input  wire                       result_taken,
    output wire                       can_load,
    output reg                        finished,
    output wire                       writing,
    output reg  [$clog2(ENTRIES)-1:0] result_id,
    output reg  [63:0]                result_mac
);

    localparam ID_BITS = $clog2(ENTRIES);
    localparam BLOCKS = MESSAGE_BYTES / 8 + 1;
    localparam ROUNDS = 2 * BLOCKS + 4;
    localparam COUNT_BITS = $clog2(ROUNDS);
    localparam MESSAGE_BITS = 8 * MESSAGE_BYTES;
    localparam PADDED_BITS = 64 * BLOCKS;
    localparam FINAL_ROUND = 2 * BLOCKS - 1;
    localparam LAST_ROUND = ROUNDS - 1;
    localparam [7:0] LENGTH_BYTE = MESSAGE_BYTES[7:0];
    localparam [COUNT_BITS-1:0] FINAL_COUNT = FINAL_ROUND[COUNT_BITS-1:0];
    localparam [COUNT_BITS-1:0] LAST_COUNT = LAST_ROUND[COUNT_BITS-1:0];

    reg                     running;
    reg  [COUNT_BITS-1:0]   count;
    reg  [MESSAGE_BITS-1:0] message;
    reg  [ID_BITS-1:0]      job_tag;
    reg  [63:0]             state_v0;
    reg  [63:0]             state_v1;
    reg  [63:0]             state_v2;
    reg  [63:0]             state_v3;
    reg  [63:0]             v0_word;
    reg  [63:0]             v3_word;
    integer                 block;

    wire [PADDED_BITS-1:0]  padded;
    wire                    last;
    wire                    mac_free;
    wire                    block_end;
    wire                    next_block;
    wire                    finalize;
    wire                    continue_job;
    wire [63:0]             out_v0;
    wire [63:0]             out_v1;
    wire [63:0]             out_v2;
    wire [63:0]             out_v3;
    wire                    job_clk;
    wire                    state_clk;
    wire                    mac_clk;

    // Round status
    assign last = running & (count == LAST_COUNT);
    assign mac_free = ~finished | result_taken;
    assign can_load = (~running | last) & mac_free;
    assign continue_job = running & ~last;
    assign writing = last & mac_free;

    siphash_round u_round (
        .v0_in  (state_v0),
        .v1_in  (state_v1),
        .v2_in  (state_v2),
        .v3_in  (state_v3),
        .v0_out (out_v0),
        .v1_out (out_v1),
        .v2_out (out_v2),
        .v3_out (out_v3)
    );

    // Message words for the end of a block
    assign padded = {LENGTH_BYTE, {(PADDED_BITS - 8){1'b0}}} | {{(PADDED_BITS - MESSAGE_BITS){1'b0}}, message};
    assign block_end = running & count[0] & (count <= FINAL_COUNT);
    assign next_block = block_end & (count < FINAL_COUNT);
    assign finalize = running & (count == FINAL_COUNT);

    // After the second round of block b, word b goes into v0 and word b+1 into v3.
    always @(*) begin
        v0_word = 64'd0;
        v3_word = 64'd0;
        for (block = 0; block < BLOCKS; block = block + 1) begin
            if (count[COUNT_BITS-1:1] == block[COUNT_BITS-2:0])
                v0_word = padded[64*block +: 64];
        end
        for (block = 0; block < BLOCKS - 1; block = block + 1) begin
            if (count[COUNT_BITS-1:1] == block[COUNT_BITS-2:0])
                v3_word = padded[64*(block+1) +: 64];
        end
    end

    // Job registers
    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk) begin
        message <= job_message;
        job_tag <= job_id;
    end

    // State and round count
    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (load | continue_job),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (continue_job) begin
            state_v0 <= out_v0 ^ (v0_word & {64{block_end}});
            state_v1 <= out_v1;
            state_v2 <= out_v2 ^ {56'd0, {8{finalize}}};
            state_v3 <= out_v3 ^ (v3_word & {64{next_block}});
            count <= count + 1'b1;
        end else begin
            // Initial state of the job at the inputs, with its first word already in v3
            state_v0 <= job_key[63:0] ^ 64'h736f6d6570736575;
            state_v1 <= job_key[127:64] ^ 64'h646f72616e646f6d;
            state_v2 <= job_key[63:0] ^ 64'h6c7967656e657261;
            state_v3 <= job_key[127:64] ^ 64'h7465646279746573 ^ job_message[63:0];
            count <= {COUNT_BITS{1'b0}};
        end
    end

    // MAC register
    clock_gate u_mac_gate (
        .clk         (clk),
        .enable      (writing),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    always @(posedge mac_clk) begin
        result_mac <= out_v0 ^ out_v1 ^ out_v2 ^ out_v3;
        result_id <= job_tag;
    end

    // Engine status
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            finished <= 1'b0;
        end else begin
            running <= load | (running & ~writing);
            finished <= writing | (finished & ~result_taken);
        end
    end

endmodule

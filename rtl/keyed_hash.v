// Keyed mixer of the request tuple, four HalfSipHash rounds in four stages. Stages
// one and two run the first and second round of five lanes, each lane keyed with
// its number in v0 and fed two tuple words. The lanes are XOR-combined at the end
// of stage two, and stages three and four run the two final rounds. Only stage one
// reads the key.
module keyed_hash (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [319:0] tuple,
    input  wire [127:0] key,
    output reg  [2:0]   shard,
    output reg  [7:0]   set,
    output reg  [55:0]  fingerprint
);

    localparam LANES = 5;

    reg  [128*LANES-1:0] lane_state;
    reg  [31:0]          odd_words;
    reg  [31:0]          mixed_v0;
    reg  [31:0]          mixed_v1;
    reg  [31:0]          mixed_v2;
    reg  [31:0]          mixed_v3;
    reg  [31:0]          third_v0;
    reg  [31:0]          third_v1;
    reg  [31:0]          third_v2;
    reg  [31:0]          third_v3;
    reg                  first_valid;
    reg                  second_valid;
    reg                  third_valid;
    reg  [31:0]          combined_v0;
    reg  [31:0]          combined_v1;
    reg  [31:0]          combined_v2;
    reg  [31:0]          combined_v3;
    integer              lane;

    wire [128*LANES-1:0] first_out;
    wire [128*LANES-1:0] second_out;
    wire [31:0]          round3_v0;
    wire [31:0]          round3_v1;
    wire [31:0]          round3_v2;
    wire [31:0]          round3_v3;
    wire [31:0]          round4_v0;
    wire [31:0]          round4_v1;
    wire [31:0]          round4_v2;
    wire [31:0]          round4_v3;
    wire [31:0]          h0;
    wire [31:0]          h1;
    wire                 first_clk;
    wire                 second_clk;
    wire                 third_clk;
    wire                 fourth_clk;

    // Stage valids for the clock gates
    always @(posedge clk) begin
        first_valid <= in_valid;
        second_valid <= first_valid;
        third_valid <= second_valid;
    end

    // Lane rounds
    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : g_lane
            wire [31:0] even_word = tuple[64*index +: 32];
            wire [31:0] odd_word = tuple[64*index + 32 +: 32];
            wire [31:0] round1_v0;
            wire [31:0] round1_v1;
            wire [31:0] round1_v2;
            wire [31:0] round1_v3;
            wire [31:0] round2_v0;
            wire [31:0] round2_v1;
            wire [31:0] round2_v2;
            wire [31:0] round2_v3;

            halfsip_round u_round1 (
                .v0_in  (key[31:0] ^ index),
                .v1_in  (key[63:32]),
                .v2_in  (key[95:64] ^ 32'h6c796765),
                .v3_in  (key[127:96] ^ 32'h74656462 ^ even_word),
                .v0_out (round1_v0),
                .v1_out (round1_v1),
                .v2_out (round1_v2),
                .v3_out (round1_v3)
            );

            // The odd word goes into v3 here, ahead of the stage register. Its
            // v0 side is applied to the combined state, so only the XOR of the
            // five odd words is carried.
            assign first_out[128*index +: 128] = {round1_v3 ^ odd_word, round1_v2, round1_v1, round1_v0 ^ even_word};

            halfsip_round u_round2 (
                .v0_in  (lane_state[128*index +: 32]),
                .v1_in  (lane_state[128*index + 32 +: 32]),
                .v2_in  (lane_state[128*index + 64 +: 32]),
                .v3_in  (lane_state[128*index + 96 +: 32]),
                .v0_out (round2_v0),
                .v1_out (round2_v1),
                .v2_out (round2_v2),
                .v3_out (round2_v3)
            );

            assign second_out[128*index +: 128] = {round2_v3, round2_v2, round2_v1, round2_v0};
        end
    endgenerate

    // Stage 1
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        lane_state <= first_out;
        odd_words <= tuple[63:32] ^ tuple[127:96] ^ tuple[191:160] ^ tuple[255:224] ^ tuple[319:288];
    end

    // Lane combine
    always @(*) begin
        combined_v0 = odd_words;
        combined_v1 = 32'd0;
        combined_v2 = 32'h000000ff;
        combined_v3 = 32'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            combined_v0 = combined_v0 ^ second_out[128*lane +: 32];
            combined_v1 = combined_v1 ^ second_out[128*lane + 32 +: 32];
            combined_v2 = combined_v2 ^ second_out[128*lane + 64 +: 32];
            combined_v3 = combined_v3 ^ second_out[128*lane + 96 +: 32];
        end
    end

    // Stage 2
    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        mixed_v0 <= combined_v0;
        mixed_v1 <= combined_v1;
        mixed_v2 <= combined_v2;
        mixed_v3 <= combined_v3;
    end

    // Stage 3
    halfsip_round u_round3 (
        .v0_in  (mixed_v0),
        .v1_in  (mixed_v1),
        .v2_in  (mixed_v2),
        .v3_in  (mixed_v3),
        .v0_out (round3_v0),
        .v1_out (round3_v1),
        .v2_out (round3_v2),
        .v3_out (round3_v3)
    );

    clock_gate u_third_gate (
        .clk         (clk),
        .enable      (second_valid),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    always @(posedge third_clk) begin
        third_v0 <= round3_v0;
        third_v1 <= round3_v1;
        third_v2 <= round3_v2;
        third_v3 <= round3_v3;
    end

    // Stage 4 and the output fields
    halfsip_round u_round4 (
        .v0_in  (third_v0),
        .v1_in  (third_v1),
        .v2_in  (third_v2),
        .v3_in  (third_v3),
        .v0_out (round4_v0),
        .v1_out (round4_v1),
        .v2_out (round4_v2),
        .v3_out (round4_v3)
    );

    assign h0 = round4_v1 ^ round4_v3;
    assign h1 = round4_v0 ^ round4_v2;

    clock_gate u_fourth_gate (
        .clk         (clk),
        .enable      (third_valid),
        .test_enable (scan_en),
        .gated_clk   (fourth_clk)
    );

    always @(posedge fourth_clk) begin
        shard <= round4_v0[2:0] ^ round4_v3[2:0];
        set <= h1[31:24];
        fingerprint <= {h1[23:0], h0};
    end

endmodule

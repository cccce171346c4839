// Mixer entry and the request stages that run beside the keyed mixer. The
// request arrives with its IPv4 upper address bits already cleared, and the TCP
// flags are reduced to the request kind here. Four stages then carry the
// dispatch word without its set and fingerprint, which the mixer delivers in
// step with the fourth stage.
module top_mixer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [127:0] key,
    input  wire         issue_valid,
    input  wire [379:0] issue_word,
    output reg          request_valid,
    output reg  [377:0] request_word,
    output wire [2:0]   shard,
    output wire [7:0]   set,
    output wire [55:0]  fingerprint
);

    reg  [1:0]   kind;
    reg  [2:0]   stage_valid;
    reg  [377:0] first_word;
    reg  [377:0] second_word;
    reg  [377:0] third_word;

    wire         flag_fin;
    wire         flag_syn;
    wire         flag_rst;
    wire         flag_ack;
    wire [377:0] entry_word;
    wire [319:0] tuple;
    wire         first_clk;
    wire         second_clk;
    wire         third_clk;
    wire         fourth_clk;

    // Request kind from FIN, SYN, RST and ACK
    assign flag_fin = issue_word[355];
    assign flag_syn = issue_word[356];
    assign flag_rst = issue_word[357];
    assign flag_ack = issue_word[358];

    always @(*) begin
        if (flag_syn && !flag_ack && !flag_rst && !flag_fin)
            kind = 2'd0;
        else if (flag_ack && !flag_syn && !flag_rst && !flag_fin)
            kind = 2'd1;
        else
            kind = 2'd2;
    end

    assign entry_word = {issue_word[379:359], kind, issue_word[354:0]};

    // Keyed mixer
    assign tuple = {13'd0, issue_word[26], issue_word[34:27], issue_word[25:16], issue_word[322:291], issue_word[290:35]};

    keyed_hash u_hash (
        .clk         (clk),
        .scan_en     (scan_en),
        .in_valid    (issue_valid),
        .tuple       (tuple),
        .key         (key),
        .shard       (shard),
        .set         (set),
        .fingerprint (fingerprint)
    );

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 3'd0;
            request_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], issue_valid};
            request_valid <= stage_valid[2];
        end
    end

    // Stage 1
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        first_word <= entry_word;
    end

    // Stage 2
    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (stage_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        second_word <= first_word;
    end

    // Stage 3
    clock_gate u_third_gate (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    always @(posedge third_clk) begin
        third_word <= second_word;
    end

    // Stage 4
    clock_gate u_fourth_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (fourth_clk)
    );

    always @(posedge fourth_clk) begin
        request_word <= third_word;
    end

endmodule

// Verdict merge of one facing pair, shard PAIR in the north row and shard
// PAIR + 4 in the south row. Each shard feeds a four-entry FIFO, and the pair
// register takes one verdict a cycle from the two FIFO heads in turn, straight
// from the shard when its FIFO is empty. A credit goes back to the shard for
// every verdict that leaves its side, and the shard number is added here.
module top_pair_merge #(
    parameter PAIR = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        north_valid,
    input  wire [92:0] north_data,
    output reg         north_credit,
    input  wire        south_valid,
    input  wire [92:0] south_data,
    output reg         south_credit,
    output reg         pair_valid,
    output wire [95:0] pair_data,
    input  wire        pair_ready
);

    localparam [1:0] PAIR_BITS = PAIR;

    reg         prefer_south;
    reg  [93:0] pair_word;

    wire        north_head_valid;
    wire [92:0] north_head;
    wire        south_head_valid;
    wire [92:0] south_head;
    wire        pair_free;
    wire        load;
    wire        choose_south;
    wire        pair_clk;

    // Side FIFOs
    top_bypass_fifo #(
        .WIDTH     (93),
        .ADDR_BITS (2)
    ) u_north_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (north_valid),
        .push_data  (north_data),
        .pop        (load & ~choose_south),
        .head_valid (north_head_valid),
        .head_data  (north_head)
    );

    top_bypass_fifo #(
        .WIDTH     (93),
        .ADDR_BITS (2)
    ) u_south_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (south_valid),
        .push_data  (south_data),
        .pop        (load & choose_south),
        .head_valid (south_head_valid),
        .head_data  (south_head)
    );

    // Side choice
    assign pair_free = ~pair_valid | pair_ready;
    assign choose_south = south_head_valid & (~north_head_valid | prefer_south);
    assign load = pair_free & (north_head_valid | south_head_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_south <= 1'b0;
            pair_valid <= 1'b0;
            north_credit <= 1'b0;
            south_credit <= 1'b0;
        end else begin
            if (load)
                prefer_south <= ~choose_south;
            pair_valid <= load | (pair_valid & ~pair_ready);
            north_credit <= load & ~choose_south;
            south_credit <= load & choose_south;
        end
    end

    // The pair register keeps the side bit in place of the shard number.
    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_word <= choose_south ? {1'b1, south_head} : {1'b0, north_head};
    end

    assign pair_data = {pair_word[92:85], pair_word[93], PAIR_BITS, pair_word[84:0]};

endmodule

// Ring entry register, head node and the hash key
module top_ring_head (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         core_cross_rst_n,
    input  wire         ring_cross_rst_n,
    input  wire         scan_en,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    output wire [127:0] key,
    output reg          key_valid
);

    reg          entry_valid;
    reg  [7:0]   entry_data;

    wire         cmd_toggle;
    wire [1:0]   cmd_op;
    wire [127:0] cmd_data;
    wire         cmd_ack;
    wire         pending;
    wire [1:0]   op;

    // Entry register
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            entry_valid <= 1'b0;
        else
            entry_valid <= ring_in_valid;
    end

    always @(posedge ring_clk) begin
        entry_data <= ring_in_data;
    end

    // Head node, hop 0
    ring_node #(
        .HEAD (1)
    ) u_node (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .cross_rst_n (ring_cross_rst_n),
        .in_valid    (entry_valid),
        .in_data     (entry_data),
        .out_valid   (ring_out_valid),
        .out_data    (ring_out_data),
        .cmd_toggle  (cmd_toggle),
        .cmd_op      (cmd_op),
        .cmd_data    (cmd_data),
        .cmd_ack     (cmd_ack)
    );

    // The crossing's data register is the key register itself.
    ring_cross_core u_cross (
        .clk         (clk),
        .cross_rst_n (core_cross_rst_n),
        .scan_en     (scan_en),
        .cmd_toggle  (cmd_toggle),
        .cmd_op      (cmd_op),
        .cmd_data    (cmd_data),
        .pending     (pending),
        .op          (op),
        .data        (key),
        .done        (pending),
        .cmd_ack     (cmd_ack)
    );

    // A ring reset alone leaves the key valid.
    always @(posedge clk) begin
        if (!rst_n)
            key_valid <= 1'b0;
        else if (pending && op == 2'd3)
            key_valid <= 1'b1;
    end

endmodule

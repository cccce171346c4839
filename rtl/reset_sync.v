// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire hold_n;
    wire first_qn;
    wire second_qn;

    // test_mode keeps both stages out of reset during shift
    assign hold_n = async_rst_n | test_mode;

    // first stage clears to 0 and then samples 1, so its QN falls on release
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (hold_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    // second stage is set in reset, so its QN is the active-low output
    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (hold_n),
        .QN     (second_qn)
    );

    assign rst_n = second_qn | test_mode;

endmodule

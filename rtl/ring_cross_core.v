// Core half of the ring-to-core crossing. The ring node's toggle is
// synchronized and compared with the last value taken, and a difference loads
// the held command into a core register. The acknowledge follows only when the
// consumer reports the command applied.
module ring_cross_core (
    input  wire         clk,
    input  wire         cross_rst_n,
    input  wire         scan_en,
    input  wire         cmd_toggle,
    input  wire [1:0]   cmd_op,
    input  wire [127:0] cmd_data,
    output wire         pending,
    output reg  [1:0]   op,
    output reg  [127:0] data,
    input  wire         done,
    output reg          cmd_ack
);

    reg  toggle_taken;

    wire toggle_seen;
    wire capture;
    wire capture_clk;

    // Toggle synchronizer
    sync_bit u_toggle_sync (
        .clk      (clk),
        .rst_n    (cross_rst_n),
        .async_in (cmd_toggle),
        .sync_out (toggle_seen)
    );

    assign capture = toggle_seen ^ toggle_taken;

    always @(posedge clk) begin
        if (!cross_rst_n) begin
            toggle_taken <= 1'b0;
            cmd_ack <= 1'b0;
        end else begin
            toggle_taken <= toggle_seen;
            if (done)
                cmd_ack <= toggle_taken;
        end
    end

    assign pending = toggle_taken ^ cmd_ack;

    // Captured command
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        op <= cmd_op;
        data <= cmd_data;
    end

endmodule

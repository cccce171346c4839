// Reset synchronizers and the reset pipeline. Each pin reset is synchronized in
// its own domain and in the other one, and the cross-domain copies pass two
// ordinary flops so that they assert synchronously as well. Every reset then
// goes through two pipeline flops to the shards, which register it once more.
// The top's own logic takes a third flop, and all levels leave reset in the
// same cycle.
module top_reset (
    input  wire core_clock,
    input  wire ring_clock,
    input  wire rst_n,
    input  wire ring_rst_n,
    input  wire test_mode,
    output wire shard_rst_n,
    output wire shard_ring_rst_n,
    output wire shard_xring_rst_n,
    output wire shard_xcore_rst_n,
    output reg  top_rst_n,
    output reg  top_ring_rst_n,
    output reg  head_core_cross_rst_n,
    output reg  head_ring_cross_rst_n
);

    reg  [1:0] core_pipe;
    reg  [1:0] ring_pipe;
    reg  [3:0] xring_pipe;
    reg  [3:0] xcore_pipe;

    wire       core_synced_n;
    wire       ring_synced_n;
    wire       xring_synced_n;
    wire       xcore_synced_n;

    // Synchronizers
    reset_sync u_core_sync (
        .clk         (core_clock),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_synced_n)
    );

    reset_sync u_ring_sync (
        .clk         (ring_clock),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_synced_n)
    );

    reset_sync u_xring_sync (
        .clk         (core_clock),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (xring_synced_n)
    );

    reset_sync u_xcore_sync (
        .clk         (ring_clock),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (xcore_synced_n)
    );

    // Core domain pipeline
    always @(posedge core_clock) begin
        core_pipe <= {core_pipe[0], core_synced_n};
        xring_pipe <= {xring_pipe[2:0], xring_synced_n};
        top_rst_n <= core_pipe[1];
        head_core_cross_rst_n <= core_pipe[1] & xring_pipe[3];
    end

    // Ring domain pipeline
    always @(posedge ring_clock) begin
        ring_pipe <= {ring_pipe[0], ring_synced_n};
        xcore_pipe <= {xcore_pipe[2:0], xcore_synced_n};
        top_ring_rst_n <= ring_pipe[1];
        head_ring_cross_rst_n <= ring_pipe[1] & xcore_pipe[3];
    end

    assign shard_rst_n = core_pipe[1];
    assign shard_ring_rst_n = ring_pipe[1];
    assign shard_xring_rst_n = xring_pipe[3];
    assign shard_xcore_rst_n = xcore_pipe[3];

endmodule

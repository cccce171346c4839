// Two-flop synchronizer for one level signal
module sync_bit (
    input  wire clk,
    input  wire rst_n,
    input  wire async_in,
    output wire sync_out
);

    reg first;
    reg second;

    always @(posedge clk) begin
        if (!rst_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= async_in;
            second <= first;
        end
    end

    assign sync_out = second;

endmodule

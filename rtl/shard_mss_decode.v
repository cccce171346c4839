// MSS of a cookie's two-bit MSS index
module shard_mss_decode (
    input  wire [1:0]  index,
    output reg  [15:0] mss
);

    always @(*) begin
        case (index)
            2'd0: mss = 16'd536;
            2'd1: mss = 16'd1220;
            2'd2: mss = 16'd1440;
            default: mss = 16'd1460;
        endcase
    end

endmodule

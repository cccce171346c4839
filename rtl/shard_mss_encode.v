// Cookie MSS index: the largest of 536, 1220, 1440 and 1460 not above the SYN's MSS
module shard_mss_encode (
    input  wire [15:0] mss,
    output reg  [1:0]  index
);

    // Index 0 also covers an MSS below 536 or an absent option
    always @(*) begin
        if (mss >= 16'd1460)
            index = 2'd3;
        else if (mss >= 16'd1440)
            index = 2'd2;
        else if (mss >= 16'd1220)
            index = 2'd1;
        else
            index = 2'd0;
    end

endmodule

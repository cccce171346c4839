// Maintenance change of one tenant word: a limits write or a count decrement
module shard_tenant_update (
    input  wire [63:0] word,
    input  wire        limits,
    input  wire [9:0]  quota,
    input  wire [12:0] burst,
    input  wire [9:0]  rate,
    output wire [63:0] updated
);

    // A limits write fills the bucket and keeps the count and the last tick
    assign updated = limits ? {word[63:56], rate, burst, burst, quota, word[9:0]}
                            : {word[63:10], word[9:0] - 10'd1};

endmodule

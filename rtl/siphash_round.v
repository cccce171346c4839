// One SipRound on four 64-bit words
module siphash_round (
    input  wire [63:0] v0_in,
    input  wire [63:0] v1_in,
    input  wire [63:0] v2_in,
    input  wire [63:0] v3_in,
    output wire [63:0] v0_out,
    output wire [63:0] v1_out,
    output wire [63:0] v2_out,
    output wire [63:0] v3_out
);

    wire [63:0] first_sum0;
    wire [63:0] first_sum2;
    wire [63:0] first_v1;
    wire [63:0] first_v3;
    wire [63:0] second_sum0;
    wire [63:0] second_sum2;

    // First half
    assign first_sum0 = v0_in + v1_in;
    assign first_v1 = {v1_in[50:0], v1_in[63:51]} ^ first_sum0;
    assign first_sum2 = v2_in + v3_in;
    assign first_v3 = {v3_in[47:0], v3_in[63:48]} ^ first_sum2;

    // Second half
    assign second_sum0 = {first_sum0[31:0], first_sum0[63:32]} + first_v3;
    assign second_sum2 = first_sum2 + first_v1;

    assign v0_out = second_sum0;
    assign v1_out = {first_v1[46:0], first_v1[63:47]} ^ second_sum2;
    assign v2_out = {second_sum2[31:0], second_sum2[63:32]};
    assign v3_out = {first_v3[42:0], first_v3[63:43]} ^ second_sum0;

endmodule

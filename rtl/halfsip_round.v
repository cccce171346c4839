// One HalfSipHash round on four 32-bit words
module halfsip_round (
    input  wire [31:0] v0_in,
    input  wire [31:0] v1_in,
    input  wire [31:0] v2_in,
    input  wire [31:0] v3_in,
    output wire [31:0] v0_out,
    output wire [31:0] v1_out,
    output wire [31:0] v2_out,
    output wire [31:0] v3_out
);

    wire [31:0] first_sum0;
    wire [31:0] first_sum2;
    wire [31:0] first_v1;
    wire [31:0] first_v3;
    wire [31:0] second_sum0;
    wire [31:0] second_sum2;

    // First half
    assign first_sum0 = v0_in + v1_in;
    assign first_v1 = {v1_in[26:0], v1_in[31:27]} ^ first_sum0;
    assign first_sum2 = v2_in + v3_in;
    assign first_v3 = {v3_in[23:0], v3_in[31:24]} ^ first_sum2;

    // Second half
    assign second_sum0 = {first_sum0[15:0], first_sum0[31:16]} + first_v3;
    assign second_sum2 = first_sum2 + first_v1;

    assign v0_out = second_sum0;
    assign v1_out = {first_v1[18:0], first_v1[31:19]} ^ second_sum2;
    assign v2_out = {second_sum2[15:0], second_sum2[31:16]};
    assign v3_out = {first_v3[24:0], first_v3[31:25]} ^ second_sum0;

endmodule

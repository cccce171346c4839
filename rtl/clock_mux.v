// Test clock mux; select is static in each mode
module clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire select_test,
    output wire clk_out
);

    assign clk_out = select_test ? test_clk : func_clk;

endmodule

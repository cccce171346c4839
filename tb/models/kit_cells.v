// Behavioural models of the kit cells that the RTL instantiates, for the project's own runs

module DFFASRHQNx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    output wire QN
);

    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN)
            state <= 1'b0;
        else if (!SETN)
            state <= 1'b1;
        else
            state <= D;
    end

    assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            open <= ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule

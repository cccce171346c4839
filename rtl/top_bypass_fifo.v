// FIFO whose head shows the arriving word while it is empty. Every arrival is
// written, also one that leaves in the same cycle, and the write enables never
// wait for the reader's decision. Push and pop in the same cycle on an empty
// FIFO move both pointers and leave it empty.
module top_bypass_fifo #(
    parameter WIDTH = 93,
    parameter ADDR_BITS = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [ADDR_BITS-1:0]   write_pointer;
    reg  [ADDR_BITS-1:0]   read_pointer;
    reg  [ADDR_BITS:0]     count;
    reg                    empty;
    reg  [WIDTH-1:0]       stored_head;
    integer                index;

    wire [DEPTH*WIDTH-1:0] stored;

    // Entries
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg  [WIDTH-1:0] word;
            wire             entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= push_data;
            end

            assign stored[WIDTH*entry +: WIDTH] = word;
        end
    endgenerate

    // Pointers and count. The empty flag is a register of its own because it
    // starts the reader's arbitration.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {ADDR_BITS{1'b0}};
            read_pointer <= {ADDR_BITS{1'b0}};
            count <= {(ADDR_BITS+1){1'b0}};
            empty <= 1'b1;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            if (push && !pop) begin
                count <= count + 1'b1;
                empty <= 1'b0;
            end else if (pop && !push) begin
                count <= count - 1'b1;
                empty <= (count == {{ADDR_BITS{1'b0}}, 1'b1});
            end
        end
    end

    // Head
    always @(*) begin
        stored_head = stored[WIDTH-1:0];
        for (index = 1; index < DEPTH; index = index + 1) begin
            if (read_pointer == index[ADDR_BITS-1:0])
                stored_head = stored[WIDTH*index +: WIDTH];
        end
    end

    assign head_valid = ~empty | push;
    assign head_data = empty ? push_data : stored_head;

endmodule

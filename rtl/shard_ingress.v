// Four-entry input FIFO of the shard with one credit pulse per freed entry
module shard_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req_valid,
    input  wire [441:0] req_data,
    output reg          req_credit,

    input  wire         take,
    output wire         head_valid,
    output wire [15:0]  head_tag,
    output wire [9:0]   head_tenant,
    output wire         head_v6,
    output wire [7:0]   head_proto,
    output wire [127:0] head_src_addr,
    output wire [127:0] head_dst_addr,
    output wire [15:0]  head_src_port,
    output wire [15:0]  head_dst_port,
    output wire [31:0]  head_ack,
    output wire [1:0]   head_kind,
    output wire [15:0]  head_mss,
    output wire [3:0]   head_wscale,
    output wire         head_sack_ok,
    output wire [7:0]   head_set,
    output wire [55:0]  head_fingerprint
);

    localparam WIDTH = 442;

    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [2:0] count;

    wire       full;
    wire       push;
    wire       pop;
    wire [377:0] head;

    assign full = count[2];
    assign push = req_valid & !full;
    assign pop = take & head_valid;
    assign head_valid = count != 3'd0;

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            req_credit <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'b00, push} - {2'b00, pop};
            req_credit <= pop;
        end
    end

    // Entry storage
    wire [4*WIDTH-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            wire entry_clk;
            reg  [WIDTH-1:0] data;

            // The free slot under the write pointer loads every cycle, so
            // the gate's enable comes from registers and not from req_valid.
            clock_gate u_gate (
                .clk         (clk),
                .enable      (!full && write_pointer == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= req_data;

            assign entries[i*WIDTH +: WIDTH] = data;
        end
    endgenerate

    assign head = entries[read_pointer*WIDTH +: 378];

    // Head key register
    // The set and fingerprint of the head are kept in a register of their own,
    // so the in-flight match at issue starts from a flop and not from the
    // entry mux.
    reg  [63:0] head_key;
    wire [1:0]  next_pointer;
    wire [63:0] next_key;
    wire        key_load;
    wire        key_clk;

    assign next_pointer = read_pointer + 2'd1;
    assign next_key = entries[next_pointer*WIDTH + 378 +: 64];
    // An empty FIFO's key register loads every cycle, as nothing reads it
    // until head_valid rises.
    assign key_load = pop | !head_valid;

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_load),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always @(posedge key_clk)
        head_key <= (pop && count >= 3'd2) ? next_key : req_data[441:378];

    // Dispatch word fields
    assign head_tag = head[15:0];
    assign head_tenant = head[25:16];
    assign head_v6 = head[26];
    assign head_proto = head[34:27];
    assign head_src_addr = head[162:35];
    assign head_dst_addr = head[290:163];
    assign head_src_port = head[306:291];
    assign head_dst_port = head[322:307];
    assign head_ack = head[354:323];
    assign head_kind = head[356:355];
    assign head_mss = head[372:357];
    assign head_wscale = head[376:373];
    assign head_sack_ok = head[377];
    assign head_set = head_key[7:0];
    assign head_fingerprint = head_key[63:8];

endmodule

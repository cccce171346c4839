// Configuration ring node. Every ring word is registered and passed on, and a
// parser follows the command boundaries so that each header can be matched
// against this node's hop and ops. A taken command's payload is kept in
// cmd_data, and cmd_toggle flips once it is complete. Until the core half
// acknowledges that toggle the node takes no new command and forwards it as if
// it were addressed further down the ring.
module ring_node #(
    parameter HEAD = 0
) (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         cross_rst_n,
    input  wire         in_valid,
    input  wire [7:0]   in_data,
    output reg          out_valid,
    output reg  [7:0]   out_data,
    output reg          cmd_toggle,
    output reg  [1:0]   cmd_op,
    output reg  [127:0] cmd_data,
    input  wire         cmd_ack
);

    reg        in_command;
    reg        capturing;
    reg        complete;
    reg  [1:0] command_op;
    reg  [3:0] byte_index;
    reg  [3:0] last_index;
    reg  [7:0] forward_data;
    integer    position;

    wire       ack_seen;
    wire       header;
    wire       payload;
    wire       header_done;
    wire       header_broadcast;
    wire [3:0] header_hop;
    wire [1:0] header_op;
    wire       op_accepted;
    wire       addressed;
    wire       busy;
    wire       take;
    wire       last_byte;

    // Header fields
    assign header = in_valid & ~in_command;
    assign payload = in_valid & in_command;
    assign header_done = in_data[7];
    assign header_broadcast = in_data[6];
    assign header_hop = in_data[5:2];
    assign header_op = in_data[1:0];

    // The head node takes only an addressed hash key load.
    generate
        if (HEAD != 0) begin : g_head
            assign op_accepted = (header_op == 2'd3) & ~header_broadcast;
        end else begin : g_shard
            assign op_accepted = (header_op != 2'd3);
        end
    endgenerate

    assign addressed = ~header_done & (header_broadcast | (header_hop == 4'd0));

    // Acknowledge from the core half
    sync_bit u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (cross_rst_n),
        .async_in (cmd_ack),
        .sync_out (ack_seen)
    );

    assign busy = complete | (cmd_toggle ^ ack_seen);
    assign take = header & addressed & op_accepted & ~busy & cross_rst_n;

    // Forwarded word
    always @(*) begin
        if (!header || header_done || header_broadcast)
            forward_data = in_data;
        else if (take)
            forward_data = {1'b1, in_data[6:0]};
        else
            forward_data = {2'b00, header_hop - 4'd1, header_op};
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always @(posedge ring_clk) begin
        out_data <= forward_data;
    end

    // Payload length by op
    always @(*) begin
        case (command_op)
            2'd0:    last_index = 4'd4;
            2'd2:    last_index = 4'd7;
            default: last_index = 4'd15;
        endcase
    end

    assign last_byte = payload & (byte_index == last_index);

    // Parser
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_command <= 1'b0;
            capturing <= 1'b0;
            complete <= 1'b0;
        end else begin
            complete <= last_byte & capturing;
            if (header) begin
                in_command <= 1'b1;
                capturing <= take;
            end else if (last_byte) begin
                in_command <= 1'b0;
                capturing <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            command_op <= header_op;
            byte_index <= 4'd0;
        end else if (payload) begin
            byte_index <= byte_index + 4'd1;
        end
    end

    // Held command
    always @(posedge ring_clk) begin
        if (take)
            cmd_op <= header_op;
    end

    // The node has no scan_en, so these bytes load through enables rather
    // than a clock gate, which would stop them during shift.
    always @(posedge ring_clk) begin
        for (position = 0; position < 16; position = position + 1) begin
            if (payload && capturing && byte_index == position[3:0])
                cmd_data[8*position +: 8] <= in_data;
        end
    end

    // The toggle flips one ring cycle after the last byte. The core then
    // samples data that has been still for a full ring cycle.
    always @(posedge ring_clk) begin
        if (!cross_rst_n)
            cmd_toggle <= 1'b0;
        else if (complete)
            cmd_toggle <= ~cmd_toggle;
    end

endmodule

// Ring registers, cookie secrets and the shard's time base.
// A config write or secret load is applied in the cycle the crossing shows it,
// and a limits write is handed to maintenance, which applies it in a slot.
// The crossing is acknowledged with a one-cycle done pulse after either.
module shard_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cross_pending,
    input  wire [1:0]   cross_op,
    input  wire [127:0] cross_data,
    output reg          cross_done,

    output reg          limits_pending,
    input  wire         limits_done,

    input  wire         sweep_done,
    output reg          cfg_ready,

    output wire         tick,
    output reg  [7:0]   now,
    output reg  [7:0]   live_low,
    output reg          live_wraps,
    output reg  [15:0]  time_slot,
    output reg  [15:0]  walk_period,

    output reg  [127:0] secret0,
    output reg  [127:0] secret1,
    output reg  [1:0]   secret_valid,
    output reg          generation
);

    localparam OP_CONFIG = 2'd0;
    localparam OP_SECRET = 2'd1;
    localparam OP_LIMITS = 2'd2;

    // Command acceptance
    // A command counts as seen until the crossing drops pending, so a pending
    // flag that stays up a few cycles after done is never applied twice.
    reg          seen;
    wire         fresh;
    wire         apply;
    wire         config_write;
    wire         secret_load;
    wire [7:0]   register_index;
    wire [23:0]  register_value;

    assign fresh = cross_pending & !seen;
    assign apply = fresh & (cross_op != OP_LIMITS);
    assign config_write = apply & (cross_op == OP_CONFIG);
    assign secret_load = apply & (cross_op == OP_SECRET);
    assign register_index = cross_data[7:0];
    assign register_value = cross_data[31:8];

    // limits_pending is registered and falls with limits_done, so the
    // maintenance unit never sees one command twice
    always @(posedge clk) begin
        if (!rst_n) begin
            seen <= 1'b0;
            cross_done <= 1'b0;
            limits_pending <= 1'b0;
        end else begin
            limits_pending <= fresh & (cross_op == OP_LIMITS) & !limits_done;
            if (apply | limits_done)
                seen <= 1'b1;
            else if (!cross_pending)
                seen <= 1'b0;
            cross_done <= apply | limits_done;
        end
    end

    // Config registers
    reg  [23:0] tick_period;
    reg  [6:0]  expiry;
    reg  [7:0]  slot_ticks;
    wire        config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            tick_period <= 24'd0;
            expiry <= 7'd64;
            slot_ticks <= 8'd1;
            walk_period <= 16'd256;
        end else begin
            case (register_index)
                8'd0: tick_period <= register_value[23:0];
                8'd1: expiry <= register_value[6:0];
                8'd2: slot_ticks <= register_value[7:0];
                8'd3: walk_period <= register_value[15:0];
                default: ;
            endcase
        end
    end

    // Tick and cookie time slot
    reg  [23:0] cycle_count;
    reg  [7:0]  slot_tick_count;
    wire        slot_end;
    wire [7:0]  now_next;
    wire [6:0]  expiry_next;

    assign tick = (tick_period != 24'd0) && (cycle_count >= tick_period - 24'd1);
    assign slot_end = (slot_ticks != 8'd0) && (slot_tick_count + 8'd1 >= slot_ticks);

    // An entry is live while its stamp lies in now - expiry to now, modulo
    // 256. The lower end and whether the range wraps are registered with now,
    // so the pipeline tests a stamp with two comparisons instead of a subtract.
    assign now_next = now + {7'd0, tick};
    assign expiry_next = (config_write && register_index == 8'd1) ? register_value[6:0] : expiry;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= 24'd0;
            slot_tick_count <= 8'd0;
            now <= 8'd0;
            live_low <= 8'd192;
            live_wraps <= 1'b1;
            time_slot <= 16'd0;
        end else begin
            if (tick_period == 24'd0 || tick)
                cycle_count <= 24'd0;
            else
                cycle_count <= cycle_count + 24'd1;
            now <= now_next;
            live_low <= now_next - {1'b0, expiry_next};
            live_wraps <= now_next < {1'b0, expiry_next};
            if (tick) begin
                if (slot_end) begin
                    slot_tick_count <= 8'd0;
                    time_slot <= time_slot + 16'd1;
                end else if (slot_ticks != 8'd0) begin
                    slot_tick_count <= slot_tick_count + 8'd1;
                end
            end
        end
    end

    // Secrets
    // A load writes the register that the generation bit does not name and
    // then flips the bit, so a cookie's generation bit indexes its secret
    // directly. Only the valid bits are reset.
    wire secret0_clk;
    wire secret1_clk;

    clock_gate u_secret0_gate (
        .clk         (clk),
        .enable      (secret_load & generation),
        .test_enable (scan_en),
        .gated_clk   (secret0_clk)
    );

    clock_gate u_secret1_gate (
        .clk         (clk),
        .enable      (secret_load & !generation),
        .test_enable (scan_en),
        .gated_clk   (secret1_clk)
    );

    always @(posedge secret0_clk)
        secret0 <= cross_data;

    always @(posedge secret1_clk)
        secret1 <= cross_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            secret_valid <= 2'b00;
            generation <= 1'b0;
            cfg_ready <= 1'b0;
        end else begin
            if (secret_load) begin
                secret_valid[!generation] <= 1'b1;
                generation <= !generation;
            end
            cfg_ready <= sweep_done & secret_valid[generation];
        end
    end

endmodule

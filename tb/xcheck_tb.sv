// Four-state reset check of syn_admit: no control output is X or Z after reset
module xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RESET_RING_CYCLES = 16;
    localparam int SWEEP_CYCLES = 512;
    localparam int IDLE_CYCLES = 700;
    localparam int READY_CYCLES = 1500;
    localparam int TAIL_CYCLES = 300;
    localparam int COMMAND_GAP = 40;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;
    logic         req_valid = 1'b0;
    wire          req_ready;
    logic [415:0] req_data = '0;
    wire          verdict_valid;
    logic         verdict_ready = 1'b1;
    wire  [95:0]  verdict_data;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;

    syn_admit dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (verdict_ready),
        .verdict_data   (verdict_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Clocks
    // The 0.909 ns period is split 455 and 454 ps, because the time step is 1 ps.
    initial begin
        #0.454;
        forever begin
            clk = 1'b1;
            #0.455;
            clk = 1'b0;
            #0.454;
        end
    end

    initial begin
        #1.3;
        forever begin
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
            #5.0;
        end
    end

    initial begin
        #2.5;
        forever begin
            scan_clk = 1'b1;
            #5.0;
            scan_clk = 1'b0;
            #5.0;
        end
    end

    // Records
    bit checking = 1'b0;
    int core_cycle = 0;
    int ring_cycle = 0;
    int ready_cycle = 0;
    int checked [string];
    int failed [string];
    int failures = 0;

    function automatic void expect_known(string name, logic [95:0] value, int cycle);
        checked[name]++;
        if ($isunknown(value)) begin
            failed[name]++;
            failures++;
            if (failed[name] <= 3)
                $display("xcheck: %s is X or Z at %0.3f ns, cycle %0d after release", name, $realtime, cycle);
        end
    endfunction

    // Core domain checks, sampled at the falling edge
    always @(negedge clk) begin
        if (checking) begin
            core_cycle++;
            expect_known("req_ready", 96'(req_ready), core_cycle);
            expect_known("verdict_valid", 96'(verdict_valid), core_cycle);
            if (verdict_valid === 1'b1)
                expect_known("verdict_data", verdict_data, core_cycle);
            if (req_ready === 1'b1 && ready_cycle == 0)
                ready_cycle = core_cycle;
        end
    end

    // Ring domain checks
    always @(negedge ring_clk) begin
        if (checking) begin
            ring_cycle++;
            expect_known("ring_out_valid", 96'(ring_out_valid), ring_cycle);
            if (ring_out_valid === 1'b1)
                expect_known("ring_out_data", 96'(ring_out_data), ring_cycle);
        end
    end

    // Ring commands
    // Bytes change at the falling edge of ring_clk, half a cycle from the
    // edge that samples them.
    task automatic ring_command(input logic [7:0] header, input logic [127:0] payload);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = header;
        for (int index = 0; index < 16; index++) begin
            @(negedge ring_clk);
            ring_in_data = payload[8*index +: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        repeat (COMMAND_GAP) @(negedge ring_clk);
    endtask

    // Reset, release, configuration and the check window
    initial begin
        realtime released;

        #(RESET_RING_CYCLES * 10.0);
        @(posedge ring_clk);
        #1.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = $realtime;
        checking = 1'b1;
        $display("xcheck: resets held low for %0.1f ns, at least %0d ring_clk cycles", released, RESET_RING_CYCLES);

        // The ring stays idle through the core sweep. The hash key and one
        // secret are then loaded, so that req_ready can rise and the skid
        // and credit logic behind it is seen as well.
        wait (core_cycle == IDLE_CYCLES);
        ring_command(8'h03, 128'h0f0e0d0c_0b0a0908_07060504_03020100);
        ring_command(8'h41, 128'hafaeadac_abaaa9a8_a7a6a5a4_a3a2a1a0);
        $display("xcheck: hash key and secret sent by core cycle %0d", core_cycle);

        wait (ready_cycle != 0 || core_cycle == READY_CYCLES + IDLE_CYCLES);
        repeat (TAIL_CYCLES) @(negedge clk);
        checking = 1'b0;

        foreach (checked[name])
            $display("xcheck: %s, %0d samples, %0d unknown", name, checked[name], failed.exists(name) ? failed[name] : 0);

        if (failures != 0) begin
            $display("BENCH FAIL");
            $error("xcheck: %0d samples of outputs were unknown", failures);
        end else if (ready_cycle == 0) begin
            $display("BENCH FAIL");
            $error("xcheck: req_ready never rose, so the logic behind it was not seen");
        end else if (core_cycle < SWEEP_CYCLES + TAIL_CYCLES || !checked.exists("ring_out_data")) begin
            $display("BENCH FAIL");
            $error("xcheck: the check window did not cover the sweep and the ring traffic");
        end else begin
            $display("xcheck: %0d core and %0d ring cycles checked, req_ready rose at core cycle %0d",
                     core_cycle, ring_cycle, ready_cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

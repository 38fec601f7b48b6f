// ============================================================================
// reset_x_tb.v
// Control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real CLK_PERIOD   = 0.941;
    localparam real RING_PERIOD  = 10.0;
    localparam int  RESET_CYCLES = 4;
    localparam int  RUN_CYCLES   = 600;

    // ------------------------------------------------------------------------
    // Clocks and idle inputs
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n;
    reg ring_rst_n;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    wire         tone_ready;
    wire         out_valid;
    wire [95:0]  out_data;
    wire         bnd_in_ready;
    wire         bnd_out_valid;
    wire [95:0]  bnd_out_data;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire         ring_out_first;
    wire [7:0]   ring_out_data;
    wire [15:0]  scan_out;

    // Valids are low and the downstream readies high, so nothing is offered
    // and nothing is held back.
    clic dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tone_valid     (1'b0),
        .tone_ready     (tone_ready),
        .tone_first     (1'b0),
        .tone_symbol    (1'b0),
        .tone_data      (192'd0),
        .out_valid      (out_valid),
        .out_ready      (1'b1),
        .out_data       (out_data),
        .bnd_in_valid   (1'b0),
        .bnd_in_ready   (bnd_in_ready),
        .bnd_in_data    (100'd0),
        .bnd_out_valid  (bnd_out_valid),
        .bnd_out_ready  (1'b1),
        .bnd_out_data   (bnd_out_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_ready  (ring_in_ready),
        .ring_in_first  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (1'b1),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Each output is checked from the release of its own domain's reset.
    localparam int OUTPUTS = 9;

    localparam logic [OUTPUTS-1:0] RING_SIDE = 9'b1_0111_0000;

    string names [OUTPUTS] = '{"tone_ready", "out_valid", "bnd_in_ready", "bnd_out_valid",
                               "ring_in_ready", "ring_out_valid", "ring_out_first",
                               "scan_out[14:0]", "scan_out[15]"};

    function automatic logic [OUTPUTS-1:0] unknown_outputs();
        return {$isunknown(scan_out[15]), $isunknown(scan_out[14:0]), $isunknown(ring_out_first),
                $isunknown(ring_out_valid), $isunknown(ring_in_ready), $isunknown(bnd_out_valid),
                $isunknown(bnd_in_ready), $isunknown(out_valid), $isunknown(tone_ready)};
    endfunction

    reg  core_checking = 1'b0;
    reg  ring_checking = 1'b0;
    int  checks [OUTPUTS];
    int  failures [OUTPUTS];
    real first_failure [OUTPUTS];
    real first_check [OUTPUTS];
    real tone_ready_time = -1.0;
    real bnd_in_ready_time = -1.0;

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            checks[index] = 0;
            failures[index] = 0;
        end
    end

    // Outputs only move at clock edges, so a sample just after every edge of
    // either clock sees every value that they take.
    always @(clk or ring_clk) begin
        if (core_checking || ring_checking) begin
            #0.001;
            check_outputs();
        end
    end

    task automatic check_outputs();
        logic [OUTPUTS-1:0] unknown;
        unknown = unknown_outputs();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (RING_SIDE[index] ? !ring_checking : !core_checking) begin
                continue;
            end
            if (checks[index] == 0) begin
                first_check[index] = $realtime;
            end
            checks[index]++;
            if (unknown[index]) begin
                if (failures[index] == 0) begin
                    first_failure[index] = $realtime;
                end
                failures[index]++;
            end
        end
        if (tone_ready === 1'b1 && tone_ready_time < 0.0) begin
            tone_ready_time = $realtime;
        end
        if (bnd_in_ready === 1'b1 && bnd_in_ready_time < 0.0) begin
            bnd_in_ready_time = $realtime;
        end
    endtask

    task automatic report_rise(string name, real moment);
        if (moment < 0.0) begin
            $display("%-15s never high", name);
        end else begin
            $display("%-15s first high at %0.3f ns", name, moment);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The resets start unknown and fall at time zero, so that the falling
    // edge reaches the synchronizers' asynchronous clear. Each is released
    // after exactly four periods of its own clock.
    initial begin
        rst_n = 1'b0;
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
    end

    initial begin
        ring_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int total;
    int fewest;

    initial begin
        wait (rst_n);
        core_checking = 1'b1;
        check_outputs();
    end

    initial begin
        wait (ring_rst_n);
        ring_checking = 1'b1;
        check_outputs();
    end

    initial begin
        #(RESET_CYCLES * CLK_PERIOD);
        repeat (RUN_CYCLES) @(posedge clk);
        #0.01;
        core_checking = 1'b0;
        ring_checking = 1'b0;

        total = 0;
        fewest = checks[0];
        for (int index = 0; index < OUTPUTS; index++) begin
            total += failures[index];
            fewest = (checks[index] < fewest) ? checks[index] : fewest;
            if (failures[index] != 0) begin
                $display("%-15s unknown at %0d of %0d edges, first at %0.3f ns", names[index],
                         failures[index], checks[index], first_failure[index]);
            end else begin
                $display("%-15s known at all %0d edges from %0.3f ns", names[index], checks[index],
                         first_check[index]);
            end
        end
        report_rise("tone_ready", tone_ready_time);
        report_rise("bnd_in_ready", bnd_in_ready_time);
        $display("checked until %0.3f ns", $realtime);

        if (total == 0 && fewest > RUN_CYCLES) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL");
        end
        $finish;
    end

endmodule

// ============================================================================
// scan_shift_tb.v
// Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  CHAINS = 16;
    localparam int  EXTRA  = 8;
    localparam int  PAUSE  = 16;
    localparam int  DEPTH  = 8192;
    localparam real PERIOD = 10.0;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    reg               clk = 1'b0;
    reg               ring_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    clic dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .tone_valid     (1'b0),
        .tone_ready     (),
        .tone_first     (1'b0),
        .tone_symbol    (1'b0),
        .tone_data      (192'd0),
        .out_valid      (),
        .out_ready      (1'b0),
        .out_data       (),
        .bnd_in_valid   (1'b0),
        .bnd_in_ready   (),
        .bnd_in_data    (100'd0),
        .bnd_out_valid  (),
        .bnd_out_ready  (1'b0),
        .bnd_out_data   (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_ready  (),
        .ring_in_first  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_ready (1'b0),
        .ring_out_first (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------

    int       length [CHAINS];
    int       domain [CHAINS];
    bit       parity [CHAINS];
    bit       pattern [CHAINS][DEPTH];
    logic     observed [CHAINS][DEPTH];
    int       checked [CHAINS];
    int       errors [CHAINS];
    int       first_error [CHAINS];

    int       total [2];
    int       window_low [2];
    int       window_high [2];
    int       count [2];

    reg [31:0] lfsr;

    task automatic read_chains();
        string  path;
        string  clock_name;
        int     handle;
        int     index;
        int     chain_length;
        int     inversions;
        int     fields;
        string  line;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("no +chains= file");
            $display("SCAN_SHIFT FAIL");
            $finish;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("cannot read %s", path);
            $display("SCAN_SHIFT FAIL");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        while ($fgets(line, handle)) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %s %d %d", index, clock_name, chain_length, inversions);
            if (fields == 4 && index >= 0 && index < CHAINS) begin
                length[index] = chain_length;
                domain[index] = (clock_name == "ring_clk") ? 1 : 0;
                parity[index] = inversions[0];
            end
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Each chain takes its own stretch of a 32-bit LFSR, which repeats far
    // beyond any chain length, so a chain that is too short, too long or
    // joined to another port cannot match by chance.
    task automatic make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 32'hACE1_0000 + 32'h0101 * (chain + 1);
            for (int bit_index = 0; bit_index < DEPTH; bit_index++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][bit_index] = lfsr[0];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Both clocks run at 10 ns. Each one pauses for PAUSE pulses while the
    // other clock's chains are half flushed, so a flip-flop on the wrong clock
    // repeats one bit and drops others.
    task automatic make_schedule();
        for (int side = 0; side < 2; side++) begin
            total[side] = 0;
            window_low[side] = DEPTH;
            window_high[side] = 0;
            count[side] = 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int side;
            side = domain[chain];
            total[side] = (2 * length[chain] + EXTRA > total[side]) ? 2 * length[chain] + EXTRA : total[side];
            window_low[side] = (length[chain] < window_low[side]) ? length[chain] : window_low[side];
            window_high[side] = (length[chain] + PAUSE > window_high[side]) ? length[chain] + PAUSE : window_high[side];
        end
    endtask

    function automatic bit in_window(int side);
        return count[side] < total[side] && count[side] >= window_low[side] && count[side] < window_high[side];
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // After n pulses the last flip-flop holds the bit shifted in n - length
    // pulses earlier, inverted once for each inversion on the way.
    task automatic check_side(int side);
        int pulses;
        int source;
        pulses = count[side];
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (domain[chain] != side || length[chain] == 0) begin
                continue;
            end
            observed[chain][pulses] = scan_out[chain];
            source = pulses - length[chain];
            if (source >= 0 && source < length[chain] + EXTRA) begin
                checked[chain]++;
                if (scan_out[chain] !== (pattern[chain][source] ^ parity[chain])) begin
                    if (errors[chain] == 0) begin
                        first_error[chain] = pulses;
                    end
                    errors[chain]++;
                end
            end
            scan_in[chain] = pattern[chain][pulses];
        end
    endtask

    // For a failing chain, the length and parity that would explain what
    // scan_out showed.
    task automatic explain(int chain);
        int side;
        int matched;
        side = domain[chain];
        for (int guess = 1; guess + EXTRA < total[side]; guess++) begin
            for (int flip = 0; flip < 2; flip++) begin
                matched = 1;
                for (int pulses = guess; pulses < guess + length[chain] + EXTRA && pulses <= count[side]; pulses++) begin
                    if (observed[chain][pulses] !== (pattern[chain][pulses - guess] ^ flip[0])) begin
                        matched = 0;
                        break;
                    end
                end
                if (matched) begin
                    $display("  scan_out[%0d] behaves as a chain of %0d with %0s inversions", chain, guess,
                             flip ? "odd" : "even");
                    return;
                end
            end
        end
        $display("  scan_out[%0d] matches no chain length", chain);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int failed;
    int missing;
    bit run_clk;
    bit run_ring;

    initial begin
        read_chains();
        make_patterns();
        make_schedule();
        missing = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            errors[chain] = 0;
            if (length[chain] == 0) begin
                missing++;
            end else begin
                scan_in[chain] = pattern[chain][0];
            end
        end
        if (total[0] >= DEPTH || total[1] >= DEPTH) begin
            $display("chains longer than the bench holds (%0d pulses)", DEPTH);
            missing++;
        end

        #(PERIOD);
        while (missing == 0 && (count[0] < total[0] || count[1] < total[1])) begin
            run_clk = count[0] < total[0] && !(in_window(1) && !in_window(0));
            run_ring = count[1] < total[1] && !in_window(0);
            #1.0;
            if (run_clk) begin
                clk = 1'b1;
                count[0]++;
            end
            #2.0;
            if (run_ring) begin
                ring_clk = 1'b1;
                count[1]++;
            end
            #2.0;
            clk = 1'b0;
            #2.0;
            ring_clk = 1'b0;
            #2.0;
            if (run_clk) begin
                check_side(0);
            end
            if (run_ring) begin
                check_side(1);
            end
            #1.0;
        end

        failed = missing;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $display("chain %0d missing from the chain list", chain);
                continue;
            end
            if (errors[chain] == 0 && checked[chain] == length[chain] + EXTRA) begin
                $display("chain %2d  %-8s length %4d  inversions %-4s  %4d bits flushed, all as expected", chain,
                         domain[chain] ? "ring_clk" : "clk", length[chain], parity[chain] ? "odd" : "even",
                         checked[chain]);
            end else begin
                failed++;
                $display("chain %2d  %-8s length %4d  inversions %-4s  %4d bits flushed, %0d wrong, first after %0d pulses",
                         chain, domain[chain] ? "ring_clk" : "clk", length[chain], parity[chain] ? "odd" : "even",
                         checked[chain], errors[chain], first_error[chain]);
                explain(chain);
            end
        end
        $display("clk pulses %0d, ring_clk pulses %0d, %0.0f ns", count[0], count[1], $realtime);
        if (failed == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL");
        end
        $finish;
    end

endmodule

// Scan shift through every chain of the hatysa_eq netlist
module hatysa_eq_scan_tb;

    localparam int CHAINS = 9;
    localparam real PERIOD_NS = 40.0;

    // Both shift clocks at 25 MHz
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
            ring_clk = ~ring_clk;
        end
    end

    logic             test_mode = 1'b1;
    logic             scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire              ring_out_data;
    wire              ring_out_frame;
    wire              snap_ready;
    wire              tap_valid;
    wire              tap_first;
    wire  [15:0]      tap_elem0_i;
    wire  [15:0]      tap_elem0_q;
    wire  [15:0]      tap_elem1_i;
    wire  [15:0]      tap_elem1_q;

    // Resets stay released, since test_mode bypasses their synchronizers.
    hatysa_eq dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (1'b0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .snap_valid     (1'b0),
        .snap_ready     (snap_ready),
        .snap_first     (1'b0),
        .snap_elem0_i   (12'd0),
        .snap_elem0_q   (12'd0),
        .snap_elem1_i   (12'd0),
        .snap_elem1_q   (12'd0),
        .snap_sum_i     (16'd0),
        .snap_sum_q     (16'd0),
        .tap_valid      (tap_valid),
        .tap_first      (tap_first),
        .tap_elem0_i    (tap_elem0_i),
        .tap_elem0_q    (tap_elem0_q),
        .tap_elem1_i    (tap_elem1_i),
        .tap_elem1_q    (tap_elem1_q)
    );

    int length [CHAINS];
    int inverted [CHAINS];
    int longest;
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];

    // Stimulus of one shift cycle: zeros, ones, a random pattern, then zeros again
    function automatic bit stimulus(int cycle);
        if (cycle < longest) begin
            return 1'b0;
        end
        if (cycle < 2 * longest) begin
            return 1'b1;
        end
        if (cycle < 4 * longest) begin
            return 1'($urandom);
        end
        return 1'b0;
    endfunction

    // Shift distance at which the chain's own input returns without error, or -1
    function automatic int actual_length(int chain, int cycles);
        for (int delay = 1; delay < 2 * longest; delay++) begin
            int errors;
            errors = 0;
            for (int cycle = 2 * longest + delay; cycle < cycles; cycle++) begin
                if (seen[cycle][chain] != (sent[cycle - delay][chain] ^ 1'(inverted[chain]))) begin
                    errors++;
                end
            end
            if (errors == 0) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int cycles;
        int failures;
        int seed;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            inverted[chain] = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
            if (length[chain] < 1) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        cycles = 5 * longest;

        // Drive on the falling edge, sample just before the rising edge
        @(negedge clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            logic [CHAINS-1:0] pattern;
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] = stimulus(cycle);
            end
            sent.push_back(pattern);
            scan_in = pattern;
            #(PERIOD_NS / 4.0);
            seen.push_back(scan_out);
            @(negedge clk);
        end

        // Output of cycle t is the input of cycle t - length
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int first_error;
            errors = 0;
            first_error = -1;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (seen[cycle][chain] != (sent[cycle - length[chain]][chain] ^ 1'(inverted[chain]))) begin
                    if (errors == 0) begin
                        first_error = cycle;
                    end
                    errors++;
                end
            end
            if (errors == 0) begin
                $display("chain %0d: %0d registers, zeros, ones and pattern returned after %0d cycles", chain,
                         length[chain], length[chain]);
            end else begin
                int returned;
                returned = actual_length(chain, cycles);
                $display("chain %0d: %0d registers, %0d of %0d cycles wrong from cycle %0d, %s", chain, length[chain],
                         errors, cycles - length[chain], first_error,
                         (returned < 0) ? "own input never returns" : $sformatf("own input returns after %0d", returned));
                failures++;
            end
        end
        $display("FIGURE scan_cycles %0d", cycles);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule

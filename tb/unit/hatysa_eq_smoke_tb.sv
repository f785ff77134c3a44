// Top-level smoke test: one ring frame, a start block, two integrations
`timescale 1ps / 1ps
module hatysa_eq_smoke_tb;

    parameter int LANES = 2;
    parameter string CASE_DIR = "build/rest/smoke";

    localparam int CLOCK_PS = 7270;
    localparam int RING_CLOCK_PS = 50000;
    localparam int LATENCY = (LANES == 2) ? 10 : 11;
    localparam int MAX_CYCLES = 8192;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n;
    logic        ring_in_data = 1'b0;
    logic        ring_in_frame = 1'b0;
    logic        ring_out_data;
    logic        ring_out_frame;
    logic [8:0]  scan_out;
    logic        snap_valid = 1'b0;
    logic        snap_ready;
    logic        snap_first = 1'b0;
    logic [11:0] snap_elem0_i = '0;
    logic [11:0] snap_elem0_q = '0;
    logic [11:0] snap_elem1_i = '0;
    logic [11:0] snap_elem1_q = '0;
    logic [15:0] snap_sum_i = '0;
    logic [15:0] snap_sum_q = '0;
    logic        tap_valid;
    logic        tap_first;
    logic [15:0] tap_elem0_i;
    logic [15:0] tap_elem0_q;
    logic [15:0] tap_elem1_i;
    logic [15:0] tap_elem1_q;

    logic [99:0] stimulus [MAX_CYCLES];
    logic [83:0] expected [MAX_CYCLES];
    logic [31:0] setup [4];
    int          accept_cycle [MAX_CYCLES];
    int          cycle = 0;
    int          beats_accepted = 0;
    int          taps_seen = 0;
    int          errors = 0;
    logic        beat_taken = 1'b0;
    logic [31:0] status_read;

    always #(CLOCK_PS / 2) clk = ~clk;
    always #(RING_CLOCK_PS / 2) ring_clk = ~ring_clk;

    hatysa_eq #(.LANES(LANES)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_data  (ring_in_data),
        .ring_in_frame (ring_in_frame),
        .ring_out_data (ring_out_data),
        .ring_out_frame(ring_out_frame),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_first    (snap_first),
        .snap_elem0_i  (snap_elem0_i),
        .snap_elem0_q  (snap_elem0_q),
        .snap_elem1_i  (snap_elem1_i),
        .snap_elem1_q  (snap_elem1_q),
        .snap_sum_i    (snap_sum_i),
        .snap_sum_q    (snap_sum_q),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_elem0_i   (tap_elem0_i),
        .tap_elem0_q   (tap_elem0_q),
        .tap_elem1_i   (tap_elem1_i),
        .tap_elem1_q   (tap_elem1_q)
    );

    // Cycle count, accepted beats and tap check. A tap seen at an edge was
    // put on the port by the edge before.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        beat_taken = snap_valid && snap_ready;
        if (beat_taken) begin
            accept_cycle[beats_accepted] = cycle;
            beats_accepted = beats_accepted + 1;
        end
        if (tap_valid) begin
            check_tap();
        end
    end

    // Control outputs are known at every edge, in reset and after it. The
    // reduction is X when any bit is, and avoids $isunknown on a
    // concatenation, which this Icarus version gets wrong.
    always @(posedge clk) begin
        if ((^{snap_ready, tap_valid, tap_first, scan_out}) === 1'bx) begin
            $display("FAIL: unknown control output at cycle %0d: ready %b valid %b first %b scan %b", cycle, snap_ready, tap_valid, tap_first, scan_out);
            errors++;
        end
    end

    always @(posedge ring_clk) begin
        if ((^{ring_out_data, ring_out_frame}) === 1'bx) begin
            $display("FAIL: unknown ring output");
            errors++;
        end
    end

    task automatic check_tap();
        logic [83:0] want;
        int          beat;
        want = expected[taps_seen];
        beat = int'(want[83:65]);
        if (taps_seen >= int'(setup[3])) begin
            $display("FAIL: unexpected tap %0d at cycle %0d", taps_seen, cycle);
            errors++;
        end else if ({tap_first, tap_elem0_i, tap_elem0_q, tap_elem1_i, tap_elem1_q} != want[64:0]) begin
            $display("FAIL: tap %0d (beat %0d): got %b %h %h %h %h, want %b %h %h %h %h", taps_seen, beat,
                     tap_first, tap_elem0_i, tap_elem0_q, tap_elem1_i, tap_elem1_q,
                     want[64], want[63:48], want[47:32], want[31:16], want[15:0]);
            errors++;
        end else if (cycle - 1 != accept_cycle[beat] + LATENCY) begin
            $display("FAIL: tap %0d after edge %0d, beat accepted at edge %0d", taps_seen, cycle - 1, accept_cycle[beat]);
            errors++;
        end
        taps_seen++;
    endtask

    // Ring frame: 32 bits LSB first, then the strobe; returns the status shifted out
    task automatic ring_frame(input logic [31:0] image);
        for (int k = 0; k < 32; k++) begin
            @(negedge ring_clk);
            ring_in_data = image[k];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
    endtask

    task automatic ring_status(output logic [31:0] value);
        ring_frame(setup[0]);
        for (int k = 0; k < 32; k++) begin
            @(negedge ring_clk);
            value[k] = ring_out_data;
        end
    endtask

    initial begin
        int line;
        $readmemh({CASE_DIR, "/setup.hex"}, setup);
        $readmemh({CASE_DIR, "/stimulus.hex"}, stimulus, 0, int'(setup[2]) - 1);
        $readmemh({CASE_DIR, "/expected.hex"}, expected, 0, int'(setup[3]) - 1);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        repeat (3) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ring_frame(setup[0]);
        repeat (10) @(posedge ring_clk);

        // Beats, each held until accepted
        line = 0;
        while (line < int'(setup[2])) begin
            @(negedge clk);
            if (!snap_valid || beat_taken) begin
                snap_valid = stimulus[line][97];
                snap_first = stimulus[line][96];
                snap_elem0_i = stimulus[line][95:84];
                snap_elem0_q = stimulus[line][83:72];
                snap_elem1_i = stimulus[line][71:60];
                snap_elem1_q = stimulus[line][59:48];
                snap_sum_i = stimulus[line][47:32];
                snap_sum_q = stimulus[line][31:16];
                line++;
            end
        end
        @(negedge clk);
        while (snap_valid && !beat_taken) begin
            @(negedge clk);
        end
        snap_valid = 1'b0;
        repeat (40) @(negedge clk);

        ring_status(status_read);
        if (status_read != setup[1]) begin
            $display("FAIL: status %h, want %h", status_read, setup[1]);
            errors++;
        end
        if (taps_seen != int'(setup[3])) begin
            $display("FAIL: %0d taps, want %0d", taps_seen, setup[3]);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: LANES=%0d, %0d beats, %0d taps, status %h", LANES, beats_accepted, taps_seen, status_read);
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule

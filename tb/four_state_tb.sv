`timescale 1ns/1ps

// Four-state check of hatysa_eq: after both resets no control output may be X or Z
module four_state_tb;

    localparam real PERIOD_NS = 7.27;
    localparam real RING_PERIOD_NS = 50.0;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_data = 1'b0;
    logic        ring_in_frame = 1'b0;
    wire         ring_out_data;
    wire         ring_out_frame;
    wire  [8:0]  scan_out;
    logic        snap_valid = 1'b0;
    logic        snap_first = 1'b0;
    logic [11:0] snap_elem0_i = '0;
    logic [11:0] snap_elem0_q = '0;
    logic [11:0] snap_elem1_i = '0;
    logic [11:0] snap_elem1_q = '0;
    logic [15:0] snap_sum_i = '0;
    logic [15:0] snap_sum_q = '0;
    wire         snap_ready;
    wire         tap_valid;
    wire         tap_first;
    wire  [15:0] tap_elem0_i;
    wire  [15:0] tap_elem0_q;
    wire  [15:0] tap_elem1_i;
    wire  [15:0] tap_elem1_q;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.333;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    hatysa_eq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (9'h000),
        .scan_out       (scan_out),
        .snap_valid     (snap_valid),
        .snap_ready     (snap_ready),
        .snap_first     (snap_first),
        .snap_elem0_i   (snap_elem0_i),
        .snap_elem0_q   (snap_elem0_q),
        .snap_elem1_i   (snap_elem1_i),
        .snap_elem1_q   (snap_elem1_q),
        .snap_sum_i     (snap_sum_i),
        .snap_sum_q     (snap_sum_q),
        .tap_valid      (tap_valid),
        .tap_first      (tap_first),
        .tap_elem0_i    (tap_elem0_i),
        .tap_elem0_q    (tap_elem0_q),
        .tap_elem1_i    (tap_elem1_i),
        .tap_elem1_q    (tap_elem1_q)
    );

    // checking from the release of the later reset
    logic   released = 1'b0;
    integer unknown_cycles = 0;
    integer checked_cycles = 0;
    integer ready_cycles = 0;
    integer tap_cycles = 0;

    always @(negedge clk) begin
        if (released) begin
            checked_cycles = checked_cycles + 1;
            // Icarus gets $isunknown wrong on a concatenation, so the reduction is tested instead.
            if ((^{snap_ready, tap_valid, tap_first, ring_out_data, ring_out_frame, scan_out}) !== 1'b0
                && (^{snap_ready, tap_valid, tap_first, ring_out_data, ring_out_frame, scan_out}) !== 1'b1) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 10) begin
                    $display("unknown at %0.3f ns: snap_ready %b tap_valid %b tap_first %b ring_out_data %b ring_out_frame %b scan_out %b",
                             $realtime, snap_ready, tap_valid, tap_first, ring_out_data, ring_out_frame, scan_out);
                end
            end
            if (snap_ready === 1'b1) begin
                ready_cycles = ready_cycles + 1;
            end
            if (tap_valid === 1'b1) begin
                tap_cycles = tap_cycles + 1;
            end
        end
    end

    // A plusarg leaves one reset out, to show that the check fails.
    string omit;

    task automatic ring_frame(input logic [31:0] image);
        integer index;
        for (index = 0; index < 32; index = index + 1) begin
            @(negedge ring_clk);
            ring_in_data = image[index];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 1'b0;
    endtask

    task automatic send_block();
        integer index;
        for (index = 0; index < 512; index = index + 1) begin
            @(negedge clk);
            snap_valid = 1'b1;
            snap_first = (index == 0);
            snap_elem0_i = $urandom;
            snap_elem0_q = $urandom;
            snap_elem1_i = $urandom;
            snap_elem1_q = $urandom;
            if (index % 8 == 0) begin
                snap_sum_i = $urandom;
                snap_sum_q = $urandom;
            end
            while (snap_ready !== 1'b1) begin
                @(negedge clk);
            end
        end
        @(negedge clk);
        snap_valid = 1'b0;
        snap_first = 1'b0;
    endtask

    initial begin
        omit = "";
        void'($value$plusargs("omit_reset=%s", omit));
        if (omit == "core") begin
            rst_n = 1'b1;
        end
        if (omit == "ring") begin
            ring_rst_n = 1'b1;
        end

        // both resets at their minimum length, then released in mid-cycle
        fork
            begin
                repeat (2) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (2) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        released = 1'b1;

        // start image (shift 10, step 2, one block per integration), shifted from the third ring edge
        repeat (2) @(negedge ring_clk);
        ring_frame(32'h0000_0095);
        repeat (10) @(negedge ring_clk);
        send_block();
        send_block();
        repeat (40) @(negedge clk);

        if (unknown_cycles != 0) begin
            $display("FOUR-STATE FAIL: a control output was unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
        end else if (ready_cycles < 300 || tap_cycles < 512) begin
            $display("FOUR-STATE FAIL: the block did not run (%0d cycles ready, %0d with taps)", ready_cycles, tap_cycles);
        end else begin
            $display("checked %0d cycles, %0d of them with taps", checked_cycles, tap_cycles);
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule

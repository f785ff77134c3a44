// Ring crossing checks: image copy, request after a core reset, resets alone
`timescale 1ps / 1ps
module hatysa_crossing_tb;

    localparam logic [31:0] IMAGE = 32'h0001_0403;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n;
    logic        ring_in_data = 1'b0;
    logic        ring_in_frame = 1'b0;
    logic        ring_out_data;
    logic        ring_out_frame;
    logic        snap_ready;
    logic        tap_valid;
    logic        tap_first;
    logic [8:0]  scan_out;
    logic [15:0] tap_elem0_i;
    logic [15:0] tap_elem0_q;
    logic [15:0] tap_elem1_i;
    logic [15:0] tap_elem1_q;
    logic [31:0] status;
    int          errors = 0;

    always #3635 clk = ~clk;
    always #25000 ring_clk = ~ring_clk;

    hatysa_eq dut (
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
        .snap_valid    (1'b0),
        .snap_ready    (snap_ready),
        .snap_first    (1'b0),
        .snap_elem0_i  (12'd0),
        .snap_elem0_q  (12'd0),
        .snap_elem1_i  (12'd0),
        .snap_elem1_q  (12'd0),
        .snap_sum_i    (16'd0),
        .snap_sum_q    (16'd0),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_elem0_i   (tap_elem0_i),
        .tap_elem0_q   (tap_elem0_q),
        .tap_elem1_i   (tap_elem1_i),
        .tap_elem1_q   (tap_elem1_q)
    );

    // Frame of one node, LSB first, then the status shifted out
    task automatic frame(input logic [31:0] image, output logic [31:0] value);
        for (int k = 0; k < 32; k++) begin
            @(negedge ring_clk);
            ring_in_data = image[k];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        for (int k = 0; k < 32; k++) begin
            @(negedge ring_clk);
            value[k] = ring_out_data;
        end
    endtask

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            $display("FAIL: %s: %h, want %h", what, got, want);
            errors++;
        end
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);

        // Image copy and status of a stopped engine with start pending
        frame(IMAGE, status);
        repeat (6) @(posedge ring_clk);
        check("pending after frame", dut.u_core_config.pending_image, IMAGE);
        check("request after first copy", 32'(dut.u_core_config.request), 0);
        frame(IMAGE, status);
        check("status with start due", status, 32'h0000_0002);

        // Core reset alone: the core requests the image again
        core_reset();
        check("pending in core reset", dut.u_core_config.pending_image, 0);
        repeat (8) @(posedge ring_clk);
        check("pending after core reset", dut.u_core_config.pending_image, IMAGE);
        check("request after core reset", 32'(dut.u_core_config.request), 0);

        // Ring reset alone leaves the image on both sides
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);
        check("pending over ring reset", dut.u_core_config.pending_image, IMAGE);
        check("ring image over ring reset", dut.u_ring_node.config_image, IMAGE);

        // Core reset after a ring reset: no image until the next frame
        core_reset();
        repeat (8) @(posedge ring_clk);
        check("pending without a frame", dut.u_core_config.pending_image, 0);
        check("request without a frame", 32'(dut.u_core_config.request), 1);
        frame(32'h0000_0000, status);
        repeat (6) @(posedge ring_clk);
        check("restart after a stop image", 32'(dut.u_control.restart), 1);
        check("request after the frame", 32'(dut.u_core_config.request), 0);

        // A frame strobe during a ring reset is ignored
        fork
            frame(32'hdead_beef, status);
            begin
                repeat (20) @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (20) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        check("ring image after a strobe in reset", dut.u_ring_node.config_image, 0);

        if (errors == 0) begin
            $display("PASS: crossing");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule

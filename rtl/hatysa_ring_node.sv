// Register ring node on ring_clk, ring side of the configuration crossing
//
// The node shifts the frame through a 32-bit register and, on the frame
// strobe, loads the register into the configuration image and the latest core
// status into the register, as a JTAG data register does. The image reaches
// the core with a toggle that the core synchronizes, and the status comes back
// over a toggle and acknowledge pair. The core also sees whether the node is
// held in reset.
//
// The ring reset reaches the image's capture only through a two-flop
// synchronizer: the shift register, the image-loaded flag and the enables of
// the configuration gate and the image toggle take a synchronous clear on
// ring_clk. An asynchronous clear there could fall inside the hold window of
// the configuration register on a frame strobe's edge and leave it with part
// of the frame and part zeros. The output flops, the status path and the
// ring-ready flag keep the asynchronous reset, since none of them feeds the
// image.
module hatysa_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,
    output logic [31:0] config_image,
    output logic        image_toggle,
    output logic        ring_ready,
    input  logic        core_request,
    input  logic [31:0] status_hold,
    input  logic        status_toggle,
    output logic        status_ack
);

    logic        rst_n;
    logic        running;
    logic        toggle_rst_n;
    logic [31:0] shift_register;
    logic [31:0] status_copy;
    logic        image_loaded;
    logic        request_seen;
    logic        status_seen;
    logic        status_load;
    logic        config_clk;
    logic        status_clk;

    hatysa_reset_sync u_reset_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rst_n)
    );

    // Synchronous clear of the image side
    // running is ring_rst_n through two flops without a reset: it falls on the
    // second ring_clk edge after ring_rst_n falls (the third if the first
    // stage resolves late) and rises on the second edge after the release,
    // the edge on which u_reset_sync releases the rest of the node. The ring
    // clock runs for at least two cycles of every ring reset, so the clear
    // acts on at least one edge, the next after running falls.
    hatysa_sync u_clear_sync (
        .clk     (ring_clk),
        .rst_n   (1'b1),
        .async_in(ring_rst_n),
        .sync_out(running)
    );

    // Shift register
    always_ff @(posedge ring_clk) begin
        if (!running) begin
            shift_register <= 32'd0;
        end else if (ring_in_frame) begin
            shift_register <= status_copy;
        end else begin
            shift_register <= {ring_in_data, shift_register[31:1]};
        end
    end

    // Output flops
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 1'b0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= shift_register[0];
            ring_out_frame <= ring_in_frame;
        end
    end

    // Configuration image
    // The image register has no reset, so that a ring reset leaves a running
    // engine's configuration alone. The synchronous clear keeps it from
    // loading while the node is held in reset.
    hatysa_clock_gate u_config_gate (
        .clk        (ring_clk),
        .enable     (ring_in_frame & running),
        .test_enable(test_enable),
        .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk) begin
        config_image <= shift_register;
    end

    // Image toggle, also driven by a core request after a core reset
    // The toggle is cleared with the core's synchronizer by the core reset,
    // and not by the ring reset, so that the two ends agree after either
    // reset whatever state they powered up in, and a frame loaded before a
    // ring reset still reaches the core.
    hatysa_reset_sync u_toggle_reset_sync (
        .clk      (ring_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(toggle_rst_n)
    );

    // The request synchronizer has no reset: it follows the core's request
    // level, and the image-loaded flag that qualifies it is cleared.
    hatysa_sync u_request_sync (
        .clk     (ring_clk),
        .rst_n   (1'b1),
        .async_in(core_request),
        .sync_out(request_seen)
    );

    always_ff @(posedge ring_clk) begin
        if (!running) begin
            image_loaded <= 1'b0;
        end else if (ring_in_frame) begin
            image_loaded <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            image_toggle <= 1'b0;
        end else if (running & (ring_in_frame | (request_seen & image_loaded))) begin
            image_toggle <= ~image_toggle;
        end
    end

    // Node out of reset, for the core
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_ready <= 1'b0;
        end else begin
            ring_ready <= 1'b1;
        end
    end

    // Status copy
    hatysa_sync u_status_sync (
        .clk     (ring_clk),
        .rst_n   (rst_n),
        .async_in(status_toggle),
        .sync_out(status_seen)
    );

    assign status_load = status_seen ^ status_ack;

    hatysa_clock_gate u_status_gate (
        .clk        (ring_clk),
        .enable     (status_load),
        .test_enable(test_enable),
        .gated_clk  (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_copy <= 32'd0;
        end else begin
            status_copy <= status_hold;
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_seen;
        end
    end

endmodule

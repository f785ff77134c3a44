// Core side of the ring crossing: pending image, request and status hold
//
// A change of the synchronized image toggle means the ring's image is stable,
// and we copy it into the pending register. The request level, set by the core
// reset, makes the ring toggle until the first copy. While the ring is held in
// reset and the engine is not running, the pending image is cleared as if an
// all-zero image had been copied, so that an image taken from a ring that was
// never reset cannot start the engine.
// Status goes to the ring through a holding register that is reloaded once the
// ring has acknowledged the previous one.
module hatysa_core_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [31:0] ring_image,
    input  logic        ring_image_toggle,
    input  logic        ring_ready,
    output logic [31:0] pending_image,
    output logic        image_copied,
    output logic        request,
    input  logic [31:0] status,
    output logic [31:0] status_hold,
    output logic        status_toggle,
    input  logic        ring_status_ack
);

    logic image_seen;
    logic image_taken;
    logic image_change;
    logic ring_ready_seen;
    logic withdraw;
    logic pending_clk;
    logic ack_seen;
    logic status_load;
    logic status_clk;

    // Pending image
    hatysa_sync u_image_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(ring_image_toggle),
        .sync_out(image_seen)
    );

    assign image_change = image_seen ^ image_taken;

    // Ring reset seen by the core
    hatysa_sync u_ring_ready_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(ring_ready),
        .sync_out(ring_ready_seen)
    );

    // Status bit 0 is the running state
    assign withdraw = ~ring_ready_seen & ~status[0];

    hatysa_clock_gate u_pending_gate (
        .clk        (clk),
        .enable     (image_change | withdraw),
        .test_enable(test_enable),
        .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_image <= 32'd0;
        end else if (withdraw) begin
            pending_image <= 32'd0;
        end else begin
            pending_image <= ring_image;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_taken <= 1'b0;
            image_copied <= 1'b0;
            request <= 1'b1;
        end else begin
            image_taken <= image_seen;
            image_copied <= image_change | withdraw;
            if (image_change) begin
                request <= 1'b0;
            end
        end
    end

    // Status holding register
    hatysa_sync u_ack_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(ring_status_ack),
        .sync_out(ack_seen)
    );

    assign status_load = ~(ack_seen ^ status_toggle);

    hatysa_clock_gate u_status_gate (
        .clk        (clk),
        .enable     (status_load),
        .test_enable(test_enable),
        .gated_clk  (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_hold <= 32'd0;
        end else begin
            status_hold <= status;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_toggle <= 1'b0;
        end else if (status_load) begin
            status_toggle <= ~status_toggle;
        end
    end

endmodule

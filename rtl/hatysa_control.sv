// Beat framing, engine state and per-beat settings
//
// We count the beats of each block to keep the frame and decide, as a beat is
// accepted, whether it is processed and under which settings. The pending
// image is applied only at the first beat of a block, and every processed
// beat leaves with its own flags, shift, step and mask bits, so a later
// image never reaches it. Everything that depends on snap_valid and snap_first
// is a final select between values prepared from registers, which keeps the
// path from the pins to the edge-0 registers short.
module hatysa_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        accept,
    input  logic        snap_first,
    input  logic [31:0] pending_image,
    input  logic        image_copied,
    input  logic        lane_saturated,
    output logic        take,
    output logic [1:0]  load_element,
    output logic        load_sum,
    output logic [1:0]  take_masked,
    output logic        take_start,
    output logic        take_first,
    output logic        take_update,
    output logic        take_seed,
    output logic [5:0]  take_bin,
    output logic [2:0]  take_pair,
    output logic [4:0]  take_shift,
    output logic [3:0]  take_step,
    output logic [31:0] status
);

    typedef enum logic [1:0] {
        STOPPED,
        STARTING,
        RUNNING
    } engine_state_t;

    localparam logic [4:0] HOLDOFF_CYCLES = 5'd16;

    logic          pending_start;
    logic [4:0]    pending_shift;
    logic [3:0]    pending_step;
    logic [5:0]    pending_integration;
    logic [15:0]   pending_mask;

    logic          in_frame;
    logic [8:0]    position;
    logic [4:0]    holdoff;
    engine_state_t state;
    logic          block_take;
    logic          block_start;
    logic          block_first;
    logic          block_update;
    logic [4:0]    active_shift;
    logic [3:0]    active_step;
    logic [5:0]    active_integration;
    logic [15:0]   active_mask;
    logic          restart;
    logic          seed;
    logic          framing_error;
    logic [5:0]    block_index;
    logic [15:0]   updates;
    logic          update_done;
    logic          start_begun;
    logic          saturated;

    logic          first_position;
    logic          last_position;
    logic          begin_ready;
    logic          continue_ready;
    logic          take_if_first;
    logic          take_if_other;
    logic          begin_block;
    logic          framing_slip;
    logic          continue_beat;
    logic          block_end;
    logic          begin_start;
    logic          begin_run;
    logic          begin_first;
    logic          apply_pending;
    logic          begin_update;
    logic [4:0]    next_shift;
    logic [3:0]    next_step;
    logic [5:0]    next_integration;
    logic [1:0]    next_mask;
    logic [3:0]    even_element;
    logic [3:0]    odd_element;
    logic          start_due;
    logic          active_clk;

    assign pending_start = pending_image[0];
    assign pending_shift = pending_image[5:1];
    assign pending_step = pending_image[9:6];
    assign pending_integration = pending_image[15:10];
    assign pending_mask = pending_image[31:16];

    // Frame position of the accepted beat
    assign first_position = (position == 9'd0);
    assign last_position = (position == 9'd511);
    assign begin_ready = first_position & (holdoff == 5'd0);
    assign continue_ready = in_frame & ~first_position;
    assign begin_block = accept & snap_first & begin_ready;
    assign continue_beat = accept & ~snap_first & continue_ready;
    assign framing_slip = accept & in_frame & (snap_first ^ first_position);
    assign block_end = continue_beat & last_position;

    // Kind and settings of a block that would begin now
    assign begin_start = pending_start & ((state != RUNNING) | restart);
    assign begin_run = pending_start & ~begin_start;
    assign begin_first = begin_run & (block_index == 6'd0);
    assign apply_pending = begin_start | begin_first;
    assign next_shift = apply_pending ? pending_shift : active_shift;
    assign next_step = apply_pending ? pending_step : active_step;
    assign next_integration = apply_pending ? pending_integration : active_integration;
    assign next_mask = apply_pending ? pending_mask[1:0] : active_mask[1:0];
    assign begin_update = begin_run & (block_index == next_integration);

    // Settings of the accepted beat
    // Every output here is one select on snap_first, or an AND with accept,
    // between values prepared from registers. This keeps the paths from the
    // pins to the edge-0 registers and their clock gates short.
    assign even_element = {position[2:0], 1'b0};
    assign odd_element = {position[2:0], 1'b1};
    assign take_if_first = begin_ready & pending_start;
    assign take_if_other = continue_ready & block_take;

    assign take = accept & (snap_first ? take_if_first : take_if_other);
    assign load_element[0] = accept & (snap_first ? (take_if_first & ~next_mask[0])
                                                  : (take_if_other & ~active_mask[even_element]));
    assign load_element[1] = accept & (snap_first ? (take_if_first & ~next_mask[1])
                                                  : (take_if_other & ~active_mask[odd_element]));
    assign load_sum = accept & (snap_first ? take_if_first : (take_if_other & (position[2:0] == 3'd0)));

    assign take_start = snap_first ? begin_start : block_start;
    assign take_first = snap_first ? begin_first : block_first;
    assign take_update = snap_first ? begin_update : block_update;
    assign take_seed = seed;
    assign take_shift = snap_first ? next_shift : active_shift;
    assign take_step = snap_first ? next_step : active_step;
    assign take_masked[0] = snap_first ? next_mask[0] : active_mask[even_element];
    assign take_masked[1] = snap_first ? next_mask[1] : active_mask[odd_element];
    assign take_bin = position[8:3];
    assign take_pair = position[2:0];

    // Framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            position <= 9'd0;
            holdoff <= 5'd0;
        end else if (framing_slip) begin
            in_frame <= 1'b0;
            position <= 9'd0;
            holdoff <= HOLDOFF_CYCLES;
        end else begin
            if (begin_block) begin
                in_frame <= 1'b1;
            end
            if (begin_block | continue_beat) begin
                position <= position + 9'd1;
            end
            if (holdoff != 5'd0) begin
                holdoff <= holdoff - 5'd1;
            end
        end
    end

    // Block in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_take <= 1'b0;
            block_start <= 1'b0;
            block_first <= 1'b0;
            block_update <= 1'b0;
        end else if (framing_slip) begin
            block_take <= 1'b0;
        end else if (begin_block) begin
            block_take <= pending_start;
            block_start <= begin_start;
            block_first <= begin_first;
            block_update <= begin_update;
        end
    end

    // Active settings
    // They sit behind a clock gate, so that the late accept and snap_first
    // only reach its enable.
    hatysa_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (begin_block & apply_pending),
        .test_enable(test_enable),
        .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_shift <= 5'd0;
            active_step <= 4'd0;
            active_integration <= 6'd0;
            active_mask <= 16'd0;
        end else begin
            active_shift <= pending_shift;
            active_step <= pending_step;
            active_integration <= pending_integration;
            active_mask <= pending_mask;
        end
    end

    // Engine state and integration progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STOPPED;
            block_index <= 6'd0;
            seed <= 1'b0;
            framing_error <= 1'b0;
        end else if (framing_slip) begin
            block_index <= 6'd0;
            framing_error <= 1'b1;
        end else if (begin_block & ~pending_start) begin
            state <= STOPPED;
            block_index <= 6'd0;
        end else if (begin_block & begin_start) begin
            state <= STARTING;
            block_index <= 6'd0;
            seed <= 1'b1;
            framing_error <= 1'b0;
        end else if (block_end & block_take & block_start) begin
            state <= RUNNING;
            block_index <= 6'd0;
        end else if (block_end & block_take) begin
            seed <= 1'b0;
            if (block_update) begin
                block_index <= 6'd0;
            end else begin
                block_index <= block_index + 6'd1;
            end
        end
    end

    // Update count
    // The count follows its events by one cycle, so that the 16 count flops
    // see no path from the snap_first pin. The status is read over the ring,
    // many cycles later, so the delay cannot be seen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_done <= 1'b0;
            start_begun <= 1'b0;
        end else begin
            update_done <= block_end & block_take & ~block_start & block_update;
            start_begun <= begin_block & begin_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            updates <= 16'd0;
        end else if (start_begun) begin
            updates <= 16'd0;
        end else if (update_done) begin
            updates <= updates + 16'd1;
        end
    end

    // Saturation, sticky until a start block begins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else if (start_begun) begin
            saturated <= 1'b0;
        end else if (lane_saturated) begin
            saturated <= 1'b1;
        end
    end

    // An image with start 0 forces the next start to be a start block, even
    // when no block arrives between the stop and the start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b0;
        end else if (image_copied & ~pending_start) begin
            restart <= 1'b1;
        end else if (begin_block & begin_start) begin
            restart <= 1'b0;
        end
    end

    // Status image
    assign start_due = pending_start & ((state == STOPPED) | restart);

    assign status = {
        updates,
        6'd0,
        saturated,
        block_index,
        framing_error,
        (state == STARTING) | start_due,
        state == RUNNING
    };

endmodule

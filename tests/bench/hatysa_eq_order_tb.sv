// Reset order from a random power-up state, cut blocks against the filter bank, and a ring reset
// around an image crossing
module hatysa_eq_order_tb;

    import hatysa_eq_order_pkg::*;

    // run selection
    string test = "reset_order";
    string order = "core_first";
    string sequence_name = "masked_one";
    int    seed = 1;
    real   limit_us = 60.0;

    // clocks
    real period_ns = 6.25;
    real ring_period_ns = 50.0;
    real ring_phase_ns = 3.333;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // The ring clock's phase comes from the seed and is kept 0.15 ns clear of every clk edge.
    initial begin
        real half;
        real offset;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        ring_phase_ns = 1.0 + real'((seed * 7919) % 4800) / 100.0;
        half = period_ns / 2.0;
        offset = ring_phase_ns - half * $floor(ring_phase_ns / half);
        if (offset < 0.15 || offset > half - 0.15) begin
            ring_phase_ns += 0.4;
        end
        #(ring_phase_ns);
        ring_clk = 1'b1;
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // design under test
    // test_mode is high at power-up and falls at 0.5 ns. Verilator applies an asynchronous reset only on
    // its falling edge, so a reset synchronizer that powers up at 0 would never clear the flops behind it.
    // Dropping test_mode hands such a reset from the raw pin to the synchronizer and gives that edge.
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    logic        host_data = 1'b0;
    logic        host_frame = 1'b0;
    wire         ring_out_data;
    wire         ring_out_frame;
    logic        snap_valid = 1'b0;
    wire         snap_ready;
    logic        snap_first = 1'b0;
    logic [11:0] snap_elem0_i = '0;
    logic [11:0] snap_elem0_q = '0;
    logic [11:0] snap_elem1_i = '0;
    logic [11:0] snap_elem1_q = '0;
    logic [15:0] snap_sum_i = '0;
    logic [15:0] snap_sum_q = '0;
    wire         tap_valid;
    wire         tap_first;
    wire  [15:0] tap_elem0_i;
    wire  [15:0] tap_elem0_q;
    wire  [15:0] tap_elem1_i;
    wire  [15:0] tap_elem1_q;

    hatysa_eq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (host_data),
        .ring_in_frame  (host_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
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

    initial begin
        #0.5;
        test_mode = 1'b0;
    end

    // The design's own assertions hold from its first core reset on, so they are off until then.
    initial begin
        $assertoff(0, dut);
        @(negedge rst_n);
        $asserton(0, dut);
    end

    // errors
    int    error_count = 0;
    string first_error = "";

    function automatic void fail(string message);
        error_count++;
        if (error_count == 1) begin
            first_error = message;
        end
        if (error_count <= 20) begin
            $display("error at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic void coverage_needs(bit condition, string what);
        if (!condition) begin
            fail($sformatf("stimulus did not reach: %s", what));
        end
    endfunction

    // stimulus generator, xorshift64* from the seed
    longint unsigned random_state = 64'h0;

    function automatic int unsigned next_random();
        longint unsigned product;
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        product = random_state * 64'h2545_f491_4f6c_dd1d;
        return product[63:32];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic real random_unit();
        return real'(next_random()) / 4294967296.0;
    endfunction

    // clock edge count, read at negedges
    longint clk_edge = 0;

    always @(posedge clk) begin
        clk_edge <= clk_edge + 1;
    end

    // resets
    realtime core_release_time = -1.0;
    realtime ring_release_time = -1.0;
    bit      tap_watch = 0;

    // Time of the first rising edge of a clock at or after a given time
    function automatic realtime next_rise(realtime when, realtime first_rise, realtime period);
        return first_rise + period * $ceil((when - first_rise) / period);
    endfunction

    // A reset is held for exactly two periods of its own clock, moved 0.2 ns when its release would
    // come within 0.1 ns of a rising edge.
    function automatic realtime release_time(realtime fall, realtime first_rise, realtime period);
        realtime release_at;
        release_at = fall + 2.0 * period;
        if (next_rise(release_at - 0.1, first_rise, period) < release_at + 0.1) begin
            release_at += 0.2;
        end
        return release_at;
    endfunction

    task automatic core_reset_at(realtime when);
        #(when - $realtime);
        rst_n = 1'b0;
        tap_watch = 1;
        #(release_time(when, period_ns / 2.0, period_ns) - $realtime);
        rst_n = 1'b1;
        core_release_time = $realtime;
    endtask

    task automatic ring_reset_at(realtime when);
        #(when - $realtime);
        ring_rst_n = 1'b0;
        #(release_time(when, ring_phase_ns, ring_period_ns) - $realtime);
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
    endtask

    // the second reset falls between four clk cycles and one ring cycle after the first one rises
    function automatic realtime after_release(realtime released);
        return released + 4.0 * period_ns + random_unit() * (ring_period_ns - 4.0 * period_ns);
    endfunction

    task automatic apply_resets(string name);
        case (name)
            "core_first": begin
                core_reset_at(0.2);
                ring_reset_at(after_release(core_release_time));
            end
            "ring_first": begin
                ring_reset_at(0.2);
                core_reset_at(after_release(ring_release_time));
            end
            "together": begin
                fork
                    core_reset_at(0.2);
                    ring_reset_at(0.2);
                join
            end
            "overlap": begin
                // Even seeds let the core reset fall inside the ring reset, odd seeds the reverse.
                if (seed % 2 == 0) begin
                    fork
                        ring_reset_at(0.2);
                        core_reset_at(1.0 + random_unit() * (2.0 * ring_period_ns - 1.0));
                    join
                end else begin
                    fork
                        core_reset_at(0.2);
                        ring_reset_at(1.0 + random_unit() * (2.0 * period_ns - 1.5));
                    join
                end
            end
            default: begin
                fail($sformatf("unknown reset order %s", name));
            end
        endcase
        $display("reset order %s: core reset released at %0.3f ns, ring reset at %0.3f ns, ring phase %0.3f ns",
                 name, core_release_time, ring_release_time, ring_phase_ns);
    endtask

    // register ring host
    realtime strobe_time = -1.0;
    realtime start_strobe_time = -1.0;
    bit      start_frame = 0;

    function automatic realtime copy_bound();
        return 2.0 * ring_period_ns + 8.0 * period_ns;
    endfunction

    task automatic ring_frame(logic [31:0] image, bit readback, output logic [31:0] status);
        for (int index = 0; index < 32; index++) begin
            @(negedge ring_clk);
            host_data = image[index];
            host_frame = 1'b0;
        end
        @(negedge ring_clk);
        host_frame = 1'b1;
        host_data = 1'b0;
        @(posedge ring_clk);
        strobe_time = $realtime;
        if (start_frame) begin
            start_strobe_time = $realtime;
        end
        @(negedge ring_clk);
        host_frame = 1'b0;
        status = 'x;
        if (readback) begin
            for (int index = 0; index < 32; index++) begin
                @(negedge ring_clk);
                status[index] = ring_out_data;
            end
        end
    endtask

    // filter bank as the tap port left it, and the bench's own accumulators
    int bank_i[ELEMENTS][BINS];
    int bank_q[ELEMENTS][BINS];
    int cross_i[ELEMENTS][BINS];
    int cross_q[ELEMENTS][BINS];

    initial begin
        for (int element = 0; element < ELEMENTS; element++) begin
            for (int bin = 0; bin < BINS; bin++) begin
                bank_i[element][bin] = 0;
                bank_q[element][bin] = 0;
                cross_i[element][bin] = 0;
                cross_q[element][bin] = 0;
            end
        end
    end

    // tap port
    expected_taps_t expected[$];
    int             taps_checked = 0;
    int             start_block_taps = 0;
    int             early_taps = 0;

    function automatic void compare_tap(expected_taps_t want, int lane, logic [15:0] seen_i, logic [15:0] seen_q);
        int element;
        element = 2 * want.pair + lane;
        if ($isunknown({seen_i, seen_q}) || int'($signed(seen_i)) != want.tap_i[lane]
            || int'($signed(seen_q)) != want.tap_q[lane]) begin
            fail($sformatf("tap of element %0d bin %0d (beat accepted at edge %0d): got %0d,%0d, want %0d,%0d",
                           element, want.bin, want.accept_edge, $signed(seen_i), $signed(seen_q),
                           want.tap_i[lane], want.tap_q[lane]));
        end
        if (!$isunknown({seen_i, seen_q})) begin
            bank_i[element][want.bin] = int'($signed(seen_i));
            bank_q[element][want.bin] = int'($signed(seen_q));
        end
    endfunction

    function automatic void take_taps();
        expected_taps_t want;
        if (expected.size() == 0) begin
            if (test == "reset_order" && start_strobe_time < 0.0) begin
                early_taps++;
                if (early_taps == 1) begin
                    fail($sformatf("tap_valid at edge %0d before the start frame", clk_edge));
                end
            end else begin
                fail($sformatf("tap_valid at edge %0d with no start or update beat behind it", clk_edge));
            end
            return;
        end
        want = expected.pop_front();
        if (clk_edge - want.accept_edge != 10) begin
            fail($sformatf("taps of the beat accepted at edge %0d came after %0d cycles, not 10",
                           want.accept_edge, clk_edge - want.accept_edge));
        end
        if (tap_first !== want.first) begin
            fail($sformatf("tap_first is %b for bin %0d pair %0d", tap_first, want.bin, want.pair));
        end
        compare_tap(want, 0, tap_elem0_i, tap_elem0_q);
        compare_tap(want, 1, tap_elem1_i, tap_elem1_q);
        taps_checked++;
    endfunction

    always @(negedge clk) begin
        if (tap_watch) begin
            settle_outcome();
            if (tap_valid === 1'b1) begin
                take_taps();
            end else if (tap_valid !== 1'b0) begin
                fail($sformatf("tap_valid is %b at edge %0d", tap_valid, clk_edge));
            end else begin
                while (expected.size() > 0 && clk_edge - expected[0].accept_edge > 12) begin
                    fail($sformatf("no taps for bin %0d pair %0d (beat accepted at edge %0d)",
                                   expected[0].bin, expected[0].pair, expected[0].accept_edge));
                    void'(expected.pop_front());
                end
            end
        end
    end

    // snapshot blocks
    block_plan_t plan;
    bit          decide_at_first = 0;
    int          start_mask = 0;
    int          blocks_begun = 0;
    realtime     block_start_time = -1.0;
    int          beats_accepted = 0;
    int          bin_x_i[ELEMENTS];
    int          bin_x_q[ELEMENTS];
    int          bin_sum_i = 0;
    int          bin_sum_q = 0;

    // Sums of at most 1000 per component keep abs(s)^2 / 2^9 below 2^12, so e_b is 0 in every bin.
    function automatic void generate_bin();
        for (int element = 0; element < ELEMENTS; element++) begin
            bin_x_i[element] = random_range(-768, 767);
            bin_x_q[element] = random_range(-768, 767);
        end
        bin_sum_i = random_range(-1000, 1000);
        bin_sum_q = random_range(-1000, 1000);
    endfunction

    function automatic void lane_taps(int element, int bin, output int tap_i, output int tap_q, output bit sends);
        int w_i;
        int w_q;
        int c_i;
        int c_q;
        int next_i;
        int next_q;
        tap_i = 0;
        tap_q = 0;
        sends = 0;
        case (plan.kind)
            KIND_START: begin
                sends = 1;
                if (!plan.mask[element]) begin
                    tap_i = UNITY;
                end
            end
            KIND_INTEGRATION: begin
                sends = plan.update;
                if (plan.mask[element]) begin
                    return;
                end
                w_i = bank_i[element][bin];
                w_q = bank_q[element][bin];
                c_i = plan.first ? 0 : cross_i[element][bin];
                c_q = plan.first ? 0 : cross_q[element][bin];
                accumulate(w_i, w_q, c_i, c_q, bin_x_i[element], bin_x_q[element], bin_sum_i, bin_sum_q, plan.shift,
                           next_i, next_q);
                if (plan.update) begin
                    tap_i = updated_tap(w_i, next_i, plan.step, 0);
                    tap_q = updated_tap(w_q, next_q, plan.step, 0);
                    next_i = 0;
                    next_q = 0;
                end
                cross_i[element][bin] = next_i;
                cross_q[element][bin] = next_q;
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void expect_beat(int index, longint accept_edge);
        expected_taps_t want;
        bit             sends;
        want.accept_edge = accept_edge;
        want.bin = index / 8;
        want.pair = index % 8;
        want.first = (index == 0);
        for (int lane = 0; lane < 2; lane++) begin
            lane_taps(2 * want.pair + lane, want.bin, want.tap_i[lane], want.tap_q[lane], sends);
        end
        if (sends) begin
            expected.push_back(want);
            if (plan.kind == KIND_START) begin
                start_block_taps++;
            end
        end
    endfunction

    // beats held while the image that a block runs on is still open
    localparam int HELD_BEATS = 64;

    bit      outcome_open = 0;
    int      held_count = 0;
    int      held_index[HELD_BEATS];
    longint  held_edge[HELD_BEATS];
    int      held_x_i[HELD_BEATS][ELEMENTS];
    int      held_x_q[HELD_BEATS][ELEMENTS];
    int      held_sum_i[HELD_BEATS];
    int      held_sum_q[HELD_BEATS];

    function automatic void hold_beat(int index, longint accept_edge);
        if (held_count == HELD_BEATS) begin
            fail("testbench: the open outcome was not resolved in time");
            return;
        end
        held_index[held_count] = index;
        held_edge[held_count] = accept_edge;
        held_x_i[held_count] = bin_x_i;
        held_x_q[held_count] = bin_x_q;
        held_sum_i[held_count] = bin_sum_i;
        held_sum_q[held_count] = bin_sum_q;
        held_count++;
    endfunction

    function automatic void beat_accepted(int index, longint accept_edge, realtime accept_time);
        beats_accepted++;
        if (index == 0) begin
            blocks_begun++;
            block_start_time = accept_time;
            if (decide_at_first && start_strobe_time >= 0.0) begin
                if (accept_time > start_strobe_time + copy_bound()) begin
                    plan.kind = KIND_START;
                    plan.mask = start_mask;
                    decide_at_first = 0;
                end else if (accept_time > start_strobe_time) begin
                    fail("testbench: a first beat fell inside the image copy window");
                end
            end
        end
        if (outcome_open) begin
            hold_beat(index, accept_edge);
        end else begin
            expect_beat(index, accept_edge);
        end
    endfunction

    task automatic offer(int index, bit first);
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        snap_valid = 1'b1;
        snap_first = first;
        snap_elem0_i = 12'(bin_x_i[2 * (index % 8)]);
        snap_elem0_q = 12'(bin_x_q[2 * (index % 8)]);
        snap_elem1_i = 12'(bin_x_i[2 * (index % 8) + 1]);
        snap_elem1_q = 12'(bin_x_q[2 * (index % 8) + 1]);
        snap_sum_i = 16'(bin_sum_i);
        snap_sum_q = 16'(bin_sum_q);
        forever begin
            if (rst_n === 1'b1 && snap_ready === 1'b1) begin
                beat_accepted(index, clk_edge + 1, $realtime + period_ns / 2.0);
                @(negedge clk);
                break;
            end
            @(negedge clk);
        end
        snap_valid = 1'b0;
        snap_first = 1'b0;
    endtask

    // Beats 0 to beats - 1 of a block under the current plan. A later block cuts it short.
    task automatic send_block(int beats = BEATS);
        for (int index = 0; index < beats; index++) begin
            if (index % 8 == 0) begin
                generate_bin();
            end
            offer(index, index == 0);
        end
    endtask

    task automatic send_planned(block_kind_t kind, bit first, bit update, int mask, int beats = BEATS);
        plan.kind = kind;
        plan.first = first;
        plan.update = update;
        plan.mask = mask;
        send_block(beats);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Reset order from a random power-up state

    task automatic test_reset_order();
        logic [31:0] status;
        logic [31:0] stop_image;
        logic [31:0] start_image;
        bit          start_sent;
        stop_image = make_image(0, random_range(0, 31), random_range(0, 15), random_range(1, 64), random_range(0, 65535));
        start_image = make_image(1, random_range(0, 31), random_range(0, 15), random_range(1, 64), random_range(0, 65535));
        start_mask = int'(start_image[31:16]);
        start_sent = 0;
        fork
            apply_resets(order);

            // back to back from edge 40 until the start block has gone
            begin
                wait (clk_edge >= 39);
                @(negedge clk);
                while (!start_sent) begin
                    plan.kind = KIND_DROPPED;
                    plan.mask = 0;
                    decide_at_first = 1;
                    send_block();
                    start_sent = (plan.kind == KIND_START);
                end
            end

            // status read inside block 2, then the start frame inside the next block
            begin
                wait (blocks_begun >= 3);
                ring_frame(stop_image, 1, status);
                if (status !== 32'h0) begin
                    fail($sformatf("status read back as %h before the start frame, want 00000000", status));
                end
                begin
                    int blocks_seen;
                    blocks_seen = blocks_begun;
                    wait (blocks_begun > blocks_seen);
                end
                start_frame = 1;
                ring_frame(start_image, 0, status);
            end
        join
        idle(20);
        coverage_needs(start_block_taps == BEATS, "a whole start block after the start frame");
    endtask

    // Cut blocks against the filter bank

    localparam int SHIFT = 9;
    localparam int STEP = 1;
    localparam int CUT_BEAT = 296;

    task automatic configure(logic [31:0] image);
        logic [31:0] unused;
        ring_frame(image, 0, unused);
        #(copy_bound());
    endtask

    // A frame sent alongside a block must be copied before the next first beat.
    task automatic frame_alongside(logic [31:0] image);
        logic [31:0] unused;
        idle(16);
        ring_frame(image, 0, unused);
    endtask

    task automatic check_copied_in_time();
        if ($realtime < strobe_time + copy_bound()) begin
            fail("testbench: an image copy may land after the next first beat");
        end
    endtask

    function automatic bit bank_is_zero(int element, int bin);
        return bank_i[element][bin] == 0 && bank_q[element][bin] == 0;
    endfunction

    task automatic sequence_masked(int blocks);
        int element;
        bit kept;
        bit moved;
        bit zeroed;
        element = 3;
        plan.shift = SHIFT;
        plan.step = STEP;
        configure(make_image(1, SHIFT, STEP, blocks, 0));
        send_planned(KIND_START, 0, 0, 0);

        // two updates move the taps away from unity
        for (int update = 0; update < 2; update++) begin
            for (int block = 0; block < blocks; block++) begin
                if (update == 1 && block == blocks - 1) begin
                    fork
                        send_planned(KIND_INTEGRATION, block == 0, 1, 0);
                        frame_alongside(make_image(1, SHIFT, STEP, blocks, 1 << element));
                    join
                    check_copied_in_time();
                end else begin
                    send_planned(KIND_INTEGRATION, block == 0, block == blocks - 1, 0);
                end
            end
        end

        // element masked, update block cut at beat 296 by an early first beat
        for (int block = 0; block < blocks - 1; block++) begin
            send_planned(KIND_INTEGRATION, block == 0, 0, 1 << element);
        end
        send_planned(KIND_INTEGRATION, blocks == 1, 1, 1 << element, CUT_BEAT);
        fork
            send_planned(KIND_DROPPED, 0, 0, 0);
            frame_alongside(make_image(1, SHIFT, STEP, blocks, 0));
        join
        check_copied_in_time();

        zeroed = 1;
        kept = 1;
        moved = 0;
        for (int bin = 0; bin < BINS; bin++) begin
            if (bin < CUT_BEAT / 8) begin
                zeroed &= bank_is_zero(element, bin);
            end else begin
                kept &= !bank_is_zero(element, bin);
                moved |= bank_i[element][bin] != UNITY || bank_q[element][bin] != 0;
            end
        end
        coverage_needs(zeroed && kept && moved,
                       "zero taps of the masked element up to bin 36 and other taps, not all unity, from bin 37");

        // element unmasked at the next integration, which must read what the filter bank holds
        for (int integration = 0; integration < 2; integration++) begin
            for (int block = 0; block < blocks; block++) begin
                send_planned(KIND_INTEGRATION, block == 0, block == blocks - 1, 0);
            end
        end
    endtask

    task automatic sequence_fresh_cut();
        int element;
        int cut;
        bit sent;
        bit zeroed;
        element = random_range(0, ELEMENTS - 1);
        cut = random_range(40, 470);
        $display("element %0d, cut at beat %0d", element, cut);
        plan.shift = SHIFT;
        plan.step = STEP;
        configure(make_image(1, SHIFT, STEP, 1, 1 << element));

        // Odd seeds put one update under the mask between the start block and the unmasking.
        if (seed % 2 == 1) begin
            send_planned(KIND_START, 0, 0, 1 << element);
            fork
                send_planned(KIND_INTEGRATION, 1, 1, 1 << element);
                frame_alongside(make_image(1, SHIFT, STEP, 1, 0));
            join
        end else begin
            fork
                send_planned(KIND_START, 0, 0, 1 << element);
                frame_alongside(make_image(1, SHIFT, STEP, 1, 0));
            join
        end
        check_copied_in_time();

        // first integration of the fresh element cut short, then the block dropped whole
        send_planned(KIND_INTEGRATION, 1, 1, 0, cut);
        send_planned(KIND_DROPPED, 0, 0, 0);

        sent = 1;
        zeroed = 1;
        for (int bin = 0; bin < BINS; bin++) begin
            if (8 * bin + element / 2 < cut) begin
                sent &= !bank_is_zero(element, bin);
            end else begin
                zeroed &= bank_is_zero(element, bin);
            end
        end
        coverage_needs(sent && zeroed, "taps of the fresh element sent before the cut and zero after it");

        for (int block = 0; block < 2; block++) begin
            send_planned(KIND_INTEGRATION, 1, 1, 0);
        end
    endtask

    task automatic test_cut_blocks();
        apply_resets("together");
        repeat (3) @(posedge ring_clk);
        align_to_clk();
        case (sequence_name)
            "masked_one": sequence_masked(1);
            "masked_two": sequence_masked(2);
            "fresh_cut": sequence_fresh_cut();
            default: fail($sformatf("unknown sequence %s", sequence_name));
        endcase
        idle(20);
    endtask

    task automatic align_to_clk();
        @(negedge clk);
    endtask

    // Ring reset across the configuration crossing

    localparam int OLD_SHIFT = 9;
    localparam int OLD_STEP = 1;
    localparam int NEW_SHIFT = 10;
    localparam int NEW_STEP = 3;

    typedef enum int {
        OUTCOME_NEW,
        OUTCOME_OLD,
        OUTCOME_EITHER
    } outcome_t;

    int          cycle = 0;
    string       point = "clk_before";
    logic [31:0] old_image;
    logic [31:0] new_image;
    logic [31:0] pending_image;
    logic [31:0] engine_image;
    int          block_index = 0;
    int          updates = 0;

    function automatic void plan_block(logic [31:0] image, int index);
        plan.kind = KIND_INTEGRATION;
        plan.first = (index == 0);
        plan.update = (index == int'(image[15:10]));
        plan.shift = int'(image[5:1]);
        plan.step = int'(image[9:6]);
        plan.mask = int'(image[31:16]);
    endfunction

    // The old image has an integration of one block and the new one of two, so the first block
    // after the frame sends taps under the old image and none under the new one. Where either image
    // is allowed, the tap port at the tenth edge after that block's first beat tells which one runs.
    function automatic void settle_outcome();
        int      keep_x_i[ELEMENTS];
        int      keep_x_q[ELEMENTS];
        int      keep_sum_i;
        int      keep_sum_q;
        if (!outcome_open || held_count == 0 || clk_edge < held_edge[0] + 10) begin
            return;
        end
        engine_image = (tap_valid === 1'b1) ? old_image : new_image;
        pending_image = engine_image;
        $display("the engine runs on the %s image after the ring reset", (tap_valid === 1'b1) ? "old" : "new");
        plan_block(engine_image, 0);
        outcome_open = 0;
        keep_x_i = bin_x_i;
        keep_x_q = bin_x_q;
        keep_sum_i = bin_sum_i;
        keep_sum_q = bin_sum_q;
        for (int beat = 0; beat < held_count; beat++) begin
            bin_x_i = held_x_i[beat];
            bin_x_q = held_x_q[beat];
            bin_sum_i = held_sum_i[beat];
            bin_sum_q = held_sum_q[beat];
            expect_beat(held_index[beat], held_edge[beat]);
        end
        bin_x_i = keep_x_i;
        bin_x_q = keep_x_q;
        bin_sum_i = keep_sum_i;
        bin_sum_q = keep_sum_q;
        held_count = 0;
    endfunction

    // One block of a running engine. The pending image takes effect at the first block of an integration.
    task automatic send_running_block();
        if (block_index == 0 && !outcome_open) begin
            engine_image = pending_image;
        end
        if (!outcome_open) begin
            plan_block(engine_image, block_index);
        end
        send_block();
        if (outcome_open) begin
            fail("testbench: a block ended with its image still open");
        end
        if (plan.update) begin
            updates++;
            block_index = 0;
        end else begin
            block_index++;
        end
    endtask

    // Shifts of 9 and 10 keep every product and tap of this stimulus clear of saturation, so bit 9 reads 0.
    task automatic read_status_in_block(int blocks_before, string when);
        logic [31:0] status;
        logic [31:0] want;
        wait (blocks_begun > blocks_before);
        idle(16);
        want = make_status(1, 0, block_index, updates);
        ring_frame(engine_image, 1, status);
        if (strobe_time < block_start_time + 7.0 * ring_period_ns
            || strobe_time > block_start_time + real'(BEATS - 8) * period_ns) begin
            fail("testbench: the status read spans a block boundary");
        end
        if (status !== want) begin
            fail($sformatf("status %s read back as %h, want %h", when, status, want));
        end
    endtask

    // Rising ring_clk edges after a fall up to and including the strobe's, 0 for a fall after the strobe
    function automatic int ring_edges_to(realtime fall, realtime strobe_at);
        if (fall > strobe_at) begin
            return 0;
        end
        return int'($floor((strobe_at - next_rise(fall, ring_phase_ns, ring_period_ns)) / ring_period_ns + 0.5)) + 1;
    endfunction

    // A strobe on the first or second ring_clk edge after the fall loads the frame, and one on the fourth
    // is ignored. Either is allowed on the third edge, because the synchronizer can resolve one edge late.
    function automatic outcome_t ring_reset_outcome(int edges);
        case (edges)
            0, 1, 2: return OUTCOME_NEW;
            3: return OUTCOME_EITHER;
            4: return OUTCOME_OLD;
            default: begin
                fail($sformatf("testbench: a ring reset %0d edges before the strobe overlaps the frame's shift", edges));
                return OUTCOME_OLD;
            end
        endcase
    endfunction

    // The reset falls 0.1 ns before or after the clk edge that lies cycle edges from the one nearest the strobe,
    // or around the ring_clk edge nearest that time.
    task automatic frame_with_ring_reset(int blocks_before, logic [31:0] image, output outcome_t outcome);
        logic [31:0] unused;
        realtime     strobe_at;
        realtime     nearest_clk;
        realtime     ring_edge;
        realtime     fall;
        int          edges;
        wait (blocks_begun > blocks_before);
        strobe_at = next_rise($realtime, ring_phase_ns + ring_period_ns / 2.0, ring_period_ns) + 32.5 * ring_period_ns;
        nearest_clk = period_ns / 2.0 + period_ns * $floor((strobe_at - period_ns / 2.0) / period_ns + 0.5);
        ring_edge = strobe_at + ring_period_ns * $floor(real'(cycle) * period_ns / ring_period_ns + 0.5);
        case (point)
            "clk_before": fall = nearest_clk + real'(cycle) * period_ns - 0.1;
            "clk_after": fall = nearest_clk + real'(cycle) * period_ns + 0.1;
            "ring_before": fall = ring_edge - 0.1;
            "ring_after": fall = ring_edge + 0.1;
            default: begin
                fail($sformatf("unknown reset point %s", point));
                fall = strobe_at;
            end
        endcase
        edges = ring_edges_to(fall, strobe_at);
        outcome = ring_reset_outcome(edges);
        fork
            ring_frame(image, 0, unused);
            ring_reset_at(fall);
        join
        if (strobe_time < strobe_at - 0.001 || strobe_time > strobe_at + 0.001) begin
            fail($sformatf("testbench: strobe at %0.3f ns, predicted %0.3f ns", strobe_time, strobe_at));
        end
        $display("strobe at %0.3f ns, nearest clk edge %0.3f ns, ring reset from %0.3f to %0.3f ns, %0d ring edges to the strobe, %s",
                 strobe_time, nearest_clk, fall, ring_release_time, edges, outcome.name());
    endtask

    task automatic test_ring_reset_crossing();
        int       old_masked;
        int       new_masked[2];
        int       blocks_before;
        int       taps_before;
        outcome_t outcome;
        apply_resets("together");
        repeat (3) @(posedge ring_clk);
        align_to_clk();

        // three different elements, one masked by each image
        old_masked = random_range(0, ELEMENTS - 1);
        new_masked[0] = (old_masked + random_range(1, ELEMENTS - 2)) % ELEMENTS;
        do begin
            new_masked[1] = random_range(0, ELEMENTS - 1);
        end while (new_masked[1] == old_masked || new_masked[1] == new_masked[0]);
        old_image = make_image(1, OLD_SHIFT, OLD_STEP, 1, 1 << old_masked);
        new_image = make_image(1, NEW_SHIFT, NEW_STEP, 2, (1 << new_masked[0]) | (1 << new_masked[1]));
        $display("old image %h, new image %h", old_image, new_image);

        // start block and two updates under the old image
        pending_image = old_image;
        configure(old_image);
        plan.kind = KIND_START;
        plan.mask = int'(old_image[31:16]);
        send_block();
        block_index = 0;
        updates = 0;
        blocks_before = blocks_begun;
        fork
            send_running_block();
            read_status_in_block(blocks_before, "before the ring reset");
        join
        send_running_block();

        // the new image's frame inside an update block, with the ring reset around its strobe
        blocks_before = blocks_begun;
        fork
            send_running_block();
            frame_with_ring_reset(blocks_before, new_image, outcome);
        join
        check_copied_in_time();
        case (outcome)
            OUTCOME_NEW: pending_image = new_image;
            OUTCOME_EITHER: outcome_open = 1;
            default: begin
            end
        endcase

        // four blocks after the frame, the status read in the first and last
        taps_before = taps_checked;
        blocks_before = blocks_begun;
        fork
            send_running_block();
            read_status_in_block(blocks_before, "after the ring reset");
        join
        send_running_block();
        send_running_block();
        blocks_before = blocks_begun;
        fork
            send_running_block();
            read_status_in_block(blocks_before, "after the ring reset");
        join
        idle(20);
        coverage_needs(taps_checked - taps_before >= 2 * BEATS, "two blocks of taps after the ring reset");
    endtask

    // watchdog
    initial begin
        void'($value$plusargs("limit_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("%0d errors, first: %s", error_count, first_error);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("order=%s", order));
        void'($value$plusargs("sequence=%s", sequence_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9e37_79b9_7f4a_7c15 * longint'(seed) + 64'h1;
        for (int warm = 0; warm < 8; warm++) begin
            void'(next_random());
        end
        plan.kind = KIND_DROPPED;
        plan.first = 0;
        plan.update = 0;
        plan.shift = 0;
        plan.step = 0;
        plan.mask = 0;
        case (test)
            "reset_order": begin
                $display("test reset_order, order %s, seed %0d, clk period %0.3f ns", order, seed, period_ns);
                test_reset_order();
            end
            "cut_blocks": begin
                $display("test cut_blocks, sequence %s, seed %0d, clk period %0.3f ns", sequence_name, seed, period_ns);
                test_cut_blocks();
            end
            "ring_reset_crossing": begin
                void'($value$plusargs("cycle=%d", cycle));
                void'($value$plusargs("point=%s", point));
                $display("test ring_reset_crossing, cycle %0d, point %s, seed %0d, clk period %0.3f ns",
                         cycle, point, seed, period_ns);
                test_ring_reset_crossing();
            end
            default: fail($sformatf("unknown test %s", test));
        endcase
        if (expected.size() != 0) begin
            fail($sformatf("%0d tap beats still expected at the end", expected.size()));
        end
        $display("beats %0d, blocks %0d, tap beats checked %0d, start block tap beats %0d, tap beats before the start frame %0d",
                 beats_accepted, blocks_begun, taps_checked, start_block_taps, early_taps);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors, first: %s", error_count, first_error);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

// Self-checking top-level testbench of hatysa_eq
module hatysa_eq_tb;

    import hatysa_eq_ref_pkg::*;

    // clocks
    real period_ns = 7.27;
    real ring_period_ns = 50.0;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // The ring clock starts off the core clock's grid, so that the two never share an edge.
    initial begin
        #3.333;
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // design under test
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    wire         dut_in_data;
    wire         dut_in_frame;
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
        .ring_in_data   (dut_in_data),
        .ring_in_frame  (dut_in_frame),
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

    // Ring chain. Mode 0 is the design alone, mode 1 puts the second node after it and mode 2 before it.
    int   chain_mode = 0;
    logic host_data = 1'b0;
    logic host_frame = 1'b0;
    wire  partner_out_data;
    wire  partner_out_frame;
    wire  partner_in_data = (chain_mode == 1) ? ring_out_data : host_data;
    wire  partner_in_frame = (chain_mode == 1) ? ring_out_frame : host_frame;
    wire  chain_out_data = (chain_mode == 1) ? partner_out_data : ring_out_data;
    assign dut_in_data = (chain_mode == 2) ? partner_out_data : host_data;
    assign dut_in_frame = (chain_mode == 2) ? partner_out_frame : host_frame;

    logic [31:0] partner_status = 32'h5a3c_96e1;
    wire  [31:0] partner_image;
    wire         partner_out_known;
    wire         partner_loaded;
    wire         partner_load_pulse;
    wire  [31:0] partner_load_status;
    wire  [31:0] partner_load_known;

    hatysa_ring_node_model partner (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .in_data      (partner_in_data),
        .in_frame     (partner_in_frame),
        .status       (partner_status),
        .status_known ('1),
        .out_data     (partner_out_data),
        .out_known    (partner_out_known),
        .out_frame    (partner_out_frame),
        .image        (partner_image),
        .loaded       (partner_loaded),
        .load_pulse   (partner_load_pulse),
        .load_status  (partner_load_status),
        .load_known   (partner_load_known)
    );

    // Expected form of the design's own node, fed with the design's ring inputs and the reference status
    logic [31:0] expected_status = '0;
    logic [31:0] expected_known = '0;
    wire         shadow_out_data;
    wire         shadow_out_known;
    wire         shadow_out_frame;
    wire  [31:0] shadow_image;
    wire         shadow_loaded;
    wire         shadow_load_pulse;
    wire  [31:0] shadow_load_status;
    wire  [31:0] shadow_load_known;

    hatysa_ring_node_model shadow (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .in_data      (dut_in_data),
        .in_frame     (dut_in_frame),
        .status       (expected_status),
        .status_known (expected_known),
        .out_data     (shadow_out_data),
        .out_known    (shadow_out_known),
        .out_frame    (shadow_out_frame),
        .image        (shadow_image),
        .loaded       (shadow_loaded),
        .load_pulse   (shadow_load_pulse),
        .load_status  (shadow_load_status),
        .load_known   (shadow_load_known)
    );

    // reference model and checking state
    hatysa_eq_ref model;
    int           error_count = 0;
    string        first_error = "";
    bit           checking = 0;
    longint       clk_edge = 0;
    int           edges_since_release = 0;
    realtime      core_release_time = 0.0;
    realtime      ring_release_time = 0.0;
    realtime      last_ring_edge_time = 0.0;
    taps_t        expected_taps[$];
    int           max_latency = -1;
    int           taps_seen = 0;
    int           beats_accepted = 0;
    longint       block_begin_edges[$];
    int           status_checks = 0;
    int           frames_loaded = 0;

    int error_limit = 30;

    function automatic void fail(string message);
        error_count++;
        if (error_count == 1) begin
            first_error = message;
        end
        if (error_count <= error_limit) begin
            $display("error at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    always @(posedge clk) begin
        clk_edge <= clk_edge + 1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges_since_release <= 0;
        end else if (edges_since_release < 1000000) begin
            edges_since_release <= edges_since_release + 1;
        end
    end

    int ring_edges_since_load = 1000;

    always @(posedge ring_clk) begin
        last_ring_edge_time = $realtime;
        if (ring_edges_since_load < 1000) begin
            ring_edges_since_load++;
        end
    end

    // image copies from the ring into the core, each with the window in which it can land
    typedef struct {
        image_t  image;
        realtime earliest;
        realtime latest;
        bit      uncertain;
    } copy_event_t;

    copy_event_t copy_events[$];
    bit          deferred = 0;
    bit          resolve_allowed = 0;
    int          resolve_rule = 0;
    int          resolved_copied = 0;
    int          resolved_not_copied = 0;
    bit          last_resolution = 0;
    beat_t       deferred_beat;
    longint      deferred_edge = 0;

    function automatic realtime copy_latency_bound();
        return 2.0 * ring_period_ns + 8.0 * period_ns;
    endfunction

    function automatic void apply_copies(realtime now, output bit ambiguous);
        ambiguous = 0;
        while (copy_events.size() > 0 && copy_events[0].latest < now && !copy_events[0].uncertain) begin
            model.copy_image(copy_events[0].image);
            void'(copy_events.pop_front());
        end
        if (copy_events.size() > 0 && (copy_events[0].earliest < now || copy_events[0].uncertain)) begin
            ambiguous = 1;
        end
    endfunction

    function automatic void frame_loaded(realtime edge_time, logic [31:0] image);
        copy_event_t copy;
        frames_loaded++;
        if (!rst_n) begin
            return;
        end
        copy.image = image;
        copy.earliest = edge_time;
        copy.latest = edge_time + copy_latency_bound();
        copy.uncertain = 0;
        copy_events.push_back(copy);
    endfunction

    // After a core reset the core asks for the ring's image, which takes at least three ring cycles.
    function automatic void core_released();
        copy_event_t copy;
        core_release_time = $realtime;
        if (shadow_loaded === 1'b1 && ring_rst_n === 1'b1) begin
            copy.image = shadow_image;
            copy.earliest = $realtime + 2.5 * ring_period_ns;
            copy.latest = $realtime + 8.0 * ring_period_ns + 8.0 * period_ns;
            copy.uncertain = 0;
            copy_events.push_back(copy);
        end
    endfunction

    function automatic void core_reset_asserted();
        model.core_reset();
        expected_taps.delete();
        copy_events.delete();
        deferred = 0;
    endfunction

    // A copy still in flight when the ring is reset may land or not.
    function automatic void ring_reset_asserted();
        foreach (copy_events[index]) begin
            if (copy_events[index].latest >= $realtime) begin
                copy_events[index].uncertain = 1;
            end
        end
    endfunction

    // tap port checking
    typedef struct {
        longint      edge_number;
        logic        valid;
        logic        first;
        logic [15:0] tap0_i;
        logic [15:0] tap0_q;
        logic [15:0] tap1_i;
        logic [15:0] tap1_q;
    } observation_t;

    observation_t captured[$];
    bit           capturing = 0;

    function automatic void check_taps(observation_t seen);
        taps_t  want;
        longint latency;
        if (seen.valid === 1'b1) begin
            if (expected_taps.size() == 0) begin
                fail($sformatf("tap_valid at edge %0d with no start or update beat behind it", seen.edge_number));
                return;
            end
            want = expected_taps.pop_front();
            latency = seen.edge_number - want.accept_edge;
            taps_seen++;
            if (latency > max_latency) begin
                max_latency = int'(latency);
            end
            if (latency != 10) begin
                fail($sformatf("taps of the beat accepted at edge %0d came after %0d cycles, not 10", want.accept_edge, latency));
            end
            if (seen.first !== want.first
                || $signed(seen.tap0_i) != want.tap0_i || $signed(seen.tap0_q) != want.tap0_q
                || $signed(seen.tap1_i) != want.tap1_i || $signed(seen.tap1_q) != want.tap1_q) begin
                fail($sformatf("taps of bin %0d elements %0d,%0d (edge %0d): got first %b %0d %0d %0d %0d, want first %b %0d %0d %0d %0d",
                               want.bin, 2 * want.pair, 2 * want.pair + 1, want.accept_edge,
                               seen.first, $signed(seen.tap0_i), $signed(seen.tap0_q), $signed(seen.tap1_i), $signed(seen.tap1_q),
                               want.first, want.tap0_i, want.tap0_q, want.tap1_i, want.tap1_q));
            end
        end else if (seen.valid !== 1'b0) begin
            fail($sformatf("tap_valid is %b at edge %0d", seen.valid, seen.edge_number));
        end else begin
            while (expected_taps.size() > 0 && seen.edge_number - expected_taps[0].accept_edge > 12) begin
                fail($sformatf("no taps for the beat accepted at edge %0d (bin %0d pair %0d)",
                               expected_taps[0].accept_edge, expected_taps[0].bin, expected_taps[0].pair));
                void'(expected_taps.pop_front());
            end
        end
    endfunction

    always @(negedge clk) begin
        observation_t seen;
        logic         want_ready;
        if (checking) begin
            if (rst_n !== 1'b1) begin
                if (snap_ready !== 1'b0) begin
                    fail("snap_ready is not low during the core reset");
                end
                if (tap_valid !== 1'b0) begin
                    fail("tap_valid is not low during the core reset");
                end
            end else begin
                // snap_ready rises on the second edge after a release in mid-cycle
                if (edges_since_release >= 2) begin
                    if (snap_ready !== 1'b1) begin
                        fail($sformatf("snap_ready is %b out of reset", snap_ready));
                    end
                end else if (!test_mode && snap_ready !== 1'b0) begin
                    fail($sformatf("snap_ready is %b %0d edges after the reset release", snap_ready, edges_since_release));
                end

                seen.edge_number = clk_edge;
                seen.valid = tap_valid;
                seen.first = tap_first;
                seen.tap0_i = tap_elem0_i;
                seen.tap0_q = tap_elem0_q;
                seen.tap1_i = tap_elem1_i;
                seen.tap1_q = tap_elem1_q;
                if (capturing) begin
                    captured.push_back(seen);
                end else begin
                    check_taps(seen);
                end
            end
        end
    end

    // status expected at the design's node, with the bits that are settled
    status_t last_status_value = '0;
    status_t last_status_known = '0;
    realtime status_change_time = 0.0;
    bit      last_saturated = 0;
    realtime saturated_change_time = 0.0;

    function automatic realtime status_margin();
        return 8.0 * ring_period_ns + 20.0 * period_ns;
    endfunction

    // The saturation flag settles on its own, so that its changes and those of the other fields do not hide each other.
    function automatic void update_expected_status();
        status_t value;
        status_t known;
        status_t rest;
        bit      ambiguous;
        bit      settled;
        bit      flag_settled;
        bit      resets_settled;
        if (deferred) begin
            ambiguous = 1;
        end else begin
            apply_copies($realtime, ambiguous);
        end
        model.status(clk_edge, value, known);
        if (ambiguous) begin
            known.starting = 1'b0;
        end
        rest = value;
        rest.saturated = 1'b0;
        if (rest != last_status_value || known != last_status_known) begin
            status_change_time = $realtime;
            last_status_value = rest;
            last_status_known = known;
        end
        if (value.saturated != last_saturated) begin
            saturated_change_time = $realtime;
            last_saturated = value.saturated;
        end
        resets_settled = (rst_n === 1'b1) && (ring_rst_n === 1'b1)
                         && ($realtime - core_release_time >= status_margin())
                         && ($realtime - ring_release_time >= status_margin());
        settled = resets_settled && ($realtime - status_change_time >= status_margin());

        // A held first beat may be a start block, which clears the flag.
        flag_settled = resets_settled && !deferred && ($realtime - saturated_change_time >= status_margin());
        expected_status = value;
        expected_known = settled ? known : '0;
        expected_known[9] = flag_settled;
    endfunction

    // frames whose bit 9 was checked, by its value
    int flag_reads[2] = '{0, 0};

    // taken at the load itself, since a ring reset right after it clears the pulse
    always @(posedge shadow_load_pulse) begin
        ring_edges_since_load = 0;
        frame_loaded(last_ring_edge_time, shadow_image);
        if (shadow_load_known[9] === 1'b1) begin
            flag_reads[shadow_load_status[9]]++;
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            if (ring_out_frame !== shadow_out_frame) begin
                fail($sformatf("ring_out_frame is %b, want %b", ring_out_frame, shadow_out_frame));
            end
            if (shadow_out_known && ring_out_data !== shadow_out_data) begin
                fail($sformatf("ring_out_data is %b, want %b (status bit %0d if a status is shifting out)",
                               ring_out_data, shadow_out_data, ring_edges_since_load - 1));
            end
            update_expected_status();
        end
    end

    // channelizer
    real beam_level = 320.0;
    real noise_level = 6.0;
    real bin_gain[BINS];
    real element_gain[ELEMENTS];
    real element_phase[ELEMENTS];
    bit  alternate_bins = 0;
    bit  stress_data = 0;
    bit  sum_garbage = 0;
    bit  idle_junk = 0;
    bit  boundary_sums = 0;
    int  sum_limit = 0;
    int  gap_percent = 0;
    int  bank_i[ELEMENTS][BINS];
    int  bank_q[ELEMENTS][BINS];
    int  bin_x_i[ELEMENTS];
    int  bin_x_q[ELEMENTS];
    int  bin_sum_i = 0;
    int  bin_sum_q = 0;

    function automatic real uniform();
        return real'($urandom) / 4294967296.0;
    endfunction

    function automatic real gaussian();
        return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    function automatic int clamp(real value, int low, int high);
        int whole;
        if (value >= real'(high)) begin
            return high;
        end
        if (value <= real'(low)) begin
            return low;
        end
        whole = int'(value);
        return whole;
    endfunction

    function automatic int random_field(int bits);
        int low;
        int high;
        low = -(1 << (bits - 1));
        high = (1 << (bits - 1)) - 1;
        case ($urandom % 8)
            0: return low;
            1: return high;
            2: return 0;
            default: return int'($urandom % (1 << bits)) + low;
        endcase
    endfunction

    function automatic void channelizer_defaults();
        beam_level = 320.0;
        noise_level = 6.0;
        alternate_bins = 0;
        stress_data = 0;
        sum_garbage = 0;
        idle_junk = 0;
        gap_percent = 0;
        for (int bin = 0; bin < BINS; bin++) begin
            bin_gain[bin] = 1.0 + 0.45 * $sin(0.3 * bin) + 0.1 * (uniform() - 0.5);
        end
        for (int element = 0; element < ELEMENTS; element++) begin
            element_gain[element] = 1.0 + 0.1 * (uniform() - 0.5);
            element_phase[element] = 0.2 * (uniform() - 0.5);
            for (int bin = 0; bin < BINS; bin++) begin
                bank_i[element][bin] = 0;
                bank_q[element][bin] = 0;
            end
        end
    endfunction

    // The bin's sum is formed with the taps that the filter bank holds, s = sum of conj(w) x.
    function automatic void generate_bin(int bin);
        real    phase;
        real    amplitude;
        longint sum_i;
        longint sum_q;
        phase = 6.2831853 * uniform();
        amplitude = beam_level * bin_gain[bin] * ((alternate_bins && bin % 2 == 1) ? 4.0 : 1.0);
        sum_i = 0;
        sum_q = 0;
        for (int element = 0; element < ELEMENTS; element++) begin
            if (stress_data) begin
                bin_x_i[element] = random_field(12);
                bin_x_q[element] = random_field(12);
            end else begin
                bin_x_i[element] = clamp(amplitude * element_gain[element] * $cos(phase + element_phase[element])
                                         + noise_level * gaussian(), -2048, 2047);
                bin_x_q[element] = clamp(amplitude * element_gain[element] * $sin(phase + element_phase[element])
                                         + noise_level * gaussian(), -2048, 2047);
            end
            sum_i += longint'(bank_i[element][bin]) * bin_x_i[element] + longint'(bank_q[element][bin]) * bin_x_q[element];
            sum_q += longint'(bank_i[element][bin]) * bin_x_q[element] - longint'(bank_q[element][bin]) * bin_x_i[element];
        end
        bin_sum_i = int'(saturate16(sum_i >>> 14));
        bin_sum_q = int'(saturate16(sum_q >>> 14));
        if (boundary_sums) begin
            boundary_sum(bin);
        end else if (sum_limit > 0) begin
            bin_sum_i = int'($urandom % (2 * sum_limit + 1)) - sum_limit;
            bin_sum_q = int'($urandom % (2 * sum_limit + 1)) - sum_limit;
        end else if (stress_data && $urandom % 2 == 0) begin
            bin_sum_i = random_field(16);
            bin_sum_q = random_field(16);
        end
    endfunction

    // A sum whose |s|^2 lies within 128 of 2^(k+9), just above or below, puts the seeded power on an exponent step.
    function automatic void boundary_sum(int bin);
        longint target;
        longint square;
        int     side;
        int     first_i;
        bit     found;
        target = longint'(1) <<< (21 + bin % 10);
        side = (bin / 10) % 2;
        first_i = int'($sqrt(real'(target)) * (0.3 + 0.6 * uniform()));
        if (first_i > 32767) begin
            first_i = 32767;
        end
        found = 0;
        for (int value_i = first_i; value_i > 0 && !found; value_i--) begin
            longint rest;
            int     value_q;
            rest = target - 1 - longint'(value_i) * value_i;
            value_q = int'($sqrt(real'(rest)));
            while (longint'(value_q) * value_q > rest) begin
                value_q--;
            end
            while (longint'(value_q + 1) * (value_q + 1) <= rest) begin
                value_q++;
            end
            if (side == 0) begin
                value_q++;
            end
            square = longint'(value_i) * value_i + longint'(value_q) * value_q;
            if (value_q <= 32767 && square >= target - 128 && square < target + 128) begin
                bin_sum_i = value_i;
                bin_sum_q = value_q;
                found = 1;
            end
        end
        if (!found) begin
            fail("testbench: no sum found on an exponent step");
        end
        if (uniform() < 0.5) begin
            bin_sum_i = -bin_sum_i;
        end
        if (uniform() < 0.5) begin
            bin_sum_q = -bin_sum_q;
        end
    endfunction

    function automatic beat_t make_beat(int index, bit first);
        beat_t beat;
        int    bin;
        int    pair;
        bin = index / 8;
        pair = index % 8;
        if (pair == 0) begin
            generate_bin(bin);
        end
        beat.first = first;
        beat.x0_i = bin_x_i[2 * pair];
        beat.x0_q = bin_x_q[2 * pair];
        beat.x1_i = bin_x_i[2 * pair + 1];
        beat.x1_q = bin_x_q[2 * pair + 1];
        beat.sum_i = bin_sum_i;
        beat.sum_q = bin_sum_q;
        if (pair != 0 && sum_garbage) begin
            beat.sum_i = random_field(16);
            beat.sum_q = random_field(16);
        end
        return beat;
    endfunction

    function automatic void accept_into_model(beat_t beat, longint accept_edge);
        taps_t taps;
        bit    sends;
        sends = model.accept(beat, accept_edge, taps);
        if (case_mode) begin
            case_accept_edges.push_back(accept_edge);
            if (sends) begin
                model_taps.push_back(taps);
            end
        end else if (sends) begin
            expected_taps.push_back(taps);
            bank_i[2 * taps.pair][taps.bin] = taps.tap0_i;
            bank_q[2 * taps.pair][taps.bin] = taps.tap0_q;
            bank_i[2 * taps.pair + 1][taps.bin] = taps.tap1_i;
            bank_q[2 * taps.pair + 1][taps.bin] = taps.tap1_q;
        end
        if (model.in_frame && model.beat_index == 1) begin
            block_begin_edges.push_back(accept_edge);
        end
        beats_accepted++;
    endfunction

    // A first beat inside an image copy window is held back until its taps show which image it used.
    function automatic void take_beat(beat_t beat, longint accept_edge, realtime accept_time);
        bit ambiguous;
        bit begins;
        begins = model.in_frame ? (model.beat_index == 0) : (beat.first && accept_edge > model.drop_until);
        apply_copies(accept_time, ambiguous);
        if (begins && beat.first && ambiguous) begin
            if (resolve_allowed) begin
                deferred = 1;
                deferred_beat = beat;
                deferred_edge = accept_edge;
                captured.delete();
                capturing = 1;
                return;
            end
            fail("testbench: a first beat fell inside an image copy window");
        end
        accept_into_model(beat, accept_edge);
    endfunction

    function automatic void drive_beat(beat_t beat);
        snap_valid = 1'b1;
        snap_first = beat.first;
        snap_elem0_i = 12'(beat.x0_i);
        snap_elem0_q = 12'(beat.x0_q);
        snap_elem1_i = 12'(beat.x1_i);
        snap_elem1_q = 12'(beat.x1_q);
        snap_sum_i = 16'(beat.sum_i);
        snap_sum_q = 16'(beat.sum_q);
    endfunction

    function automatic void drive_idle();
        snap_valid = 1'b0;
        if (idle_junk) begin
            snap_first = 1'($urandom);
            snap_elem0_i = 12'($urandom);
            snap_elem0_q = 12'($urandom);
            snap_elem1_i = 12'($urandom);
            snap_elem1_q = 12'($urandom);
            snap_sum_i = 16'($urandom);
            snap_sum_q = 16'($urandom);
        end
    endfunction

    // Drivers act while clk is low, so that a beat set up now is sampled at the next rising edge.
    task automatic do_idle(int cycles);
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            drive_idle();
            @(negedge clk);
        end
    endtask

    // for side threads, which must leave the snapshot pins alone
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic resolve_deferred();
        bit seen_taps;
        bit copied;
        drive_idle();
        repeat (13) @(negedge clk);
        seen_taps = 0;
        foreach (captured[index]) begin
            if (captured[index].edge_number == deferred_edge + 10 && captured[index].valid === 1'b1) begin
                seen_taps = 1;
            end
        end
        copied = (resolve_rule == 1) ? seen_taps : !seen_taps;
        if (copied) begin
            model.copy_image(copy_events[0].image);
            void'(copy_events.pop_front());
            resolved_copied++;
        end else begin
            copy_events[0].earliest = $realtime;
            copy_events[0].latest = $realtime;
            copy_events[0].uncertain = 0;
            resolved_not_copied++;
        end
        last_resolution = copied;
        deferred = 0;
        accept_into_model(deferred_beat, deferred_edge);
        capturing = 0;
        foreach (captured[index]) begin
            check_taps(captured[index]);
        end
        captured.delete();
    endtask

    task automatic offer(beat_t beat);
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        drive_beat(beat);
        forever begin
            if (rst_n === 1'b1 && snap_ready === 1'b1) begin
                take_beat(beat, clk_edge + 1, $realtime + period_ns / 2.0);
                @(negedge clk);
                drive_idle();
                break;
            end
            @(negedge clk);
        end
        if (deferred) begin
            resolve_deferred();
        end
    endtask

    function automatic int gap_length();
        int lengths[14] = '{1, 1, 1, 2, 2, 3, 4, 5, 7, 8, 9, 16, 17, 33};
        return lengths[$urandom % 14];
    endfunction

    task automatic do_send_block(int beats, bit first);
        for (int index = 0; index < beats; index++) begin
            if (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
                do_idle(gap_length());
            end
            offer(make_beat(index, first && index == 0));
        end
        drive_idle();
    endtask

    // Driver requests are served by one process each, so that Verilator builds every driver task once.
    int drive_requests = 0;
    int drive_served = 0;
    int drive_beats = 0;
    bit drive_first = 0;
    int drive_idle_cycles = 0;

    initial begin
        forever begin
            wait (drive_served != drive_requests);
            if (drive_beats > 0) begin
                do_send_block(drive_beats, drive_first);
            end else begin
                do_idle(drive_idle_cycles);
            end
            drive_served++;
        end
    end

    task automatic send_block(int beats = BEATS, bit first = 1);
        drive_beats = beats;
        drive_first = first;
        drive_requests++;
        wait (drive_served == drive_requests);
    endtask

    task automatic idle(int cycles);
        drive_beats = 0;
        drive_idle_cycles = cycles;
        drive_requests++;
        wait (drive_served == drive_requests);
    endtask

    task automatic send_blocks(int count);
        for (int block = 0; block < count; block++) begin
            send_block();
        end
    endtask

    // register ring host
    logic [31:0] ring_image = '0;
    logic [31:0] partner_next = 32'h0;

    task automatic do_ring_frame(logic [31:0] image, bit readback);
        int          nodes;
        logic [63:0] frame_bits;
        logic [63:0] returned;
        logic [31:0] dut_status;
        logic [31:0] dut_known;
        logic [31:0] dut_returned;
        logic [31:0] other_returned;
        nodes = (chain_mode == 0) ? 1 : 2;
        if (chain_mode == 0) begin
            frame_bits = {32'h0, image};
        end else if (chain_mode == 1) begin
            frame_bits = {image, partner_next};
        end else begin
            frame_bits = {partner_next, image};
        end

        // the node shifts from the third ring edge after its reset
        while ($realtime < ring_release_time + 0.9 * ring_period_ns) begin
            @(negedge ring_clk);
        end

        for (int index = 0; index < 32 * nodes; index++) begin
            @(negedge ring_clk);
            host_data = frame_bits[index];
            host_frame = 1'b0;
        end
        @(negedge ring_clk);
        host_frame = 1'b1;
        host_data = 1'($urandom);
        @(negedge ring_clk);
        host_frame = 1'b0;
        host_data = 1'b0;
        ring_image = image;

        if (readback) begin
            returned = '0;
            for (int offset = 0; offset <= nodes - 1 + 32 * nodes; offset++) begin
                if (offset >= nodes) begin
                    returned[offset - nodes] = chain_out_data;
                end
                host_data = 1'($urandom);
                @(negedge ring_clk);
            end
            host_data = 1'b0;
            dut_status = shadow_load_status;
            dut_known = shadow_load_known;
            dut_returned = (chain_mode == 1) ? returned[63:32] : returned[31:0];
            status_read = dut_returned;
            status_read_expected = dut_status;
            status_read_known = dut_known;
            other_returned = (chain_mode == 1) ? returned[31:0] : returned[63:32];
            if (((dut_returned ^ dut_status) & dut_known) != 0) begin
                fail($sformatf("status read back as %h, want %h in the bits %h", dut_returned, dut_status, dut_known));
            end
            if (dut_known[0] && dut_known[2] && dut_known[9] && dut_known[31:16] == 16'hffff) begin
                status_checks++;
            end
            if (chain_mode != 0) begin
                if (other_returned != partner_status) begin
                    fail($sformatf("second node's status read back as %h, want %h", other_returned, partner_status));
                end
                if (partner_image != partner_next) begin
                    fail($sformatf("second node loaded %h, want %h", partner_image, partner_next));
                end
            end
        end
    endtask

    int          ring_requests = 0;
    int          ring_served = 0;
    logic [31:0] ring_request_image = '0;
    bit          ring_request_readback = 0;
    realtime     ring_request_strobe = 0.0;

    // A requested frame edge time is met within one ring period after it.
    initial begin
        forever begin
            int      nodes;
            realtime wait_time;
            wait (ring_served != ring_requests);
            nodes = (chain_mode == 0) ? 1 : 2;
            wait_time = ring_request_strobe - $realtime - (32.0 * nodes + 0.5) * ring_period_ns;
            if (wait_time > 0.0) begin
                #(wait_time);
            end
            do_ring_frame(ring_request_image, ring_request_readback);
            ring_served++;
        end
    end

    task automatic ring_frame(logic [31:0] image, bit readback = 0);
        ring_request_image = image;
        ring_request_readback = readback;
        ring_request_strobe = 0.0;
        ring_requests++;
        wait (ring_served == ring_requests);
    endtask

    task automatic ring_frame_at(logic [31:0] image, realtime strobe_time);
        ring_request_image = image;
        ring_request_readback = 0;
        ring_request_strobe = strobe_time;
        ring_requests++;
        wait (ring_served == ring_requests);
    endtask

    task automatic wait_copies();
        int guard;
        guard = 0;
        while (copy_events.size() > 0 && guard < 100000) begin
            bit ambiguous;
            apply_copies($realtime, ambiguous);
            if (copy_events.size() == 0) begin
                break;
            end
            if (copy_events[0].uncertain) begin
                fail("testbench: an uncertain image copy was left unresolved");
                copy_events.delete();
                break;
            end
            idle(1);
            guard++;
        end
    endtask

    task automatic configure(logic [31:0] image);
        ring_frame(image, 0);
        wait_copies();
    endtask

    // Read the status back once it has been settled long enough, resending the image in place.
    task automatic status_check();
        int guard;
        guard = 0;
        while ((expected_known[0] !== 1'b1 || expected_known[9] !== 1'b1) && guard < 20000) begin
            idle(1);
            guard++;
        end
        if (expected_known[0] !== 1'b1 || expected_known[9] !== 1'b1) begin
            fail("testbench: the status never settled for a readback");
        end
        begin
            int checks_before;
            checks_before = status_checks;
            ring_frame(ring_image, 1);
            if (status_checks == checks_before) begin
                fail("testbench: status readback was not checkable");
            end
        end
        wait_copies();
    endtask

    // Resets are asserted a quarter period after a falling clk edge, clear of the monitors' sampling.
    task automatic assert_core_reset();
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        #(period_ns / 4.0);
        rst_n = 1'b0;
        core_reset_asserted();
        check_reset_outputs();
    endtask

    // The reset acts asynchronously, so both outputs must fall before the next clock edge.
    task automatic check_reset_outputs();
        #(period_ns / 8.0);
        if (snap_ready !== 1'b0 || tap_valid !== 1'b0) begin
            fail($sformatf("snap_ready %b and tap_valid %b right after the core reset fell", snap_ready, tap_valid));
        end
    endtask

    task automatic release_core_reset();
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released();
    endtask

    task automatic core_reset_pulse();
        assert_core_reset();
        release_core_reset();
    endtask

    task automatic assert_ring_reset();
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        #(period_ns / 4.0);
        ring_rst_n = 1'b0;
        ring_reset_asserted();
    endtask

    task automatic assert_both_resets();
        if (clk === 1'b1) begin
            @(negedge clk);
        end
        #(period_ns / 4.0);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_reset_asserted();
        ring_reset_asserted();
        check_reset_outputs();
    endtask

    task automatic release_ring_reset();
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
    endtask

    task automatic ring_reset_pulse();
        assert_ring_reset();
        release_ring_reset();
    endtask

    task automatic align_clk();
        @(negedge clk);
    endtask

    // Both resets fall just after time zero, before the first clock edge, from whatever state the design powers up in.
    // test_mode is held high across that fall and dropped before the first edge. Verilator runs an asynchronous
    // reset only on its falling edge, and a synchronizer that powers up at 0 never gives one, so flops on stopped
    // gated clocks would keep their power-up values where the cells' level-sensitive reset clears them.
    task automatic power_up();
        test_mode = 1'b1;
        #0.5;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.5;
        test_mode = 1'b0;
        fork
            release_core_reset();
            release_ring_reset();
        join
        align_clk();
    endtask

    function automatic bit coverage_needs(bit condition, string what);
        if (!condition) begin
            fail($sformatf("stimulus did not reach: %s", what));
        end
        return condition;
    endfunction

    task automatic finish_run();
        idle(20);
        if (expected_taps.size() != 0) begin
            fail($sformatf("%0d tap beats still expected at the end", expected_taps.size()));
        end
        if (model.unknown_reads != 0) begin
            fail($sformatf("the reference read %0d words never written since the last reset", model.unknown_reads));
        end
        if (model.residual_overflows != 0) begin
            fail("the reference residual left 18 bits");
        end
        if (max_latency >= 0) begin
            $display("FIGURE tap_latency %0d", max_latency);
        end
        $display("beats %0d, tap beats %0d, start blocks %0d, integration blocks %0d, update blocks %0d, framing errors %0d, status checks %0d",
                 beats_accepted, taps_seen, model.start_blocks, model.integration_blocks, model.update_blocks,
                 model.framing_errors, status_checks);
        $display("saturations: products %0d, accumulators %0d, taps %0d; increments up %0d, down %0d",
                 model.product_saturations, model.cross_saturations, model.tap_saturations,
                 model.increments_positive, model.increments_negative);
        $display("status bit 9 checked at %0d frames, %0d of them set", flag_reads[0] + flag_reads[1], flag_reads[1]);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors, first: %s", error_count, first_error);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Workload and power runs

    task automatic test_workload(int mask, string name);
        realtime window_start;
        realtime window_end;
        longint  first_edge;
        int      first_index;
        configure(make_image(1, 12, 2, 4, mask));
        send_block();
        window_start = $realtime;
        first_index = block_begin_edges.size();
        send_blocks(16);
        idle(12);
        window_end = $realtime;
        first_edge = block_begin_edges[first_index + 1];
        $display("FIGURE %s_start_ns %0.1f", name, window_start);
        $display("FIGURE %s_end_ns %0.1f", name, window_end);
        if (name == "workload") begin
            longint span;
            int     blocks;
            blocks = block_begin_edges.size() - 1 - (first_index + 1);
            span = block_begin_edges[block_begin_edges.size() - 1] - first_edge;
            $display("FIGURE block_cycles %0d", (span + blocks - 1) / blocks);
        end
        void'(coverage_needs(model.update_blocks == 4, "four update blocks"));
        status_check();
    endtask

    task automatic test_idle();
        realtime idle_start;
        configure(make_image(1, 12, 2, 4, 0));
        send_block();
        idle(15);
        idle_start = $realtime;
        idle(4000);
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        void'(coverage_needs(model.start_blocks == 1 && model.engine == RUNNING, "a finished start block"));
        status_check();
    endtask

    // Review cases

    task automatic send_until_update_next();
        int guard;
        guard = 0;
        while (!(model.integration_open && model.block_count == int'(model.active.integration)) && guard < 70) begin
            send_block();
            guard++;
        end
    endtask

    real phase_before;
    real phase_after;

    function automatic real phase_error(int element, int reference);
        real total;
        real angle;
        total = 0.0;
        for (int bin = 0; bin < BINS; bin++) begin
            real product_i;
            real product_q;
            product_i = real'(bank_i[element][bin]) * bank_i[reference][bin] + real'(bank_q[element][bin]) * bank_q[reference][bin];
            product_q = real'(bank_q[element][bin]) * bank_i[reference][bin] - real'(bank_i[element][bin]) * bank_q[reference][bin];
            angle = $atan2(product_q, product_i) - (element_phase[element] - element_phase[reference]);
            while (angle > 3.14159265) begin
                angle -= 6.2831853;
            end
            while (angle < -3.14159265) begin
                angle += 6.2831853;
            end
            total += (angle < 0.0) ? -angle : angle;
        end
        return total / BINS;
    endfunction

    task automatic restart(logic [31:0] image);
        logic [31:0] stop;
        stop = image;
        stop[0] = 1'b0;
        configure(stop);
        configure(image);
    endtask

    task automatic test_review();
        int starts;
        int positive;
        int negative;
        realtime block_end;

        gap_percent = 10;
        sum_garbage = 1;
        idle_junk = 1;

        // R5: element 15 masked at start from a random memory state, then cleared
        configure(make_image(1, 11, 3, 1, 16'h8000));
        send_blocks(3);
        configure(make_image(1, 11, 3, 1, 16'h0000));
        send_blocks(3);
        status_check();

        // R3: restart with an integration of one block and a beam of 8192
        beam_level = 512.0;
        noise_level = 3.0;
        for (int bin = 0; bin < BINS; bin++) begin
            bin_gain[bin] = 1.0;
        end
        starts = model.start_blocks;
        restart(make_image(1, 10, 2, 1, 16'h0000));
        send_blocks(4);
        void'(coverage_needs(model.start_blocks == starts + 1, "a restart forced by the restart flag"));

        // R1: beam at -12 dBFS with step 0 moves taps both ways
        positive = model.increments_positive;
        negative = model.increments_negative;
        configure(make_image(1, 12, 0, 2, 16'h0000));
        send_blocks(7);
        void'(coverage_needs(model.increments_positive > positive && model.increments_negative > negative,
                             "tap increments of both signs at -12 dBFS and step 0"));
        status_check();

        // R2: element 0, then 0 and 1 masked, with neighbouring bins 12 dB apart
        beam_level = 128.0;
        alternate_bins = 1;
        configure(make_image(1, 11, 2, 1, 16'h0001));
        send_blocks(3);
        configure(make_image(1, 11, 2, 1, 16'h0003));
        send_blocks(3);
        configure(make_image(1, 11, 2, 1, 16'h0000));
        send_blocks(2);
        alternate_bins = 0;

        // R4: an element with a phase error converges towards its neighbours
        beam_level = 256.0;
        noise_level = 4.0;
        for (int element = 0; element < ELEMENTS; element++) begin
            element_phase[element] = 0.0;
            element_gain[element] = 1.0;
        end
        element_phase[5] = 0.8;
        restart(make_image(1, 5, 0, 1, 16'h0000));
        send_block();
        phase_before = phase_error(5, 4);
        send_blocks(10);
        phase_after = phase_error(5, 4);
        $display("element 5 phase error: %0.3f rad after the start block, %0.3f rad after 10 updates", phase_before, phase_after);
        if (!(phase_after < 0.8 * phase_before)) begin
            fail("element 5 did not converge towards its neighbours");
        end
        element_phase[5] = 0.0;

        // R6: shift, step and mask change in the last cycles of a block, integration of one block
        gap_percent = 0;
        configure(make_image(1, 8, 6, 1, 16'h0000));
        send_block();
        block_end = $realtime + BEATS * period_ns;
        fork
            send_blocks(3);
            ring_frame_at(make_image(1, 10, 2, 1, 16'h0030), block_end - 3.0 * ring_period_ns - 12.0 * period_ns);
        join
        void'(coverage_needs(model.active.shift == 10 && model.active.mask == 16'h0030, "settings changed at a block boundary"));

        // R7: snap_first on beat 3 of an update block
        gap_percent = 10;
        configure(make_image(1, 10, 3, 2, 16'h0000));
        send_until_update_next();
        send_block(3);
        send_block();
        send_blocks(3);
        void'(coverage_needs(model.framing_error, "a framing error on an update block"));
        status_check();
    endtask

    // Configuration, framing and arithmetic limits

    task automatic test_config();
        int starts;
        int updates;

        gap_percent = 15;
        sum_garbage = 1;
        idle_junk = 1;

        // the start block takes the image pending at its first beat, the first integration the next one
        configure(make_image(1, 4, 3, 2, 16'h0003));
        fork
            send_block();
            begin
                wait_cycles(60);
                ring_frame(make_image(1, 9, 1, 1, 16'h0000));
            end
        join
        wait_copies();
        send_blocks(2);
        void'(coverage_needs(model.active.shift == 9 && model.update_blocks == 2, "a new image taken at the first integration"));
        status_check();

        // restart flag: stop and start images with no block between
        starts = model.start_blocks;
        restart(make_image(1, 7, 2, 1, 16'h0000));
        send_block(200);

        // framing error in the start block, with a new image pending while the rest is dropped
        fork
            send_block();
            begin
                wait_cycles(100);
                ring_frame(make_image(1, 10, 2, 1, 16'h8000));
            end
        join
        wait_copies();
        status_check();
        void'(coverage_needs(model.engine == STARTING && model.framing_error, "a start block cut by a framing error"));
        send_block();
        void'(coverage_needs(model.start_blocks == starts + 2 && model.engine == RUNNING, "a repeated start block"));

        // seed block cut short, so the seed repeats, with element 15 unmasked and fresh
        beam_level = 512.0;
        configure(make_image(1, 10, 2, 1, 16'h0000));
        send_block(100);
        send_block();
        status_check();
        void'(coverage_needs(model.seed_pending && model.fresh[15], "a seed block cut by a framing error"));
        send_blocks(2);
        beam_level = 320.0;

        // framing error in a first block, then a restart with the mask cleared
        configure(make_image(1, 10, 2, 2, 16'h0300));
        send_block();
        send_block();
        configure(make_image(1, 10, 2, 2, 16'h0000));
        send_block(50);
        restart(make_image(1, 10, 2, 1, 16'h0000));
        send_blocks(3);

        // beat 0 without snap_first, and a snap_first within 16 cycles of an error
        gap_percent = 0;
        send_block(BEATS, 1'b0);
        send_block();
        send_block(5);
        send_block(3);
        idle(4);
        send_block();
        send_block();
        void'(coverage_needs(model.framing_errors >= 5, "framing errors of every kind"));
        gap_percent = 15;
        send_blocks(2);

        // image with start 0 while a start block runs
        restart(make_image(1, 10, 2, 1, 16'h0000));
        fork
            send_block();
            begin
                wait_cycles(60);
                ring_frame(make_image(0, 10, 2, 1, 16'h0000));
            end
        join
        wait_copies();
        updates = model.update_blocks;
        send_blocks(2);
        void'(coverage_needs(model.engine == STOPPED && model.update_blocks == updates, "a stop taken after a start block"));
        status_check();

        // shift 31 leaves every product at zero
        configure(make_image(1, 31, 4, 1, 16'h0000));
        send_blocks(3);

        // weak beam seeded right after a start, shift 0 and step 0, so that taps saturate
        beam_level = 40.0;
        restart(make_image(1, 0, 0, 1, 16'h0000));
        send_blocks(4);
        void'(coverage_needs(model.tap_saturations > 0, "saturated taps"));
        beam_level = 320.0;

        // full-scale elements against a weak sum, so that shift 17 still moves taps and shift 0 saturates them both ways
        stress_data = 1;
        sum_limit = 1400;
        restart(make_image(1, 17, 0, 2, 16'h0000));
        send_blocks(5);
        configure(make_image(1, 0, 0, 1, 16'h0000));
        send_blocks(8);
        void'(coverage_needs(model.low_tap_saturations[0] > 0 && model.low_tap_saturations[1] > 0
                             && model.low_tap_saturations[2] > 0 && model.low_tap_saturations[3] > 0,
                             "taps saturated low in both lanes, I and Q"));
        stress_data = 0;
        sum_limit = 0;

        // seeded power on both sides of every exponent step
        boundary_sums = 1;
        beam_level = 500.0;
        restart(make_image(1, 12, 0, 1, 16'h0000));
        send_blocks(2);
        boundary_sums = 0;
        beam_level = 320.0;
        send_block();

        // integration of 64 blocks of full-scale data with shift 0
        stress_data = 1;
        configure(make_image(1, 0, 15, 64, 16'h0000));
        send_blocks(66);
        void'(coverage_needs(model.cross_saturations > 0 && model.product_saturations > 0, "saturated products and accumulators"));
        void'(coverage_needs(model.active.integration == 63 && model.block_count == 2, "an integration of 64 blocks"));
        stress_data = 0;
        status_check();
    endtask

    // Resets

    task automatic test_resets();
        // from power-up the ring holds no image, so the engine stays stopped
        send_block();
        void'(coverage_needs(taps_seen == 0, "a block dropped before any frame"));
        configure(make_image(1, 11, 2, 1, 16'h0000));
        send_blocks(3);

        // core reset alone in mid-block, then a mid-block beat in the first cycle after it
        fork
            send_blocks(2);
            begin
                wait_cycles(300 + $urandom % 100);
                core_reset_pulse();
            end
        join
        send_blocks(2);
        void'(coverage_needs(model.engine == RUNNING, "restart after a core reset"));
        status_check();

        // core reset with a first beat waiting, accepted in the first cycle after it and dropped
        assert_core_reset();
        fork
            release_core_reset();
            send_block();
        join
        send_blocks(2);
        status_check();

        // ring reset alone in mid-traffic leaves the engine running
        fork
            send_blocks(2);
            begin
                wait_cycles(200 + $urandom % 300);
                ring_reset_pulse();
            end
        join
        status_check();
        configure(make_image(1, 9, 3, 1, 16'h0000));
        send_blocks(2);
        void'(coverage_needs(model.active.shift == 9, "an image after a ring reset"));

        // frame edge on the third ring edge after a ring reset loads the cleared shift register
        assert_ring_reset();
        release_ring_reset();
        @(negedge ring_clk);
        @(negedge ring_clk);
        host_frame = 1'b1;
        @(negedge ring_clk);
        host_frame = 1'b0;
        ring_image = '0;
        align_clk();
        wait_copies();
        send_blocks(2);
        void'(coverage_needs(model.engine == STOPPED, "a stop by the image of a cleared node"));

        // shifting starts on the third ring edge after a ring reset
        assert_ring_reset();
        release_ring_reset();
        host_data = 1'b1;
        @(negedge ring_clk);
        host_data = 1'b1;
        configure(make_image(1, 8, 1, 1, 16'h0000));
        send_blocks(2);
        void'(coverage_needs(model.engine == RUNNING && model.active.shift == 8, "a frame shifted right after a ring reset"));

        // ring reset, then a core reset with no frame between: the engine stays stopped
        ring_reset_pulse();
        idle(20);
        core_reset_pulse();
        idle(100);
        send_block();
        void'(coverage_needs(model.engine == STOPPED, "a stopped engine after ring and core resets"));
        status_check();
        configure(make_image(1, 8, 1, 1, 16'h0000));
        send_blocks(2);

        // both resets together at random points in mid-traffic
        for (int trial = 0; trial < 4; trial++) begin
            fork
                send_blocks(2);
                begin
                    wait_cycles(50 + $urandom % 900);
                    assert_both_resets();
                    fork
                        release_core_reset();
                        release_ring_reset();
                    join
                end
            join
            align_clk();
            send_block();
            configure(make_image(1, 8 + trial, 1, 1, 16'h0000));
            send_blocks(2);
        end
        void'(coverage_needs(model.engine == RUNNING, "restart after both resets"));

        // test_mode bypasses the core reset synchronizer
        test_mode = 1'b1;
        core_reset_pulse();
        idle(100);
        send_blocks(2);
        void'(coverage_needs(model.engine == RUNNING, "a start in test mode"));
        test_mode = 1'b0;
        core_reset_pulse();
        idle(100);
        send_blocks(2);
        status_check();
    endtask

    // Resets and frames against the ring-to-core handshake

    realtime strobe_time = 0.0;

    task automatic watch_strobe();
        @(posedge host_frame);
        strobe_time = $realtime + ring_period_ns / 2.0;
    endtask

    task automatic wait_until(realtime target);
        while ($realtime < target) begin
            @(negedge clk);
        end
    endtask

    task automatic test_handshake();
        int copied_at[$];
        int old_at[$];
        int starts;
        int updates;
        bit new_image;

        configure(make_image(1, 11, 2, 1, 16'h0000));
        send_blocks(2);

        // core reset at each cycle around the frame edge: the core asks again and starts with the new image
        for (int offset = -3; offset <= 14; offset++) begin
            fork
                ring_frame(make_image(1, 11, 2, 1, 16'h0001 << (offset + 3)));
                begin
                    watch_strobe();
                    wait_until(strobe_time + offset * period_ns);
                    core_reset_pulse();
                end
            join
            align_clk();
            idle(80);
            wait_copies();
            starts = model.start_blocks;
            send_block();
            void'(coverage_needs(model.start_blocks == starts + 1, "a start block after a core reset"));
        end

        // ring reset at each cycle around the frame edge: the image is taken or not, never a mixture
        configure(make_image(0, 11, 2, 1, 16'h0000));
        send_block();
        resolve_allowed = 1;
        resolve_rule = 1;
        for (int offset = -8; offset <= 14; offset++) begin
            fork
                ring_frame(make_image(1, 11, 2, 1, 16'h0001 << ((offset + 8) % 16)));
                begin
                    watch_strobe();
                    wait_until(strobe_time + offset * period_ns);
                    assert_ring_reset();
                    release_ring_reset();
                end
            join
            align_clk();
            idle(80);
            send_block();
            configure(make_image(0, 11, 2, 1, 16'h0000));
            send_block();
        end
        $display("ring reset after the frame edge: image taken %0d times, not taken %0d times", resolved_copied, resolved_not_copied);
        resolve_allowed = 0;

        // both resets together around the frame edge: stopped until the next frame
        for (int offset = -3; offset <= 10; offset++) begin
            fork
                ring_frame(make_image(1, 11, 2, 1, 16'h0100));
                begin
                    watch_strobe();
                    wait_until(strobe_time + offset * period_ns);
                    assert_both_resets();
                    fork
                        release_core_reset();
                        release_ring_reset();
                    join
                end
            join
            align_clk();
            idle(80);
            send_block();
            void'(coverage_needs(model.engine == STOPPED, "a stopped engine after both resets"));
            configure(make_image(1, 11, 2, 1, 16'h0200));
            send_block();
        end

        // frame edge against a first beat, alternately starting a stopped engine and stopping a running one
        configure(make_image(0, 11, 2, 1, 16'h0000));
        send_block();
        resolved_copied = 0;
        resolved_not_copied = 0;
        resolve_allowed = 1;
        for (int point = 0; point < 24; point++) begin
            int  offset;
            bit  starting;
            offset = (point < 20) ? point - 3 : 4 * point - 60;
            starting = (point % 2 == 0);
            resolve_rule = starting ? 1 : 2;
            starts = model.start_blocks;
            updates = model.update_blocks;
            fork
                ring_frame(starting ? make_image(1, 11, 2, 1, 16'h0004) : make_image(0, 11, 2, 1, 16'h0000));
                begin
                    watch_strobe();
                    wait_until(strobe_time + (offset - 1) * period_ns);
                    send_block();
                end
            join
            if (starting) begin
                new_image = (model.start_blocks > starts);
            end else begin
                new_image = (model.engine == STOPPED && model.update_blocks == updates);
            end
            if (new_image) begin
                copied_at.push_back(offset);
            end else begin
                old_at.push_back(offset);
            end
            if (new_image && offset <= 0) begin
                fail($sformatf("a first beat %0d cycles after the frame edge used the new image", offset));
            end
            wait_copies();
            send_block();
        end
        resolve_allowed = 0;
        begin
            string text;
            text = "first beat against the frame edge, cycles after it: new image at";
            foreach (copied_at[index]) begin
                text = {text, $sformatf(" %0d", copied_at[index])};
            end
            text = {text, ", old image at"};
            foreach (old_at[index]) begin
                text = {text, $sformatf(" %0d", old_at[index])};
            end
            $display("%s", text);
        end
        status_check();
    endtask

    // Two ring nodes in a chain

    task automatic test_ring_chain();
        chain_mode = 1;
        partner_next = 32'h1234_5678;
        ring_frame(make_image(1, 11, 2, 1, 16'h0000), 1);
        wait_copies();
        send_blocks(3);
        partner_next = 32'h0bad_cafe;
        status_check();

        assert_ring_reset();
        chain_mode = 2;
        release_ring_reset();
        align_clk();
        partner_next = 32'h7654_3210;
        ring_frame(make_image(1, 9, 3, 1, 16'h0000), 1);
        wait_copies();
        send_blocks(3);
        void'(coverage_needs(model.active.shift == 9, "an image through the second node"));
        partner_status = 32'hc001_d00d;
        status_check();

        assert_ring_reset();
        chain_mode = 0;
        release_ring_reset();
        align_clk();
        status_check();
    endtask

    // Vectors of the reference model

    logic [127:0] case_records[0:16383];
    bit           case_mode = 0;
    taps_t        model_taps[$];
    longint       case_accept_edges[$];
    logic [31:0]  status_read = '0;
    logic [31:0]  status_read_expected = '0;
    logic [31:0]  status_read_known = '0;

    function automatic int field_of(logic [127:0] record, int low, int bits);
        logic [31:0] raw;
        raw = 32'(record >> low) & ((32'h1 << bits) - 1);
        if (raw[bits - 1]) begin
            return int'(raw) - (1 << bits);
        end
        return int'(raw);
    endfunction

    function automatic void models_agree(taps_t from_case, int beat_number);
        taps_t own;
        if (model_taps.size() == 0) begin
            fail($sformatf("case beat %0d has taps that the testbench reference does not send", beat_number));
            return;
        end
        own = model_taps.pop_front();
        if (own.first != from_case.first || own.tap0_i != from_case.tap0_i || own.tap0_q != from_case.tap0_q
            || own.tap1_i != from_case.tap1_i || own.tap1_q != from_case.tap1_q) begin
            fail($sformatf("case beat %0d: the case and the testbench reference differ (%0d %0d %0d %0d against %0d %0d %0d %0d)",
                           beat_number, from_case.tap0_i, from_case.tap0_q, from_case.tap1_i, from_case.tap1_q,
                           own.tap0_i, own.tap0_q, own.tap1_i, own.tap1_q));
        end
    endfunction

    task automatic run_case(string name);
        string        path;
        logic [127:0] record;
        int           beat_number;
        int           checked_taps;
        int           status_number;
        bit           ended;
        path = {"tests/cases/", name, ".hex"};
        for (int index = 0; index < 16384; index++) begin
            case_records[index] = '0;
        end
        $readmemh(path, case_records);
        if (case_records[0][127:124] != 4'd1) begin
            fail($sformatf("%s does not begin with an image record", path));
            return;
        end

        // each case starts from a reset of both domains
        assert_both_resets();
        fork
            release_core_reset();
            release_ring_reset();
        join
        align_clk();

        beat_number = 0;
        checked_taps = 0;
        status_number = 0;
        ended = 0;
        case_accept_edges.delete();
        model_taps.delete();
        for (int index = 0; index < 16384 && !ended; index++) begin
            record = case_records[index];
            case (record[127:124])
                4'd1: begin
                    configure(record[31:0]);
                end
                4'd2: begin
                    beat_t beat;
                    if (model_taps.size() != 0) begin
                        fail($sformatf("the testbench reference sends taps for case beat %0d, the case has none", beat_number - 1));
                        model_taps.delete();
                    end
                    beat.first = record[104];
                    beat.x0_i = field_of(record, 92, 12);
                    beat.x0_q = field_of(record, 80, 12);
                    beat.x1_i = field_of(record, 68, 12);
                    beat.x1_q = field_of(record, 56, 12);
                    beat.sum_i = field_of(record, 40, 16);
                    beat.sum_q = field_of(record, 24, 16);
                    idle(int'(record[123:108]));
                    offer(beat);
                    beat_number++;
                end
                4'd3: begin
                    taps_t want;
                    int    owner;
                    owner = int'(record[123:104]);
                    if (owner != beat_number - 1 || case_accept_edges.size() != beat_number) begin
                        fail($sformatf("%s: tap record for beat %0d out of place", path, owner));
                        ended = 1;
                    end else begin
                        want.accept_edge = case_accept_edges[owner];
                        want.bin = 0;
                        want.pair = 0;
                        want.first = record[100];
                        want.tap0_i = field_of(record, 80, 16);
                        want.tap0_q = field_of(record, 64, 16);
                        want.tap1_i = field_of(record, 48, 16);
                        want.tap1_q = field_of(record, 32, 16);
                        expected_taps.push_back(want);
                        models_agree(want, owner);
                        checked_taps++;
                    end
                end
                4'd4: begin
                    status_number++;
                    idle(20);
                    status_check();
                    if (status_read != record[31:0]) begin
                        fail($sformatf("%s: status %0d read back as %h, the case gives %h", path, status_number,
                                       status_read, record[31:0]));
                    end
                    if (((status_read_expected ^ record[31:0]) & status_read_known) != 0) begin
                        fail($sformatf("%s: status %0d: the case gives %h, the testbench reference %h in the bits %h",
                                       path, status_number, record[31:0], status_read_expected, status_read_known));
                    end
                end
                4'd5: begin
                    core_reset_pulse();
                    align_clk();
                    wait_copies();
                end
                4'd0: begin
                    ended = 1;
                end
                default: begin
                    fail($sformatf("%s: record %0d of unknown kind", path, index));
                    ended = 1;
                end
            endcase
        end
        idle(20);
        $display("case %s: %0d beats, %0d tap beats", name, beat_number, checked_taps);
        void'(coverage_needs(beat_number > 0 && checked_taps > 0, {"the beats and taps of case ", name}));
    endtask

    task automatic test_cases(string names);
        string name;
        void'($value$plusargs("cases=%s", names));
        case_mode = 1;
        name = "";
        for (int index = 0; index <= names.len(); index++) begin
            if (index == names.len() || names[index] == ",") begin
                if (name.len() > 0) begin
                    run_case(name);
                end
                name = "";
            end else begin
                name = {name, string'(names[index])};
            end
        end
        case_mode = 0;
    endtask

    // watchdog
    initial begin
        real limit_us;
        limit_us = 5000.0;
        void'($value$plusargs("limit_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("%0d errors, first: %s", error_count, first_error);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        string test;
        int    seed;
        test = "workload";
        seed = 1;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("errors=%d", error_limit));
        void'($urandom(seed));
        model = new();
        channelizer_defaults();
        checking = 1;
        $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

        power_up();
        case (test)
            "workload": test_workload(16'h0000, "workload");
            "masked8": test_workload(16'hff00, "masked8");
            "idle": test_idle();
            "review": test_review();
            "config": test_config();
            "resets": test_resets();
            "handshake": test_handshake();
            "ring_chain": test_ring_chain();
            "cases": test_cases("sustained,masked,gaps_framing");
            "saturation": test_cases({"saturation_product_max,saturation_product_round,saturation_product_min,",
                                      "saturation_tap_max,saturation_tap_min,saturation_lanes,saturation_taps,",
                                      "saturation_masked,saturation_hold"});
            "saturation_edges": test_cases({"saturation_product_bounds,saturation_product_band,saturation_tap_bounds,",
                                            "saturation_product_edges,saturation_tap_edges"});
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

endmodule

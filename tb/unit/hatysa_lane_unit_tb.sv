// Unit testbench of hatysa_lane against an integer model of its arithmetic

module hatysa_lane_unit_tb;

    localparam int LATENCY = 9;
    localparam int REUSE_GAP = 12;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    initial begin
        forever #3.635 clk = ~clk;
    end

    // Lane ports
    logic               beat_valid;
    logic               beat_masked;
    logic               beat_start;
    logic               beat_first;
    logic               beat_update;
    logic [3:0]         beat_element;
    logic [5:0]         beat_bin;
    logic [4:0]         beat_shift;
    logic [3:0]         beat_step;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic signed [15:0] s_i;
    logic signed [15:0] s_q;
    logic               read_enable;
    logic [1:0]         read_bank;
    logic [7:0]         read_address;
    logic [1:0]         read_select;
    logic [63:0]        read_data;
    logic [5:0]         exponent_bin;
    logic [4:0]         exponent;
    logic               write_enable;
    logic [1:0]         write_bank;
    logic [7:0]         write_address;
    logic [63:0]        write_data;
    logic               tap_valid;
    logic [3:0]         tap_element;
    logic [5:0]         tap_bin;
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;

    hatysa_lane dut (.*);

    // Edge count, advanced on every rising edge
    int edge_count = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Banks: address taken at edge 1, word in the bank register at edge 2,
    // write at edge 10
    logic [63:0] dut_memory [4][256];
    logic [63:0] model_memory [4][256];
    logic [63:0] bank_register [4];
    logic        request_valid = 1'b0;
    logic [1:0]  request_bank;
    logic [7:0]  request_address;

    always @(posedge clk) begin
        request_valid <= read_enable;
        request_bank <= read_bank;
        request_address <= read_address;
        if (request_valid) begin
            bank_register[request_bank] <= dut_memory[request_bank][request_address];
        end
        if (write_enable) begin
            dut_memory[write_bank][write_address] <= write_data;
        end
    end

    assign read_data = bank_register[read_select];

    // Exponent per bin and edge, so that the capture edge is checked too
    logic [4:0] exponent_table [64][64];

    assign exponent = exponent_table[exponent_bin][6'(edge_count)];

    // Reference arithmetic
    function automatic longint saturate16(longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    function automatic longint round_shift(longint value, int shift);
        longint half;
        half = (shift > 0) ? (longint'(1) <<< (shift - 1)) : 0;
        return (value + half) >>> shift;
    endfunction

    function automatic longint field16(logic [63:0] word, int position);
        logic signed [15:0] part;
        part = word[position +: 16];
        return longint'(part);
    endfunction

    // Expected outputs
    typedef struct {
        int          due;
        logic        write_enable;
        logic [1:0]  write_bank;
        logic [7:0]  write_address;
        logic [63:0] write_data;
        logic        tap_valid;
        logic [3:0]  tap_element;
        logic [5:0]  tap_bin;
        logic [15:0] tap_i;
        logic [15:0] tap_q;
    } expectation_t;

    expectation_t expected [$];

    int errors = 0;
    int checked_writes = 0;
    int checked_taps = 0;
    int beats = 0;
    int shift_seen [32];
    int total_shift_seen [32];
    int clamp_seen = 0;
    int product_saturated [2];
    int cross_saturated [2];
    int tap_saturated [2];
    int masked_taps = 0;
    int first_beats = 0;
    int start_beats = 0;
    int test_enable_beats = 0;

    function automatic void report_error(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at edge %0d: %s", edge_count, message);
        end
    endfunction

    // Expected write and tap of one beat, in plain integer arithmetic. The
    // model memory takes the new word at once.
    function automatic expectation_t reference(int accept_count);
        expectation_t result;
        logic [1:0]   bank;
        logic [7:0]   address;
        logic [63:0]  word;
        longint       w_i;
        longint       w_q;
        longint       c_i;
        longint       c_q;
        longint       a_i;
        longint       a_q;
        longint       r_i;
        longint       r_q;
        longint       p_i;
        longint       p_q;
        longint       ps_i;
        longint       ps_q;
        longint       new_c_i;
        longint       new_c_q;
        longint       new_w_i;
        longint       new_w_q;
        longint       out_c_i;
        longint       out_c_q;
        int           e_b;
        int           n;

        bank = beat_element[1:0];
        address = {beat_element[3:2], beat_bin};
        result.due = accept_count + LATENCY;
        result.write_enable = ~beat_masked | beat_start | beat_update;
        result.write_bank = bank;
        result.write_address = address;
        result.tap_valid = beat_start | beat_update;
        result.tap_element = beat_element;
        result.tap_bin = beat_bin;
        result.write_data = '0;
        result.tap_i = '0;
        result.tap_q = '0;

        // A masked element's word is written with the zero tap that its tap field carries, on start and
        // update beats, so that the memory holds the filter bank's taps
        if (beat_masked) begin
            if (result.tap_valid) begin
                masked_taps++;
                model_memory[bank][address] = '0;
            end
            return result;
        end

        if (beat_start) begin
            start_beats++;
            result.write_data = {16'h4000, 16'h0000, 32'h0};
            result.tap_i = 16'h4000;
            model_memory[bank][address] = result.write_data;
            return result;
        end

        word = model_memory[bank][address];
        w_i = field16(word, 48);
        w_q = field16(word, 32);
        c_i = beat_first ? 0 : field16(word, 16);
        c_q = beat_first ? 0 : field16(word, 0);
        first_beats += int'(beat_first);

        // Own contribution conj(w) x and residual
        a_i = w_i * longint'(x_i) + w_q * longint'(x_q);
        a_q = w_i * longint'(x_q) - w_q * longint'(x_i);
        r_i = (longint'(s_i) * 16384 - a_i) >>> 14;
        r_q = (longint'(s_q) * 16384 - a_q) >>> 14;
        if (r_i >= 131072 || r_i < -131072 || r_q >= 131072 || r_q < -131072) begin
            report_error("residual outside 18 bits");
        end

        // Product x conj(r), scaling and accumulation
        p_i = longint'(x_i) * r_i + longint'(x_q) * r_q;
        p_q = longint'(x_q) * r_i - longint'(x_i) * r_q;
        ps_i = saturate16(round_shift(p_i, int'(beat_shift)));
        ps_q = saturate16(round_shift(p_q, int'(beat_shift)));
        new_c_i = saturate16(c_i + ps_i);
        new_c_q = saturate16(c_q + ps_q);
        shift_seen[int'(beat_shift)]++;
        product_saturated[0] += int'(round_shift(p_i, int'(beat_shift)) > 32767 || round_shift(p_q, int'(beat_shift)) > 32767);
        product_saturated[1] += int'(round_shift(p_i, int'(beat_shift)) < -32768 || round_shift(p_q, int'(beat_shift)) < -32768);
        cross_saturated[0] += int'(c_i + ps_i > 32767 || c_q + ps_q > 32767);
        cross_saturated[1] += int'(c_i + ps_i < -32768 || c_q + ps_q < -32768);

        // Tap update, e_b as the lane sees it at edge 8
        new_w_i = w_i;
        new_w_q = w_q;
        out_c_i = new_c_i;
        out_c_q = new_c_q;
        if (beat_update) begin
            e_b = int'(exponent_table[beat_bin][6'(accept_count + 7)]);
            n = int'(beat_step) + e_b;
            if (n > 31) begin
                n = 31;
                clamp_seen++;
            end
            total_shift_seen[n]++;
            new_w_i = saturate16(w_i + round_shift(new_c_i, n));
            new_w_q = saturate16(w_q + round_shift(new_c_q, n));
            tap_saturated[0] += int'(w_i + round_shift(new_c_i, n) > 32767 || w_q + round_shift(new_c_q, n) > 32767);
            tap_saturated[1] += int'(w_i + round_shift(new_c_i, n) < -32768 || w_q + round_shift(new_c_q, n) < -32768);
            out_c_i = 0;
            out_c_q = 0;
            result.tap_i = 16'(new_w_i);
            result.tap_q = 16'(new_w_q);
        end

        result.write_data = {16'(new_w_i), 16'(new_w_q), 16'(out_c_i), 16'(out_c_q)};
        model_memory[bank][address] = result.write_data;
        return result;
    endfunction

    // Stimulus
    function automatic int random_value(int bits);
        int low;
        int high;
        low = -(1 << (bits - 1));
        high = (1 << (bits - 1)) - 1;
        case ($urandom_range(0, 9))
            0: return low;
            1: return high;
            2: return low + 1;
            3: return -1;
            4: return 0;
            default: return int'($urandom_range(0, (1 << bits) - 1)) + low;
        endcase
    endfunction

    function automatic logic [63:0] random_word();
        return {16'(random_value(16)), 16'(random_value(16)), 16'(random_value(16)), 16'(random_value(16))};
    endfunction

    int     last_use [16][64];
    int     valid_percent = 75;
    bit     hot_words = 1'b0;

    task automatic drive_idle_fields();
        beat_masked = 1'($urandom);
        beat_start = 1'($urandom);
        beat_first = 1'($urandom);
        beat_update = 1'($urandom);
        beat_element = 4'($urandom);
        beat_bin = 6'($urandom);
        beat_shift = 5'($urandom);
        beat_step = 4'($urandom);
        x_i = 12'($urandom);
        x_q = 12'($urandom);
        s_i = 16'($urandom);
        s_q = 16'($urandom);
    endtask

    task automatic drive_beat();
        int tries;
        drive_idle_fields();
        beat_valid = ($urandom_range(0, 99) < valid_percent);
        if (!beat_valid) begin
            return;
        end

        // A word is not reused before the previous write to it has landed
        tries = 0;
        do begin
            if (hot_words) begin
                beat_element = 4'($urandom_range(0, 3));
                beat_bin = 6'($urandom_range(0, 7));
            end else begin
                beat_element = 4'($urandom);
                beat_bin = 6'($urandom);
            end
            tries++;
        end while (edge_count - last_use[beat_element][beat_bin] <= REUSE_GAP && tries < 1000);
        if (tries >= 1000) begin
            beat_valid = 1'b0;
            return;
        end
        last_use[beat_element][beat_bin] = edge_count;

        beat_masked = ($urandom_range(0, 99) < 15);
        beat_start = ($urandom_range(0, 99) < 8);
        beat_first = !beat_start && ($urandom_range(0, 99) < 30);
        beat_update = !beat_start && ($urandom_range(0, 99) < 35);
        x_i = 12'(random_value(12));
        x_q = 12'(random_value(12));
        s_i = 16'(random_value(16));
        s_q = 16'(random_value(16));
        beats++;
        test_enable_beats += int'(test_enable);
        expected.push_back(reference(edge_count));
    endtask

    // With a zero tap r = s, so with x = (x_i, x_q) the product is
    // p_i = x_i s_i + x_q s_q exactly. These beats put p >>> shift next to the
    // saturation limits with the rounding bit set, on a word loaded through
    // the back door with a zero tap and a non-zero accumulator.
    task automatic drive_limit_beat(int xi, int xq, int si, int sq, int shift, int accumulator);
        drive_idle_fields();
        beat_valid = 1'b1;
        beat_masked = 1'b0;
        beat_start = 1'b0;
        beat_first = 1'b0;
        beat_update = 1'b0;
        beat_element = 4'(edge_count % 16);
        beat_bin = 6'd63;
        last_use[beat_element][beat_bin] = edge_count;
        dut_memory[beat_element[1:0]][{beat_element[3:2], beat_bin}] = {32'h0, 16'(accumulator), 16'(accumulator)};
        model_memory[beat_element[1:0]][{beat_element[3:2], beat_bin}] = {32'h0, 16'(accumulator), 16'(accumulator)};
        x_i = 12'(xi);
        x_q = 12'(xq);
        s_i = 16'(si);
        s_q = 16'(sq);
        beat_shift = 5'(shift);
        beats++;
        expected.push_back(reference(edge_count));
    endtask

    task automatic run_limit_beats();
        // At shift 1, 65535 and 65533 round to 32768 (saturated) and 32767,
        // -65537 and -65535 to -32768 and -32767. At shift 4, 524280 rounds
        // to 32768, and at shift 0, 32767 stays.
        int cases [6][6] = '{
            '{3, 0, 21845, 0, 1, -1000},
            '{2, 1, 32766, 1, 1, -1000},
            '{2, 1, -32768, -1, 1, 1000},
            '{2, 1, -32768, 1, 1, 1000},
            '{16, 1, 32767, 8, 4, -1000},
            '{1, 0, 32767, 0, 0, -1000}
        };
        for (int index = 0; index < 6; index++) begin
            @(negedge clk);
            check_outputs();
            drive_limit_beat(cases[index][0], cases[index][1], cases[index][2], cases[index][3], cases[index][4], cases[index][5]);
        end
        drain();
    endtask

    // Output checks, one cycle of the lane's registers at a time
    task automatic check_outputs();
        expectation_t item;
        bit           needed;

        needed = beat_valid && !beat_masked && !beat_start;
        if (needed && !read_enable) begin
            report_error("read missing");
        end
        if ((!beat_valid || beat_masked) && read_enable) begin
            report_error("read of an invalid or masked beat");
        end
        if (read_enable && (read_bank != beat_element[1:0] || read_address != {beat_element[3:2], beat_bin})) begin
            report_error("read address");
        end

        if (expected.size() > 0 && expected[0].due == edge_count) begin
            item = expected.pop_front();
            if (write_enable !== item.write_enable) begin
                report_error($sformatf("write_enable %0b, expected %0b", write_enable, item.write_enable));
            end else if (item.write_enable) begin
                checked_writes++;
                if (write_bank !== item.write_bank || write_address !== item.write_address) begin
                    report_error($sformatf("write address %0d:%0h, expected %0d:%0h", write_bank, write_address, item.write_bank, item.write_address));
                end
                if (write_data !== item.write_data) begin
                    report_error($sformatf("write data %h, expected %h", write_data, item.write_data));
                end
            end
            if (tap_valid !== item.tap_valid) begin
                report_error($sformatf("tap_valid %0b, expected %0b", tap_valid, item.tap_valid));
            end else if (item.tap_valid) begin
                checked_taps++;
                if (tap_element !== item.tap_element || tap_bin !== item.tap_bin) begin
                    report_error("tap element or bin");
                end
                if (tap_i !== item.tap_i || tap_q !== item.tap_q) begin
                    report_error($sformatf("tap %h %h, expected %h %h", tap_i, tap_q, item.tap_i, item.tap_q));
                end
            end
        end else if (write_enable || tap_valid) begin
            report_error("write or tap without a beat");
        end
    endtask

    // Clock gates of the data stages pulse only for valid, unmasked beats
    int data_pulses = 0;
    int data_beats = 0;

    always @(posedge dut.data_clk[1]) begin
        data_pulses <= data_pulses + 1;
    end

    always @(posedge clk) begin
        if (rst_n && beat_valid && !beat_masked) begin
            data_beats <= data_beats + 1;
        end
    end

    // Phases
    task automatic run_cycles(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            check_outputs();
            drive_beat();
        end
    endtask

    task automatic drain();
        repeat (LATENCY + 3) begin
            @(negedge clk);
            check_outputs();
            drive_idle_fields();
            beat_valid = 1'b0;
        end
        if (expected.size() != 0) begin
            report_error("beats left in flight");
        end
    endtask

    int seed = 1;
    int cycles = 200000;
    int gated_pulses;
    int gated_beats;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));

        for (int bank = 0; bank < 4; bank++) begin
            for (int address = 0; address < 256; address++) begin
                dut_memory[bank][address] = random_word();
                model_memory[bank][address] = dut_memory[bank][address];
            end
        end
        for (int bank = 0; bank < 4; bank++) begin
            bank_register[bank] = random_word();
        end
        for (int bin = 0; bin < 64; bin++) begin
            for (int slot = 0; slot < 64; slot++) begin
                exponent_table[bin][slot] = ($urandom_range(0, 1) == 1) ? 5'($urandom_range(0, 11)) : 5'($urandom);
            end
        end
        for (int element = 0; element < 16; element++) begin
            for (int bin = 0; bin < 64; bin++) begin
                last_use[element][bin] = -100;
            end
        end

        beat_valid = 1'b0;
        drive_idle_fields();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Mixed traffic over all words, then a few words hit often so that
        // accumulators and taps run into saturation
        valid_percent = 75;
        run_cycles(cycles / 4);
        hot_words = 1'b1;
        run_cycles(cycles / 4);
        valid_percent = 100;
        run_cycles(cycles / 4);
        drain();

        run_limit_beats();

        // Gates held open by test_enable change nothing at the outputs
        gated_pulses = data_pulses;
        gated_beats = data_beats;
        if (gated_pulses != gated_beats) begin
            report_error($sformatf("stage 1 data clock pulsed %0d times for %0d beats", gated_pulses, gated_beats));
        end
        test_enable = 1'b1;
        valid_percent = 60;
        run_cycles(cycles / 8);
        drain();
        test_enable = 1'b0;

        // Reset in mid-traffic. The words of the beats that it cancels are
        // taken from the banks afterwards.
        hot_words = 1'b0;
        valid_percent = 90;
        run_cycles(1000);
        @(negedge clk);
        rst_n = 1'b0;
        beat_valid = 1'b0;
        expected.delete();
        repeat (3) begin
            @(negedge clk);
            if (write_enable || tap_valid) begin
                report_error("output during reset");
            end
        end
        rst_n = 1'b1;
        drain();
        for (int bank = 0; bank < 4; bank++) begin
            for (int address = 0; address < 256; address++) begin
                model_memory[bank][address] = dut_memory[bank][address];
            end
        end
        run_cycles(cycles / 8);
        drain();

        // Coverage of the cases that the run must reach
        for (int shift = 0; shift < 32; shift++) begin
            if (shift_seen[shift] == 0) begin
                report_error($sformatf("shift %0d never used", shift));
            end
            if (total_shift_seen[shift] == 0) begin
                report_error($sformatf("update shift %0d never used", shift));
            end
        end
        if (clamp_seen == 0 || masked_taps == 0 || first_beats == 0 || start_beats == 0 || test_enable_beats == 0) begin
            report_error("a flag case was never reached");
        end
        for (int sign = 0; sign < 2; sign++) begin
            if (product_saturated[sign] == 0 || cross_saturated[sign] == 0 || tap_saturated[sign] == 0) begin
                report_error($sformatf("saturation of sign %0d never reached", sign));
            end
        end

        $display("beats %0d, writes checked %0d, taps checked %0d", beats, checked_writes, checked_taps);
        $display("saturated: product %0d/%0d, cross %0d/%0d, tap %0d/%0d, shift clamped %0d", product_saturated[0], product_saturated[1], cross_saturated[0], cross_saturated[1], tap_saturated[0], tap_saturated[1], clamp_seen);
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule

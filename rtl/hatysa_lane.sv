// One lane of the equalizer. For each beat it reads the element's tap and
// cross-spectrum, removes the element's own contribution conj(w) x from the
// beam sum, accumulates x conj(r) into the cross-spectrum and, on an update
// block, adds the scaled cross-spectrum to the tap. Every beat runs the same
// nine stages, and both complex multiplies leave carry-save pairs at edges 3
// and 5 for the next stage to add. Data stages are clock-gated by valid and
// not masked and control stages by valid alone, so a masked beat still
// carries its element, bin and flags down to the write request. On start and
// update blocks a masked element's word is written with zeros, the tap that
// the port sends for it, so that the memory always holds the filter bank's
// taps. Shift, step and the first-block flag serve only unmasked beats and
// ride in the data stages. Element and bin are clocked only for beats that
// write or send a tap.
module hatysa_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    input  logic               beat_valid,
    input  logic               beat_masked,
    input  logic               beat_start,
    input  logic               beat_first,
    input  logic               beat_update,
    input  logic [3:0]         beat_element,
    input  logic [5:0]         beat_bin,
    input  logic [4:0]         beat_shift,
    input  logic [3:0]         beat_step,
    input  logic signed [11:0] x_i,
    input  logic signed [11:0] x_q,
    input  logic signed [15:0] s_i,
    input  logic signed [15:0] s_q,

    output logic               read_enable,
    output logic [1:0]         read_bank,
    output logic [7:0]         read_address,

    output logic [1:0]         read_select,
    input  logic [63:0]        read_data,

    output logic [5:0]         exponent_bin,
    input  logic [4:0]         exponent,

    output logic               write_enable,
    output logic [1:0]         write_bank,
    output logic [7:0]         write_address,
    output logic [63:0]        write_data,

    output logic               tap_valid,
    output logic [3:0]         tap_element,
    output logic [5:0]         tap_bin,
    output logic signed [15:0] tap_i,
    output logic signed [15:0] tap_q,

    output logic               saturated
);

    localparam logic [15:0] UNITY = 16'h4000;

    // Valid and mask per stage, stage 0 being the beat inputs
    logic [8:1] valid_pipe;
    logic [8:0] valid;
    logic [8:0] masked;
    logic       masked_1;
    logic       masked_2;
    logic       masked_3;
    logic       masked_4;
    logic       masked_5;
    logic       masked_6;
    logic       masked_7;
    logic       masked_8;
    logic [8:0] start;
    logic [8:0] update;
    logic       start_1;
    logic       start_2;
    logic       start_3;
    logic       start_4;
    logic       start_5;
    logic       start_6;
    logic       start_7;
    logic       start_8;
    logic       update_1;
    logic       update_2;
    logic       update_3;
    logic       update_4;
    logic       update_5;
    logic       update_6;
    logic       update_7;
    logic       update_8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[7:1], beat_valid};
        end
    end

    assign valid = {valid_pipe, beat_valid};
    assign masked = {masked_8, masked_7, masked_6, masked_5, masked_4, masked_3, masked_2, masked_1, beat_masked};
    assign start = {start_8, start_7, start_6, start_5, start_4, start_3, start_2, start_1, beat_start};
    assign update = {update_8, update_7, update_6, update_5, update_4, update_3, update_2, update_1, beat_update};

    // Clock gates per stage
    logic [9:1] control_clk;
    logic [9:1] data_clk;

    for (genvar stage = 1; stage <= 9; stage++) begin : g_gate
        hatysa_clock_gate u_control_gate (
            .clk        (clk),
            .enable     (valid[stage-1]),
            .test_enable(test_enable),
            .gated_clk  (control_clk[stage])
        );

        hatysa_clock_gate u_data_gate (
            .clk        (clk),
            .enable     (valid[stage-1] & ~masked[stage-1]),
            .test_enable(test_enable),
            .gated_clk  (data_clk[stage])
        );
    end

    // Element and bin of every beat that writes or sends a tap
    logic [9:1] flag_clk;
    logic [9:1] tap_clk;

    assign flag_clk = control_clk;

    for (genvar stage = 1; stage <= 9; stage++) begin : g_tap_gate
        hatysa_clock_gate u_tap_gate (
            .clk        (clk),
            .enable     (valid[stage-1] & (~masked[stage-1] | start[stage-1] | update[stage-1])),
            .test_enable(test_enable),
            .gated_clk  (tap_clk[stage])
        );
    end

    // Read request
    assign read_enable = beat_valid & ~beat_masked & ~beat_start;
    assign read_bank = beat_element[1:0];
    assign read_address = {beat_element[3:2], beat_bin};

    // Edge 1: beat
    logic               first_1;
    logic [3:0]         element_1;
    logic [5:0]         bin_1;
    logic [4:0]         shift_1;
    logic [3:0]         step_1;
    logic signed [11:0] x_i_1;
    logic signed [11:0] x_q_1;
    logic signed [15:0] s_i_1;
    logic signed [15:0] s_q_1;

    always_ff @(posedge control_clk[1]) begin
        masked_1 <= beat_masked;
    end

    always_ff @(posedge flag_clk[1]) begin
        start_1 <= beat_start;
        update_1 <= beat_update;
    end

    always_ff @(posedge tap_clk[1]) begin
        element_1 <= beat_element;
        bin_1 <= beat_bin;
    end

    always_ff @(posedge data_clk[1]) begin
        x_i_1 <= x_i;
        x_q_1 <= x_q;
        s_i_1 <= s_i;
        s_q_1 <= s_q;
        first_1 <= beat_first;
        shift_1 <= beat_shift;
        step_1 <= beat_step;
    end

    // Edge 2: Booth digits of x
    logic [5:0] x_i_negative;
    logic [5:0] x_i_one;
    logic [5:0] x_i_two;
    logic [5:0] x_q_negative;
    logic [5:0] x_q_one;
    logic [5:0] x_q_two;

    hatysa_booth_encoder #(
        .WIDTH(12)
    ) u_encoder_i (
        .multiplier(x_i_1),
        .negative  (x_i_negative),
        .one       (x_i_one),
        .two       (x_i_two)
    );

    hatysa_booth_encoder #(
        .WIDTH(12)
    ) u_encoder_q (
        .multiplier(x_q_1),
        .negative  (x_q_negative),
        .one       (x_q_one),
        .two       (x_q_two)
    );

    logic               first_2;
    logic [3:0]         element_2;
    logic [5:0]         bin_2;
    logic [4:0]         shift_2;
    logic [3:0]         step_2;
    logic [35:0]        digits_2;
    logic signed [15:0] s_i_2;
    logic signed [15:0] s_q_2;
    logic [1:0]         select_2;

    always_ff @(posedge control_clk[2]) begin
        masked_2 <= masked_1;
    end

    always_ff @(posedge flag_clk[2]) begin
        start_2 <= start_1;
        update_2 <= update_1;
    end

    always_ff @(posedge tap_clk[2]) begin
        element_2 <= element_1;
        bin_2 <= bin_1;
    end

    always_ff @(posedge data_clk[2]) begin
        digits_2 <= {x_i_negative, x_i_one, x_i_two, x_q_negative, x_q_one, x_q_two};
        s_i_2 <= s_i_1;
        s_q_2 <= s_q_1;
        select_2 <= element_1[1:0];
        first_2 <= first_1;
        shift_2 <= shift_1;
        step_2 <= step_1;
    end

    // The read mux feeds the first multiply directly. Its select is a data
    // register, so that a masked beat leaves the multiplier's operands still.
    assign read_select = select_2;

    // Edge 3: s * 2^14 - conj(w) x in carry-save form
    logic [5:0] x_i_negative_2;
    logic [5:0] x_i_one_2;
    logic [5:0] x_i_two_2;
    logic [5:0] x_q_negative_2;
    logic [5:0] x_q_one_2;
    logic [5:0] x_q_two_2;

    assign {x_i_negative_2, x_i_one_2, x_i_two_2, x_q_negative_2, x_q_one_2, x_q_two_2} = digits_2;

    logic [30:0] residual_sum_i;
    logic [30:0] residual_carry_i;
    logic [30:0] residual_sum_q;
    logic [30:0] residual_carry_q;

    hatysa_complex_multiplier #(
        .MULTIPLICAND_WIDTH(16),
        .DIGITS            (6),
        .NEGATE            (1'b1),
        .HAS_ADDEND        (1'b1),
        .ADDEND_WIDTH      (16),
        .ADDEND_SHIFT      (14),
        .WIDTH             (31)
    ) u_own_contribution (
        .y_i         (read_data[63:48]),
        .y_q         (read_data[47:32]),
        .x_i_negative(x_i_negative_2),
        .x_i_one     (x_i_one_2),
        .x_i_two     (x_i_two_2),
        .x_q_negative(x_q_negative_2),
        .x_q_one     (x_q_one_2),
        .x_q_two     (x_q_two_2),
        .addend_i    (s_i_2),
        .addend_q    (s_q_2),
        .sum_i       (residual_sum_i),
        .carry_i     (residual_carry_i),
        .sum_q       (residual_sum_q),
        .carry_q     (residual_carry_q)
    );

    logic [3:0]         element_3;
    logic [5:0]         bin_3;
    logic [4:0]         shift_3;
    logic [3:0]         step_3;
    logic [35:0]        digits_3;
    logic [30:0]        residual_sum_i_3;
    logic [30:0]        residual_carry_i_3;
    logic [30:0]        residual_sum_q_3;
    logic [30:0]        residual_carry_q_3;
    logic signed [15:0] tap_i_3;
    logic signed [15:0] tap_q_3;
    logic signed [15:0] cross_i_3;
    logic signed [15:0] cross_q_3;

    always_ff @(posedge control_clk[3]) begin
        masked_3 <= masked_2;
    end

    always_ff @(posedge flag_clk[3]) begin
        start_3 <= start_2;
        update_3 <= update_2;
    end

    always_ff @(posedge tap_clk[3]) begin
        element_3 <= element_2;
        bin_3 <= bin_2;
    end

    always_ff @(posedge data_clk[3]) begin
        digits_3 <= digits_2;
        residual_sum_i_3 <= residual_sum_i;
        residual_carry_i_3 <= residual_carry_i;
        residual_sum_q_3 <= residual_sum_q;
        residual_carry_q_3 <= residual_carry_q;
        tap_i_3 <= read_data[63:48];
        tap_q_3 <= read_data[47:32];
        cross_i_3 <= first_2 ? 16'sd0 : read_data[31:16];
        cross_q_3 <= first_2 ? 16'sd0 : read_data[15:0];
        shift_3 <= shift_2;
        step_3 <= step_2;
    end

    // Edge 4: residual r, the sum divided by 2^14 and rounded down
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 13:0 only carry into the residual
    logic [30:0] residual_total_i;
    logic [30:0] residual_total_q;
    /* verilator lint_on UNUSEDSIGNAL */

    hatysa_carry_add #(.WIDTH(31)) u_residual_add_i (
        .sum  (residual_sum_i_3),
        .carry(residual_carry_i_3),
        .total(residual_total_i)
    );

    hatysa_carry_add #(.WIDTH(31)) u_residual_add_q (
        .sum  (residual_sum_q_3),
        .carry(residual_carry_q_3),
        .total(residual_total_q)
    );

    logic [3:0]         element_4;
    logic [5:0]         bin_4;
    logic [4:0]         shift_4;
    logic [3:0]         step_4;
    logic [35:0]        digits_4;
    logic [17:0]        residual_i_4;
    logic [17:0]        residual_q_4;
    logic signed [15:0] tap_i_4;
    logic signed [15:0] tap_q_4;
    logic signed [15:0] cross_i_4;
    logic signed [15:0] cross_q_4;

    always_ff @(posedge control_clk[4]) begin
        masked_4 <= masked_3;
    end

    always_ff @(posedge flag_clk[4]) begin
        start_4 <= start_3;
        update_4 <= update_3;
    end

    always_ff @(posedge tap_clk[4]) begin
        element_4 <= element_3;
        bin_4 <= bin_3;
    end

    always_ff @(posedge data_clk[4]) begin
        digits_4 <= digits_3;
        residual_i_4 <= {residual_total_i[30], residual_total_i[30:14]};
        residual_q_4 <= {residual_total_q[30], residual_total_q[30:14]};
        tap_i_4 <= tap_i_3;
        tap_q_4 <= tap_q_3;
        cross_i_4 <= cross_i_3;
        cross_q_4 <= cross_q_3;
        shift_4 <= shift_3;
        step_4 <= step_3;
    end

    // Edge 5: x conj(r) in carry-save form
    logic [5:0] x_i_negative_4;
    logic [5:0] x_i_one_4;
    logic [5:0] x_i_two_4;
    logic [5:0] x_q_negative_4;
    logic [5:0] x_q_one_4;
    logic [5:0] x_q_two_4;

    assign {x_i_negative_4, x_i_one_4, x_i_two_4, x_q_negative_4, x_q_one_4, x_q_two_4} = digits_4;

    logic [30:0] product_sum_i;
    logic [30:0] product_carry_i;
    logic [30:0] product_sum_q;
    logic [30:0] product_carry_q;

    hatysa_complex_multiplier #(
        .MULTIPLICAND_WIDTH(18),
        .DIGITS            (6),
        .NEGATE            (1'b0),
        .HAS_ADDEND        (1'b0),
        .ADDEND_WIDTH      (16),
        .ADDEND_SHIFT      (14),
        .WIDTH             (31)
    ) u_correlation (
        .y_i         (residual_i_4),
        .y_q         (residual_q_4),
        .x_i_negative(x_i_negative_4),
        .x_i_one     (x_i_one_4),
        .x_i_two     (x_i_two_4),
        .x_q_negative(x_q_negative_4),
        .x_q_one     (x_q_one_4),
        .x_q_two     (x_q_two_4),
        .addend_i    (16'd0),
        .addend_q    (16'd0),
        .sum_i       (product_sum_i),
        .carry_i     (product_carry_i),
        .sum_q       (product_sum_q),
        .carry_q     (product_carry_q)
    );

    logic [3:0]         element_5;
    logic [5:0]         bin_5;
    logic [4:0]         shift_5;
    logic [3:0]         step_5;
    logic [30:0]        product_sum_i_5;
    logic [30:0]        product_carry_i_5;
    logic [30:0]        product_sum_q_5;
    logic [30:0]        product_carry_q_5;
    logic signed [15:0] tap_i_5;
    logic signed [15:0] tap_q_5;
    logic signed [15:0] cross_i_5;
    logic signed [15:0] cross_q_5;

    always_ff @(posedge control_clk[5]) begin
        masked_5 <= masked_4;
    end

    always_ff @(posedge flag_clk[5]) begin
        start_5 <= start_4;
        update_5 <= update_4;
    end

    always_ff @(posedge tap_clk[5]) begin
        element_5 <= element_4;
        bin_5 <= bin_4;
    end

    always_ff @(posedge data_clk[5]) begin
        product_sum_i_5 <= product_sum_i;
        product_carry_i_5 <= product_carry_i;
        product_sum_q_5 <= product_sum_q;
        product_carry_q_5 <= product_carry_q;
        tap_i_5 <= tap_i_4;
        tap_q_5 <= tap_q_4;
        cross_i_5 <= cross_i_4;
        cross_q_5 <= cross_q_4;
        shift_5 <= shift_4;
        step_5 <= step_4;
    end

    // Edge 6: product p
    logic [30:0] product_total_i;
    logic [30:0] product_total_q;

    hatysa_carry_add #(.WIDTH(31)) u_product_add_i (
        .sum  (product_sum_i_5),
        .carry(product_carry_i_5),
        .total(product_total_i)
    );

    hatysa_carry_add #(.WIDTH(31)) u_product_add_q (
        .sum  (product_sum_q_5),
        .carry(product_carry_q_5),
        .total(product_total_q)
    );

    logic [3:0]         element_6;
    logic [5:0]         bin_6;
    logic [4:0]         shift_6;
    logic [3:0]         step_6;
    logic signed [30:0] product_i_6;
    logic signed [30:0] product_q_6;
    logic signed [15:0] tap_i_6;
    logic signed [15:0] tap_q_6;
    logic signed [15:0] cross_i_6;
    logic signed [15:0] cross_q_6;

    always_ff @(posedge control_clk[6]) begin
        masked_6 <= masked_5;
    end

    always_ff @(posedge flag_clk[6]) begin
        start_6 <= start_5;
        update_6 <= update_5;
    end

    always_ff @(posedge tap_clk[6]) begin
        element_6 <= element_5;
        bin_6 <= bin_5;
    end

    always_ff @(posedge data_clk[6]) begin
        product_i_6 <= product_total_i;
        product_q_6 <= product_total_q;
        tap_i_6 <= tap_i_5;
        tap_q_6 <= tap_q_5;
        cross_i_6 <= cross_i_5;
        cross_q_6 <= cross_q_5;
        shift_6 <= shift_5;
        step_6 <= step_5;
    end

    // Edge 7: scaled product p_s, its rounding bit still apart
    logic signed [15:0] scaled_i;
    logic signed [15:0] scaled_q;
    logic               round_i;
    logic               round_q;

    logic               product_saturated_i;
    logic               product_saturated_q;

    hatysa_product_scale u_scale_i (
        .product    (product_i_6),
        .shift      (shift_6),
        .scaled     (scaled_i),
        .round_carry(round_i),
        .saturated  (product_saturated_i)
    );

    hatysa_product_scale u_scale_q (
        .product    (product_q_6),
        .shift      (shift_6),
        .scaled     (scaled_q),
        .round_carry(round_q),
        .saturated  (product_saturated_q)
    );

    logic [3:0]         element_7;
    logic [5:0]         bin_7;
    logic [3:0]         step_7;
    logic signed [15:0] scaled_i_7;
    logic signed [15:0] scaled_q_7;
    logic               round_i_7;
    logic               round_q_7;
    logic signed [15:0] tap_i_7;
    logic signed [15:0] tap_q_7;
    logic signed [15:0] cross_i_7;
    logic signed [15:0] cross_q_7;

    always_ff @(posedge control_clk[7]) begin
        masked_7 <= masked_6;
    end

    always_ff @(posedge flag_clk[7]) begin
        start_7 <= start_6;
        update_7 <= update_6;
    end

    always_ff @(posedge tap_clk[7]) begin
        element_7 <= element_6;
        bin_7 <= bin_6;
    end

    always_ff @(posedge data_clk[7]) begin
        scaled_i_7 <= scaled_i;
        scaled_q_7 <= scaled_q;
        round_i_7 <= round_i;
        round_q_7 <= round_q;
        tap_i_7 <= tap_i_6;
        tap_q_7 <= tap_q_6;
        cross_i_7 <= cross_i_6;
        cross_q_7 <= cross_q_6;
        step_7 <= step_6;
    end

    assign exponent_bin = bin_7;

    // Edge 8: accumulated c' and the total step shift
    logic signed [15:0] accumulated_i;
    logic signed [15:0] accumulated_q;

    hatysa_accumulate u_accumulate_i (
        .accumulator(cross_i_7),
        .increment  (scaled_i_7),
        .round_carry(round_i_7),
        .total      (accumulated_i)
    );

    hatysa_accumulate u_accumulate_q (
        .accumulator(cross_q_7),
        .increment  (scaled_q_7),
        .round_carry(round_q_7),
        .total      (accumulated_q)
    );

    // The step is added to e_b here, one stage early, to shorten the update
    logic [5:0] step_exponent;

    assign step_exponent = {2'b00, step_7} + {1'b0, exponent};

    logic [3:0]         element_8;
    logic [5:0]         bin_8;
    logic signed [15:0] accumulated_i_8;
    logic signed [15:0] accumulated_q_8;
    logic signed [15:0] tap_i_8;
    logic signed [15:0] tap_q_8;
    logic [4:0]         step_shift_8;

    always_ff @(posedge control_clk[8]) begin
        masked_8 <= masked_7;
    end

    always_ff @(posedge flag_clk[8]) begin
        start_8 <= start_7;
        update_8 <= update_7;
    end

    always_ff @(posedge tap_clk[8]) begin
        element_8 <= element_7;
        bin_8 <= bin_7;
    end

    always_ff @(posedge data_clk[8]) begin
        accumulated_i_8 <= accumulated_i;
        accumulated_q_8 <= accumulated_q;
        tap_i_8 <= tap_i_7;
        tap_q_8 <= tap_q_7;
        step_shift_8 <= step_exponent[5] ? 5'd31 : step_exponent[4:0];
    end

    // Edge 9: tap update and write request
    logic signed [16:0] updated_i;
    logic signed [16:0] updated_q;

    logic               tap_saturated_i;
    logic               tap_saturated_q;

    hatysa_tap_update u_update_i (
        .tap        (tap_i_8),
        .accumulated(accumulated_i_8),
        .shift      (step_shift_8),
        .sum        (updated_i),
        .saturated  (tap_saturated_i)
    );

    hatysa_tap_update u_update_q (
        .tap        (tap_q_8),
        .accumulated(accumulated_q_8),
        .shift      (step_shift_8),
        .sum        (updated_q),
        .saturated  (tap_saturated_q)
    );

    // The tap half of the write word is registered as two 17-bit values and
    // clamped to 16 bits after the register, which keeps the clamp out of the
    // tap add's stage. A start or a kept word is sign-extended and never
    // clamps. Only the tap sum comes late, so it meets the other choices in
    // the last select.
    logic signed [16:0] kept_tap_i;
    logic signed [16:0] kept_tap_q;
    logic               take_sum;

    assign kept_tap_i = start_8 ? 17'(signed'(UNITY)) : 17'(tap_i_8);
    assign kept_tap_q = start_8 ? 17'sd0 : 17'(tap_q_8);
    assign take_sum = update_8 & ~start_8;

    logic               write_enable_9;
    logic               tap_valid_9;
    logic               masked_9;
    logic [3:0]         element_9;
    logic [5:0]         bin_9;
    logic signed [16:0] write_tap_i_9;
    logic signed [16:0] write_tap_q_9;
    logic [31:0]        write_cross_9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_9 <= 1'b0;
            tap_valid_9 <= 1'b0;
        end else begin
            write_enable_9 <= valid[8] & (~masked[8] | start_8 | update_8);
            tap_valid_9 <= valid[8] & (start_8 | update_8);
        end
    end

    always_ff @(posedge tap_clk[9]) begin
        masked_9 <= masked_8;
        element_9 <= element_8;
        bin_9 <= bin_8;
    end

    always_ff @(posedge data_clk[9]) begin
        write_tap_i_9 <= take_sum ? updated_i : kept_tap_i;
        write_tap_q_9 <= take_sum ? updated_q : kept_tap_q;
        write_cross_9 <= (start_8 | update_8) ? 32'h0000_0000 : {accumulated_i_8, accumulated_q_8};
    end

    // Clamp to 16 bits
    logic signed [15:0] write_tap_i;
    logic signed [15:0] write_tap_q;

    assign write_tap_i = (write_tap_i_9[16] != write_tap_i_9[15]) ? {write_tap_i_9[16], {15{~write_tap_i_9[16]}}} : write_tap_i_9[15:0];
    assign write_tap_q = (write_tap_q_9[16] != write_tap_q_9[15]) ? {write_tap_q_9[16], {15{~write_tap_q_9[16]}}} : write_tap_q_9[15:0];

    assign write_enable = write_enable_9;
    assign write_bank = element_9[1:0];
    assign write_address = {element_9[3:2], bin_9};
    assign write_data = masked_9 ? 64'd0 : {write_tap_i, write_tap_q, write_cross_9};

    // Saturation flag
    // The data stages hold their operands between beats, so each stage's
    // test counts only on the edge that takes a kept beat from it. Products
    // of a start block and taps of any block but an update are not kept.
    // The tap test is registered on its own edge and reaches the flag one
    // edge later. Both registers run on the free clock, because one on a
    // gated clock would hold a 1 across an input gap.
    logic product_kept;
    logic tap_kept;
    logic tap_saturated;
    logic saturated_flag;

    assign product_kept = valid[6] & ~masked[6] & ~start_6;
    assign tap_kept = valid[8] & ~masked[8] & update_8 & ~start_8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_saturated <= 1'b0;
            saturated_flag <= 1'b0;
        end else begin
            tap_saturated <= tap_kept & (tap_saturated_i | tap_saturated_q);
            saturated_flag <= (product_kept & (product_saturated_i | product_saturated_q)) | tap_saturated;
        end
    end

    assign saturated = saturated_flag;

    // A masked element's data stages hold, so its tap is zeroed here
    assign tap_valid = tap_valid_9;
    assign tap_element = element_9;
    assign tap_bin = bin_9;
    assign tap_i = masked_9 ? 16'sd0 : write_tap_i;
    assign tap_q = masked_9 ? 16'sd0 : write_tap_q;

endmodule

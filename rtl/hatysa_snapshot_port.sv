// Snapshot port: edge-0 registers for the beat data and its settings
//
// Every register here captures at the accept edge. The element registers load
// only for an unmasked element of a processed beat, and the sum registers only
// on the first beat of a bin, which is the only beat whose sum is used. With
// one lane the port takes a beat every other cycle and hands the lane the even
// element first and the odd element on the next cycle.
module hatysa_snapshot_port #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    output logic                   snap_ready,
    output logic                   port_ready,
    input  logic [11:0]            snap_elem0_i,
    input  logic [11:0]            snap_elem0_q,
    input  logic [11:0]            snap_elem1_i,
    input  logic [11:0]            snap_elem1_q,
    input  logic [15:0]            snap_sum_i,
    input  logic [15:0]            snap_sum_q,
    input  logic                   take,
    input  logic [1:0]             load_element,
    input  logic                   load_sum,
    input  logic [1:0]             take_masked,
    input  logic                   take_start,
    input  logic                   take_first,
    input  logic                   take_update,
    input  logic                   take_seed,
    input  logic [5:0]             take_bin,
    input  logic [2:0]             take_pair,
    input  logic [4:0]             take_shift,
    input  logic [3:0]             take_step,
    output logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0]       lane_masked,
    output logic [LANES-1:0][3:0]  lane_element,
    output logic [LANES-1:0][11:0] lane_x_i,
    output logic [LANES-1:0][11:0] lane_x_q,
    output logic                   beat_start,
    output logic                   beat_first,
    output logic                   beat_update,
    output logic [5:0]             beat_bin,
    output logic [4:0]             beat_shift,
    output logic [3:0]             beat_step,
    output logic [15:0]            sum_i,
    output logic [15:0]            sum_q,
    output logic                   power_valid,
    output logic                   power_seed
);

    logic        beat_valid;
    logic [1:0]  beat_masked;
    logic [2:0]  beat_pair;
    logic [11:0] elem0_i;
    logic [11:0] elem0_q;
    logic [11:0] elem1_i;
    logic [11:0] elem1_q;
    logic        settings_clk;
    logic        elem0_clk;
    logic        elem1_clk;
    logic        sum_clk;

    // Valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            beat_valid <= take;
            power_valid <= take & ~take_start & (take_pair == 3'd0);
        end
    end

    // Beat settings
    hatysa_clock_gate u_settings_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(test_enable),
        .gated_clk  (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_masked <= 2'd0;
            beat_start <= 1'b0;
            beat_first <= 1'b0;
            beat_update <= 1'b0;
            power_seed <= 1'b0;
            beat_bin <= 6'd0;
            beat_pair <= 3'd0;
            beat_shift <= 5'd0;
            beat_step <= 4'd0;
        end else begin
            beat_masked <= take_masked;
            beat_start <= take_start;
            beat_first <= take_first;
            beat_update <= take_update;
            power_seed <= take_seed;
            beat_bin <= take_bin;
            beat_pair <= take_pair;
            beat_shift <= take_shift;
            beat_step <= take_step;
        end
    end

    // Element bins
    hatysa_clock_gate u_elem0_gate (
        .clk        (clk),
        .enable     (load_element[0]),
        .test_enable(test_enable),
        .gated_clk  (elem0_clk)
    );

    always_ff @(posedge elem0_clk) begin
        elem0_i <= snap_elem0_i;
        elem0_q <= snap_elem0_q;
    end

    hatysa_clock_gate u_elem1_gate (
        .clk        (clk),
        .enable     (load_element[1]),
        .test_enable(test_enable),
        .gated_clk  (elem1_clk)
    );

    always_ff @(posedge elem1_clk) begin
        elem1_i <= snap_elem1_i;
        elem1_q <= snap_elem1_q;
    end

    // Beam sum, first beat of each bin
    hatysa_clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (load_sum),
        .test_enable(test_enable),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_i <= snap_sum_i;
        sum_q <= snap_sum_q;
    end

    // Lane feed
    if (LANES == 2) begin : gen_two_lanes

        // Ready is the last flop of the reset synchronizer, so it rises on the
        // edge that releases the core and no beat meets logic in reset. The
        // control is held by the same reset and needs no copy of it.
        assign snap_ready = rst_n;
        assign port_ready = 1'b1;

        assign lane_valid = {2{beat_valid}};
        assign lane_masked = beat_masked;
        assign lane_element[0] = {beat_pair, 1'b0};
        assign lane_element[1] = {beat_pair, 1'b1};
        assign lane_x_i[0] = elem0_i;
        assign lane_x_q[0] = elem0_q;
        assign lane_x_i[1] = elem1_i;
        assign lane_x_q[1] = elem1_q;

    end else begin : gen_one_lane

        logic ready;
        logic second_half;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ready <= 1'b0;
                second_half <= 1'b0;
            end else begin
                ready <= ~ready;
                second_half <= beat_valid;
            end
        end

        assign snap_ready = ready;
        assign port_ready = ready;

        assign lane_valid = beat_valid | second_half;
        assign lane_masked = second_half ? beat_masked[1] : beat_masked[0];
        assign lane_element = {beat_pair, second_half};
        assign lane_x_i = second_half ? elem1_i : elem0_i;
        assign lane_x_q = second_half ? elem1_q : elem0_q;

    end

endmodule

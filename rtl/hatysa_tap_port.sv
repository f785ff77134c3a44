// Tap port registers at edge 10, two taps per beat
//
// The lanes register each tap at edge 9 and this port puts the pair on the
// pins at edge 10. With one lane the even element's tap arrives a cycle ahead
// of the odd one, so we park it and send both together.
module hatysa_tap_port #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic [LANES-1:0]       lane_tap_valid,
    input  logic [LANES-1:0][3:0]  lane_tap_element,
    input  logic [LANES-1:0][5:0]  lane_tap_bin,
    input  logic [LANES-1:0][15:0] lane_tap_i,
    input  logic [LANES-1:0][15:0] lane_tap_q,
    output logic                   tap_valid,
    output logic                   tap_first,
    output logic [15:0]            tap_elem0_i,
    output logic [15:0]            tap_elem0_q,
    output logic [15:0]            tap_elem1_i,
    output logic [15:0]            tap_elem1_q
);

    logic        load;
    logic        load_first;
    logic [15:0] even_i;
    logic [15:0] even_q;
    logic [15:0] odd_i;
    logic [15:0] odd_q;
    logic        field_clk;

    // Pairing
    if (LANES == 2) begin : gen_two_lanes

        logic [10:0] unused_lane_1;

        assign load = lane_tap_valid[0];
        assign load_first = (lane_tap_bin[0] == 6'd0) & (lane_tap_element[0][3:1] == 3'd0);
        assign even_i = lane_tap_i[0];
        assign even_q = lane_tap_q[0];
        assign odd_i = lane_tap_i[1];
        assign odd_q = lane_tap_q[1];

        // Lane 1 runs in step with lane 0, so its valid, element and bin add nothing
        assign unused_lane_1 = {lane_tap_valid[1], lane_tap_element[1], lane_tap_bin[1]};

    end else begin : gen_one_lane

        logic        hold_clk;
        logic [15:0] held_i;
        logic [15:0] held_q;

        hatysa_clock_gate u_hold_gate (
            .clk        (clk),
            .enable     (lane_tap_valid[0] & ~lane_tap_element[0][0]),
            .test_enable(test_enable),
            .gated_clk  (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            held_i <= lane_tap_i[0];
            held_q <= lane_tap_q[0];
        end

        assign load = lane_tap_valid[0] & lane_tap_element[0][0];
        assign load_first = (lane_tap_bin[0] == 6'd0) & (lane_tap_element[0][3:1] == 3'd0);
        assign even_i = held_i;
        assign even_q = held_q;
        assign odd_i = lane_tap_i[0];
        assign odd_q = lane_tap_q[0];

    end

    // Port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_first <= 1'b0;
        end else begin
            tap_valid <= load;
            tap_first <= load & load_first;
        end
    end

    hatysa_clock_gate u_field_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(test_enable),
        .gated_clk  (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_elem0_i <= 16'd0;
            tap_elem0_q <= 16'd0;
            tap_elem1_i <= 16'd0;
            tap_elem1_q <= 16'd0;
        end else begin
            tap_elem0_i <= even_i;
            tap_elem0_q <= even_q;
            tap_elem1_i <= odd_i;
            tap_elem1_q <= odd_q;
        end
    end

endmodule

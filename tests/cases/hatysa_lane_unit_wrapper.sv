// The lane as the unit testbench instantiates it, without the saturation
// flag output that release 1.4 added. make lane-unit renames the lane under
// test to hatysa_lane_flagged and leaves the flag open here, since the unit
// testbench connects its ports by name and predates the flag. The flag is
// checked by the top-level testbench. data_clk is the stage clock that the
// testbench samples inside the lane.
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
    output logic signed [15:0] tap_q
);

    logic       saturated;
    logic [9:1] data_clk;

    hatysa_lane_flagged u_lane (.*);

    assign data_clk = u_lane.data_clk;

endmodule

// Cross-spectrum accumulation with saturation to 16 bits. The increment's
// rounding bit comes in as the adder's carry.
module hatysa_accumulate (
    input  logic signed [15:0] accumulator,
    input  logic signed [15:0] increment,
    input  logic               round_carry,
    output logic signed [15:0] total
);

    logic signed [16:0] carry_in;
    logic signed [16:0] wide;

    assign carry_in = {16'd0, round_carry};
    assign wide = accumulator + increment + carry_in;
    assign total = (wide[16] != wide[15]) ? {wide[16], {15{~wide[16]}}} : wide[15:0];

endmodule

// Right shift of a product by 0 to 31, rounded half up and saturated to 16
// bits. The rounding bit is not added here. It leaves as round_carry and
// enters the accumulator's adder as its carry, which keeps an incrementer out
// of this stage, so the scaled product is scaled + round_carry. An input that
// saturates, including one that reaches 32767 only by rounding, leaves with
// round_carry clear.
module hatysa_product_scale (
    input  logic signed [30:0] product,
    input  logic [4:0]         shift,
    output logic signed [15:0] scaled,
    output logic               round_carry,
    output logic               saturated
);

    logic signed [31:0] doubled;
    logic signed [31:0] shifted;
    logic signed [30:0] truncated;
    logic               high_zeros;
    logic               high_ones;
    logic               at_maximum;
    logic               positive_clamp;
    logic               negative_clamp;
    logic               exact_maximum;

    // One extra fraction bit is shifted along as the rounding bit
    assign doubled = {product, 1'b0};
    assign shifted = doubled >>> shift;
    assign truncated = shifted[31:1];

    // Saturate
    assign high_zeros = ~|truncated[30:15];
    assign high_ones = &truncated[30:15];
    assign at_maximum = high_zeros & (&truncated[14:0]);
    assign positive_clamp = ~truncated[30] & (~high_zeros | at_maximum);
    assign negative_clamp = truncated[30] & ~high_ones;

    assign scaled = positive_clamp ? 16'sh7fff : (negative_clamp ? 16'sh8000 : truncated[15:0]);
    assign round_carry = shifted[0] & ~positive_clamp & ~negative_clamp;

    // An exact 32767 is clamped to itself and does not saturate. The
    // negative side counts every clamp, -32768.5 included, which the
    // specification accepts to keep the test to the clamp select.
    assign exact_maximum = at_maximum & ~shifted[0];
    assign saturated = (positive_clamp & ~exact_maximum) | negative_clamp;

endmodule

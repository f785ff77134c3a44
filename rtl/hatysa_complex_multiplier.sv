// Complex product x conj(y), or its negative, plus an optional addend scaled
// by 2^ADDEND_SHIFT, in carry-save form for I and Q. The multiplier x comes
// already Booth-encoded, and a negative product only inverts the digits'
// negative bits, so both forms cost the same.
//   I: y_i x_i + y_q x_q
//   Q: y_i x_q - y_q x_i
module hatysa_complex_multiplier #(
    parameter int MULTIPLICAND_WIDTH = 16,
    parameter int DIGITS = 6,
    parameter bit NEGATE = 1'b0,
    parameter bit HAS_ADDEND = 1'b1,
    parameter int ADDEND_WIDTH = 16,
    parameter int ADDEND_SHIFT = 14,
    parameter int WIDTH = 31
) (
    input  logic [MULTIPLICAND_WIDTH-1:0] y_i,
    input  logic [MULTIPLICAND_WIDTH-1:0] y_q,
    input  logic [DIGITS-1:0]             x_i_negative,
    input  logic [DIGITS-1:0]             x_i_one,
    input  logic [DIGITS-1:0]             x_i_two,
    input  logic [DIGITS-1:0]             x_q_negative,
    input  logic [DIGITS-1:0]             x_q_one,
    input  logic [DIGITS-1:0]             x_q_two,
    input  logic [ADDEND_WIDTH-1:0]       addend_i,
    input  logic [ADDEND_WIDTH-1:0]       addend_q,
    output logic [WIDTH-1:0]              sum_i,
    output logic [WIDTH-1:0]              carry_i,
    output logic [WIDTH-1:0]              sum_q,
    output logic [WIDTH-1:0]              carry_q
);

    // Digit signs of +x and -x
    logic [DIGITS-1:0] plus_i;
    logic [DIGITS-1:0] plus_q;
    logic [DIGITS-1:0] minus_i;

    assign plus_i = NEGATE ? ~x_i_negative : x_i_negative;
    assign plus_q = NEGATE ? ~x_q_negative : x_q_negative;
    assign minus_i = NEGATE ? x_i_negative : ~x_i_negative;

    hatysa_product_pair #(
        .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
        .DIGITS            (DIGITS),
        .HAS_ADDEND        (HAS_ADDEND),
        .ADDEND_WIDTH      (ADDEND_WIDTH),
        .ADDEND_SHIFT      (ADDEND_SHIFT),
        .WIDTH             (WIDTH)
    ) u_in_phase (
        .multiplicand_a(y_i),
        .negative_a    (plus_i),
        .one_a         (x_i_one),
        .two_a         (x_i_two),
        .multiplicand_b(y_q),
        .negative_b    (plus_q),
        .one_b         (x_q_one),
        .two_b         (x_q_two),
        .addend        (addend_i),
        .sum           (sum_i),
        .carry         (carry_i)
    );

    hatysa_product_pair #(
        .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
        .DIGITS            (DIGITS),
        .HAS_ADDEND        (HAS_ADDEND),
        .ADDEND_WIDTH      (ADDEND_WIDTH),
        .ADDEND_SHIFT      (ADDEND_SHIFT),
        .WIDTH             (WIDTH)
    ) u_quadrature (
        .multiplicand_a(y_i),
        .negative_a    (plus_q),
        .one_a         (x_q_one),
        .two_a         (x_q_two),
        .multiplicand_b(y_q),
        .negative_b    (minus_i),
        .one_b         (x_i_one),
        .two_b         (x_i_two),
        .addend        (addend_q),
        .sum           (sum_q),
        .carry         (carry_q)
    );

endmodule

// Sum of two Booth products and an optional addend, multiplicand_a * digits_a
// + multiplicand_b * digits_b + addend * 2^ADDEND_SHIFT, left in carry-save
// form and exact modulo 2^WIDTH. The twelve partial-product rows, one addend
// row and a constant go through one 13-row compressor tree. The constant
// collects the -2^k terms of every inverted sign bit ("An Energy-Efficient
// 32-bit Multiplier Architecture in 90-nm CMOS", section 5.2.2) and sits in
// the free high bits of the first row.
module hatysa_product_pair #(
    parameter int MULTIPLICAND_WIDTH = 16,
    parameter int DIGITS = 6,
    parameter bit HAS_ADDEND = 1'b1,
    parameter int ADDEND_WIDTH = 16,
    parameter int ADDEND_SHIFT = 14,
    parameter int WIDTH = 31
) (
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_a,
    input  logic [DIGITS-1:0]             negative_a,
    input  logic [DIGITS-1:0]             one_a,
    input  logic [DIGITS-1:0]             two_a,
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_b,
    input  logic [DIGITS-1:0]             negative_b,
    input  logic [DIGITS-1:0]             one_b,
    input  logic [DIGITS-1:0]             two_b,
    /* verilator lint_off UNUSEDSIGNAL */
    // Left open when HAS_ADDEND is 0
    input  logic [ADDEND_WIDTH-1:0]       addend,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [WIDTH-1:0]              sum,
    output logic [WIDTH-1:0]              carry
);

    localparam int ROWS = 2 * DIGITS + 1;
    localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
    localparam int LAST_NEGATIVE = 2 * (DIGITS - 1);

    // Sign-extension constant, modulo 2^WIDTH
    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total += 2 * (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
        end
        if (HAS_ADDEND) begin
            total += WIDTH'(1) << (ADDEND_SHIFT + ADDEND_WIDTH - 1);
        end
        return -total;
    endfunction

    // The constant is a multiple of 2^ROW_WIDTH, so it never meets the bits
    // of the first row.
    localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

    logic [DIGITS-1:0][ROW_WIDTH-1:0] product_a;
    logic [DIGITS-1:0][ROW_WIDTH-1:0] product_b;
    logic [ROWS-1:0][WIDTH-1:0]       rows;

    // Partial-product rows
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
        hatysa_booth_row #(
            .WIDTH(MULTIPLICAND_WIDTH)
        ) u_row_a (
            .negative    (negative_a[digit]),
            .one         (one_a[digit]),
            .two         (two_a[digit]),
            .multiplicand(multiplicand_a),
            .row         (product_a[digit])
        );

        hatysa_booth_row #(
            .WIDTH(MULTIPLICAND_WIDTH)
        ) u_row_b (
            .negative    (negative_b[digit]),
            .one         (one_b[digit]),
            .two         (two_b[digit]),
            .multiplicand(multiplicand_b),
            .row         (product_b[digit])
        );
    end

    // Row k carries the negative bit of row k-1 in its free bit 2k-2
    assign rows[0] = CONSTANT | WIDTH'(product_a[0]);
    assign rows[DIGITS] = WIDTH'(product_b[0]);

    for (genvar digit = 1; digit < DIGITS; digit++) begin : g_place
        assign rows[digit] = (WIDTH'(product_a[digit]) << (2 * digit)) | (WIDTH'(negative_a[digit-1]) << (2 * digit - 2));
        assign rows[DIGITS + digit] = (WIDTH'(product_b[digit]) << (2 * digit)) | (WIDTH'(negative_b[digit-1]) << (2 * digit - 2));
    end

    // Addend row with both last negative bits. The two bits share one weight,
    // so they enter as their sum, two bits wide, ahead of the addend's LSB.
    logic [1:0] last_negatives;

    assign last_negatives = {negative_a[DIGITS-1] & negative_b[DIGITS-1], negative_a[DIGITS-1] ^ negative_b[DIGITS-1]};

    if (HAS_ADDEND) begin : g_addend
        logic [ADDEND_WIDTH-1:0] inverted;

        assign inverted = {~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]};
        assign rows[ROWS-1] = (WIDTH'(inverted) << ADDEND_SHIFT) | (WIDTH'(last_negatives) << LAST_NEGATIVE);
    end else begin : g_no_addend
        assign rows[ROWS-1] = WIDTH'(last_negatives) << LAST_NEGATIVE;
    end

    hatysa_compressor_tree #(
        .ROWS (ROWS),
        .WIDTH(WIDTH)
    ) u_tree (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
    );

endmodule

// One radix-4 Booth partial-product row, digit times multiplicand. For a
// negative digit every bit of the selected multiple is inverted, and the
// caller adds the digit's negative bit at the row's LSB. The sign bit leaves
// inverted, so the row is read as unsigned and the caller adds the constant
// -2^WIDTH instead of extending the sign ("An Energy-Efficient 32-bit
// Multiplier Architecture in 90-nm CMOS", section 5.2.2).
module hatysa_booth_row #(
    parameter int WIDTH = 16
) (
    input  logic             negative,
    input  logic             one,
    input  logic             two,
    input  logic [WIDTH-1:0] multiplicand,
    output logic [WIDTH:0]   row
);

    logic [WIDTH:0] single;
    logic [WIDTH:0] double;
    logic [WIDTH:0] selected;

    assign single = {multiplicand[WIDTH-1], multiplicand};
    assign double = {multiplicand, 1'b0};
    assign selected = ({(WIDTH + 1){one}} & single) | ({(WIDTH + 1){two}} & double);

    assign row[WIDTH-1:0] = selected[WIDTH-1:0] ^ {WIDTH{negative}};
    assign row[WIDTH] = ~(selected[WIDTH] ^ negative);

endmodule

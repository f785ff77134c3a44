// Row of 3:2 compressors (full adders) with the carries moved up one bit.
// Carries out of the top bit are dropped, so the pair is exact modulo 2^WIDTH
// ("An Energy-Efficient 32-bit Multiplier Architecture in 90-nm CMOS",
// section 1.7.1).
module hatysa_csa #(
    parameter int WIDTH = 31
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] majority;

    assign sum = a ^ b ^ c;
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign carry = {majority, 1'b0};

endmodule

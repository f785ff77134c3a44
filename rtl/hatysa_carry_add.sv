// Carry-propagate add of a carry-save pair
module hatysa_carry_add #(
    parameter int WIDTH = 31
) (
    input  logic [WIDTH-1:0] sum,
    input  logic [WIDTH-1:0] carry,
    output logic [WIDTH-1:0] total
);

    assign total = sum + carry;

endmodule

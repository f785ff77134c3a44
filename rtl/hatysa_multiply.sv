// Signed product at its full width
module hatysa_multiply #(
    parameter int A_WIDTH = 8,
    parameter int B_WIDTH = 8
) (
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    assign product = a * b;

endmodule

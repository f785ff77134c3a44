// Running average a + (q - a) / 8, with the division rounded down. Since
// q + 7a is never negative, that is (q + 8a - a) / 8, one three-input sum.
module hatysa_average_update (
    input  logic [22:0] power,
    input  logic [23:0] average,
    output logic [23:0] averaged
);

    logic [26:0] total;
    logic [2:0]  unused_fraction;

    assign total = 27'(power) + {average, 3'b000} - 27'(average);
    assign averaged = total[26:3];
    assign unused_fraction = total[2:0];

endmodule

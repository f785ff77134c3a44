// Radix-4 Booth recoding of a two's-complement multiplier. Digit k is taken
// from the bits x[2k+1], x[2k] and x[2k-1], with x[-1] = 0, and lies in
// {-2, -1, 0, 1, 2} (modified Booth encoding, "An Energy-Efficient 32-bit
// Multiplier Architecture in 90-nm CMOS", section 1.4).
module hatysa_booth_encoder #(
    parameter int WIDTH = 12,
    localparam int DIGITS = WIDTH / 2
) (
    input  logic [WIDTH-1:0]  multiplier,
    output logic [DIGITS-1:0] negative,
    output logic [DIGITS-1:0] one,
    output logic [DIGITS-1:0] two
);

    logic [WIDTH:0] extended;

    assign extended = {multiplier, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic high;
        logic middle;
        logic low;

        assign high = extended[2*digit+2];
        assign middle = extended[2*digit+1];
        assign low = extended[2*digit];

        assign negative[digit] = high;
        assign one[digit] = middle ^ low;
        assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    end

endmodule

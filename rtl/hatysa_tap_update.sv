// Tap update sum w + c' >>> n, with the shift rounded half up and 17 bits
// wide. The rounding bit enters the tap add as a carry, so no separate
// increment is needed. The sum leaves unclamped, and saturated tells that
// it lies outside 16 bits. The lane clamps it after its write-word register.
module hatysa_tap_update (
    input  logic signed [15:0] tap,
    input  logic signed [15:0] accumulated,
    input  logic [4:0]         shift,
    output logic signed [16:0] sum,
    output logic               saturated
);

    logic signed [16:0] doubled;
    logic signed [16:0] shifted;
    logic signed [15:0] truncated;
    logic signed [16:0] round_up;

    assign doubled = {accumulated, 1'b0};
    assign shifted = doubled >>> shift;
    assign truncated = shifted[16:1];
    assign round_up = {16'd0, shifted[0]};
    assign sum = tap + truncated + round_up;

    // Saturate
    assign saturated = sum[16] != sum[15];

endmodule

// Tap update w' = sat16(w + c' >>> n), with the shift rounded half up.
// The rounding bit enters the tap add as a carry, so no separate increment
// is needed.
module hatysa_tap_update (
    input  logic signed [15:0] tap,
    input  logic signed [15:0] accumulated,
    input  logic [4:0]         shift,
    output logic signed [15:0] updated,
    output logic               saturated
);

    logic signed [16:0] doubled;
    logic signed [16:0] shifted;
    logic signed [15:0] truncated;
    logic signed [16:0] round_up;
    logic signed [16:0] wide;

    assign doubled = {accumulated, 1'b0};
    assign shifted = doubled >>> shift;
    assign truncated = shifted[16:1];
    assign round_up = {16'd0, shifted[0]};
    assign wide = tap + truncated + round_up;

    // Saturate
    assign saturated = wide[16] != wide[15];
    assign updated = saturated ? {wide[16], {15{~wide[16]}}} : wide[15:0];

endmodule

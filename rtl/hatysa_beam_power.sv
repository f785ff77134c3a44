// Per-bin beam power averages and step exponents
//
// On the first beat of a bin we square the beat's sum, seed or average that
// bin's power P[b] and derive the bin's step exponent e_b from the result.
// The unit takes its own copy of the sum at edge 1, away from the port
// register that also feeds both lanes. Each 16-bit square is split into three
// 8-bit products at edge 2 and summed at edge 3, since a full square does not
// fit in one cycle. The average is formed at edge 4 and written with its
// exponent at edge 5, three edges before any beat of the bin reads the
// exponent at edge 8. Each bin's entry has its own clock gate, so only the
// entry being written is clocked.
module hatysa_beam_power #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  power_valid,
    input  logic                  power_seed,
    input  logic [5:0]            power_bin,
    input  logic signed [15:0]    sum_i,
    input  logic signed [15:0]    sum_q,
    input  logic [LANES-1:0][5:0] exponent_bin,
    output logic [LANES-1:0][4:0] exponent
);

    localparam int REFERENCE = 11;

    logic [63:0][23:0]  average;
    logic [63:0][4:0]   bin_exponent;
    logic               valid_1;
    logic               valid_2;
    logic               valid_3;
    logic               valid_4;

    // Stage 1: local copy of the sum
    logic               stage_1_clk;
    logic               seed_1;
    logic [5:0]         bin_1;
    logic signed [15:0] sum_i_1;
    logic signed [15:0] sum_q_1;

    hatysa_clock_gate u_stage_1_gate (
        .clk        (clk),
        .enable     (power_valid),
        .test_enable(test_enable),
        .gated_clk  (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        seed_1 <= power_seed;
        bin_1 <= power_bin;
        sum_i_1 <= sum_i;
        sum_q_1 <= sum_q;
    end

    // Stage 2: partial squares, s^2 = h^2 2^16 + 2 h l 2^8 + l^2 with
    // h = s[15:8] signed and l = s[7:0] unsigned
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;
    logic signed [15:0] high_square_i_full;
    logic signed [15:0] high_square_q_full;
    logic signed [16:0] cross_i_full;
    logic signed [16:0] cross_q_full;
    logic signed [17:0] low_square_i_full;
    logic signed [17:0] low_square_q_full;
    logic               stage_2_clk;
    logic               seed_2;
    logic [5:0]         bin_2;
    logic [14:0]        high_square_i_2;
    logic [14:0]        high_square_q_2;
    logic signed [15:0] cross_i_2;
    logic signed [15:0] cross_q_2;
    logic [15:0]        low_square_i_2;
    logic [15:0]        low_square_q_2;
    logic [4:0]         unused_product_bits;

    assign high_i = sum_i_1[15:8];
    assign high_q = sum_q_1[15:8];
    assign low_i = {1'b0, sum_i_1[7:0]};
    assign low_q = {1'b0, sum_q_1[7:0]};

    hatysa_multiply #(.A_WIDTH(8), .B_WIDTH(8)) u_high_square_i (
        .a      (high_i),
        .b      (high_i),
        .product(high_square_i_full)
    );

    hatysa_multiply #(.A_WIDTH(8), .B_WIDTH(8)) u_high_square_q (
        .a      (high_q),
        .b      (high_q),
        .product(high_square_q_full)
    );

    hatysa_multiply #(.A_WIDTH(8), .B_WIDTH(9)) u_cross_i (
        .a      (high_i),
        .b      (low_i),
        .product(cross_i_full)
    );

    hatysa_multiply #(.A_WIDTH(8), .B_WIDTH(9)) u_cross_q (
        .a      (high_q),
        .b      (low_q),
        .product(cross_q_full)
    );

    hatysa_multiply #(.A_WIDTH(9), .B_WIDTH(9)) u_low_square_i (
        .a      (low_i),
        .b      (low_i),
        .product(low_square_i_full)
    );

    hatysa_multiply #(.A_WIDTH(9), .B_WIDTH(9)) u_low_square_q (
        .a      (low_q),
        .b      (low_q),
        .product(low_square_q_full)
    );

    // The dropped top bits are copies of the sign or zero for these ranges
    assign unused_product_bits = {high_square_i_full[15], high_square_q_full[15],
                                  cross_i_full[16] ^ cross_q_full[16],
                                  low_square_i_full[17] ^ low_square_i_full[16],
                                  low_square_q_full[17] ^ low_square_q_full[16]};

    hatysa_clock_gate u_stage_2_gate (
        .clk        (clk),
        .enable     (valid_1),
        .test_enable(test_enable),
        .gated_clk  (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        seed_2 <= seed_1;
        bin_2 <= bin_1;
        high_square_i_2 <= high_square_i_full[14:0];
        high_square_q_2 <= high_square_q_full[14:0];
        cross_i_2 <= cross_i_full[15:0];
        cross_q_2 <= cross_q_full[15:0];
        low_square_i_2 <= low_square_i_full[15:0];
        low_square_q_2 <= low_square_q_full[15:0];
    end

    // Stage 3: power q = |s|^2 >> 9, old average
    // The sum of squares reaches 2^31 for a full-scale negative sum, so it is
    // formed unsigned in 32 bits. The six terms are written as one sum, which
    // synthesis maps to a single carry-save tree and one carry-propagate add.
    logic [31:0]        square_sum;
    logic [8:0]         unused_square_bits;
    logic               stage_3_clk;
    logic               seed_3;
    logic [5:0]         bin_3;
    logic [22:0]        power_3;
    logic [23:0]        average_3;

    assign square_sum = (32'(high_square_i_2) << 16) + (32'(high_square_q_2) << 16)
                      + (32'(cross_i_2) << 9) + (32'(cross_q_2) << 9)
                      + 32'(low_square_i_2) + 32'(low_square_q_2);
    assign unused_square_bits = square_sum[8:0];

    hatysa_clock_gate u_stage_3_gate (
        .clk        (clk),
        .enable     (valid_2),
        .test_enable(test_enable),
        .gated_clk  (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        seed_3 <= seed_2;
        bin_3 <= bin_2;
        power_3 <= square_sum[31:9];
        average_3 <= average[bin_2];
    end

    // Stage 4: seed or average
    logic [23:0]        averaged;
    logic               stage_4_clk;
    logic [5:0]         bin_4;
    logic [23:0]        average_4;
    logic [4:0]         exponent_4;

    hatysa_average_update u_average_update (
        .power   (power_3),
        .average (average_3),
        .averaged(averaged)
    );

    hatysa_clock_gate u_stage_4_gate (
        .clk        (clk),
        .enable     (valid_3),
        .test_enable(test_enable),
        .gated_clk  (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        bin_4 <= bin_3;
        average_4 <= seed_3 ? {1'b0, power_3} : averaged;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= power_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    // Stage 5: exponent above the reference level, written with the average
    always_comb begin
        exponent_4 = 5'd0;
        for (int k = REFERENCE + 1; k < 24; k++) begin
            if (average_4[k]) begin
                exponent_4 = 5'(k - REFERENCE);
            end
        end
    end

    for (genvar b = 0; b < 64; b++) begin : gen_entry

        logic        entry_clk;
        logic [23:0] entry_average;
        logic [4:0]  entry_exponent;

        hatysa_clock_gate u_gate (
            .clk        (clk),
            .enable     (valid_4 & (bin_4 == 6'(b))),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_average <= 24'd0;
                entry_exponent <= 5'd0;
            end else begin
                entry_average <= average_4;
                entry_exponent <= exponent_4;
            end
        end

        assign average[b] = entry_average;
        assign bin_exponent[b] = entry_exponent;

    end

    // Exponent read ports, one per lane
    for (genvar l = 0; l < LANES; l++) begin : gen_read
        assign exponent[l] = bin_exponent[exponent_bin[l]];
    end

endmodule

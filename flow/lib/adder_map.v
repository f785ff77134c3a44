// Kogge-Stone carry lookahead for Yosys's $lcu, in place of its Brent-Kung default
(* techmap_celltype = "$lcu" *)
module lcu_kogge_stone (P, G, CI, CO);
    parameter WIDTH = 2;

    (* force_downto *)
    input [WIDTH-1:0] P;
    (* force_downto *)
    input [WIDTH-1:0] G;
    input CI;
    (* force_downto *)
    output [WIDTH-1:0] CO;

    integer level;
    integer position;
    (* force_downto *)
    reg [WIDTH-1:0] propagate;
    (* force_downto *)
    reg [WIDTH-1:0] generate_;

    wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

    always @* begin
        propagate = P;
        generate_ = G;
        generate_[0] = generate_[0] | (propagate[0] & CI);
        for (level = 0; level < $clog2(WIDTH); level = level + 1) begin
            for (position = WIDTH - 1; position >= 2 ** level; position = position - 1) begin
                generate_[position] = generate_[position] | propagate[position] & generate_[position - 2 ** level];
                propagate[position] = propagate[position] & propagate[position - 2 ** level];
            end
        end
    end

    assign CO = generate_;
endmodule

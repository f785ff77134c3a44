// Wallace tree of 3:2 compressor rows that reduces ROWS operands to a
// carry-save pair, exact modulo 2^WIDTH. Each level takes the rows in groups
// of three and passes the one or two left over to the next level, so 13 rows
// need five levels ("An Energy-Efficient 32-bit Multiplier Architecture in
// 90-nm CMOS", sections 1.5 and 3.2.4). Constant-zero bits in the rows are
// left to synthesis, which reduces those adders to half adders or wires.
module hatysa_compressor_tree #(
    parameter int ROWS = 13,
    parameter int WIDTH = 31
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Row count and node offset of each level
    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = (count / 3) * 2 + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_at(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    function automatic int offset_of(int level);
        int offset;
        offset = 0;
        for (int step = 0; step < level; step++) begin
            offset += rows_at(step);
        end
        return offset;
    endfunction

    localparam int LEVELS = level_count();
    localparam int NODES = offset_of(LEVELS) + 2;

    logic [NODES-1:0][WIDTH-1:0] node;

    assign node[ROWS-1:0] = rows;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int INPUTS = rows_at(level);
        localparam int GROUPS = INPUTS / 3;
        localparam int FIRST_IN = offset_of(level);
        localparam int FIRST_OUT = offset_of(level + 1);

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            hatysa_csa #(
                .WIDTH(WIDTH)
            ) u_csa (
                .a    (node[FIRST_IN + 3*group]),
                .b    (node[FIRST_IN + 3*group + 1]),
                .c    (node[FIRST_IN + 3*group + 2]),
                .sum  (node[FIRST_OUT + 2*group]),
                .carry(node[FIRST_OUT + 2*group + 1])
            );
        end

        for (genvar spare = 3 * GROUPS; spare < INPUTS; spare++) begin : g_spare
            assign node[FIRST_OUT + 2*GROUPS + spare - 3*GROUPS] = node[FIRST_IN + spare];
        end
    end

    assign sum = node[NODES-2];
    assign carry = node[NODES-1];

endmodule

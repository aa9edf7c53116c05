// Carry-save reduction of a set of rows by a fixed number of 3:2 levels.
module tac_csa_tree (
    rows_in,
    rows_out
);

    parameter WIDTH = 58;
    parameter ROWS = 29;
    parameter LEVELS = 3;

    // Rows left after a number of levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = (rows_after / 3) * 2 + rows_after % 3;
            end
        end
    endfunction

    // First row of a level in the tree
    function integer level_start;
        input integer rows;
        input integer level;
        integer earlier;
        begin
            level_start = 0;
            for (earlier = 0; earlier < level; earlier = earlier + 1) begin
                level_start = level_start + rows_after(rows, earlier);
            end
        end
    endfunction

    localparam OUT_ROWS = rows_after(ROWS, LEVELS);
    localparam TREE_ROWS = level_start(ROWS, LEVELS + 1);

    input  [ROWS*WIDTH-1:0]     rows_in;
    output [OUT_ROWS*WIDTH-1:0] rows_out;

    // All levels, one after the other, from the inputs to the outputs
    wire [TREE_ROWS*WIDTH-1:0] tree;

    assign tree[ROWS*WIDTH-1:0] = rows_in;

    genvar level;
    genvar group;
    genvar spare;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_after(ROWS, level);
            localparam GROUPS = COUNT / 3;
            localparam BASE = level_start(ROWS, level);
            localparam NEXT_BASE = level_start(ROWS, level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] x = tree[(BASE+3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] y = tree[(BASE+3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z = tree[(BASE+3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

                assign tree[(NEXT_BASE+2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
                assign tree[(NEXT_BASE+2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (spare = 0; spare < COUNT - 3 * GROUPS; spare = spare + 1) begin : pass
                assign tree[(NEXT_BASE+2*GROUPS+spare)*WIDTH +: WIDTH] = tree[(BASE+3*GROUPS+spare)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows_out = tree[level_start(ROWS, LEVELS)*WIDTH +: OUT_ROWS*WIDTH];

endmodule
